diff -ru a/pass_sequencer.sv b/pass_sequencer.sv
--- a/pass_sequencer.sv	2026-12-28 04:18:26.033936082 +0000
+++ b/pass_sequencer.sv	2026-12-28 04:18:36.955935284 +0000
@@ -20,6 +20,7 @@
   input  logic [14:0]         reg_dither_threshold,
   input  logic [3:0]          reg_freeze,
   output logic [4:0]          status_set,
+  output logic [3:0]          range_set,
   output logic [15:0]         pass_count,
   output logic [15:0]         tap_count,
   output logic                tap_valid,
@@ -244,6 +245,30 @@
 
   assign pred = {frame_q + 2'd1, prediction};
 
+  // Outputs at full scale (release 2.1)
+  // In the cycle after the take (entry_pop) the shadowed errors hold the
+  // entry's outputs. Channel c's event is its I or Q output at 32,767 or
+  // -32,768, registered once before the register file.
+  logic [3:0] range_event;
+
+  for (genvar c = 0; c < 4; c++) begin : g_range
+    logic [15:0] output_i;
+    logic [15:0] output_q;
+
+    assign output_i = errors[32 * c +: 16];
+    assign output_q = errors[32 * c + 16 +: 16];
+    assign range_event[c] = (output_i == 16'h7fff) | (output_i == 16'h8000) |
+                            (output_q == 16'h7fff) | (output_q == 16'h8000);
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      range_set <= '0;
+    end else begin
+      range_set <= entry_pop ? range_event : 4'd0;
+    end
+  end
+
   // Count the finished pass sets on a clock of their own
   // The enable stays in the logic too, because test_mode opens the gate.
   logic set_done;
diff -ru a/sic_core.sv b/sic_core.sv
--- a/sic_core.sv	2026-12-28 04:18:26.034213472 +0000
+++ b/sic_core.sv	2026-12-28 04:18:36.955646563 +0000
@@ -223,6 +223,7 @@
   logic [14:0] reg_dither_threshold;
   logic [3:0]  reg_freeze;
   logic [4:0]  status_set;
+  logic [3:0]  range_set;
   logic [15:0] pass_count;
   logic [15:0] tap_count;
 
@@ -239,6 +240,7 @@
     .reg_dither_threshold (reg_dither_threshold),
     .reg_freeze           (reg_freeze),
     .status_set           (status_set),
+    .range_set            (range_set),
     .pass_count           (pass_count),
     .tap_count            (tap_count),
     .irq                  (irq),
@@ -307,6 +309,7 @@
     .reg_dither_threshold (reg_dither_threshold),
     .reg_freeze           (reg_freeze),
     .status_set           (status_set),
+    .range_set            (range_set),
     .pass_count           (pass_count),
     .tap_count            (tap_count),
     .tap_valid            (tap_valid),
diff -ru a/spi_regs.sv b/spi_regs.sv
--- a/spi_regs.sv	2026-12-28 04:18:26.034278444 +0000
+++ b/spi_regs.sv	2026-12-28 04:18:36.956138175 +0000
@@ -13,6 +13,7 @@
   output logic [14:0] reg_dither_threshold,
   output logic [3:0]  reg_freeze,
   input  logic [4:0]  status_set,
+  input  logic [3:0]  range_set,
   input  logic [15:0] pass_count,
   input  logic [15:0] tap_count,
   output logic        irq,
@@ -24,6 +25,7 @@
 );
 
   localparam logic [15:0] DESIGN_ID = 16'h51C2;
+  localparam logic [15:0] REVISION  = 16'h0001;
 
   localparam logic [6:0] ADDRESS_ID               = 7'h00;
   localparam logic [6:0] ADDRESS_STEP             = 7'h01;
@@ -35,6 +37,9 @@
   localparam logic [6:0] ADDRESS_RESET            = 7'h07;
   localparam logic [6:0] ADDRESS_PASS_COUNT       = 7'h08;
   localparam logic [6:0] ADDRESS_TAP_COUNT        = 7'h09;
+  localparam logic [6:0] ADDRESS_REVISION         = 7'h0A;
+  localparam logic [6:0] ADDRESS_RANGE            = 7'h0B;
+  localparam logic [6:0] ADDRESS_RANGE_IRQ_ENABLE = 7'h0C;
 
   typedef enum logic [1:0] {
     RESET_IDLE    = 2'd0,
@@ -75,6 +80,8 @@
   logic [15:0] read_value;
   logic [4:0]  reg_status;
   logic [4:0]  reg_irq_enable;
+  logic [3:0]  reg_range;
+  logic [3:0]  reg_range_irq_enable;
   logic [1:0]  reset_active;
   logic [1:0]  reset_pending;
   reset_state_t reset_state;
@@ -97,6 +104,8 @@
   logic        write_freeze;
   logic        write_status;
   logic        write_irq_enable;
+  logic        write_range;
+  logic        write_range_irq_enable;
 
   // Clear the shifter while spi_cs_n is high, except in test mode, and in chip reset
   assign shifter_clear_n = (~spi_cs_n | test_mode) & clk_rst_n;
@@ -246,6 +255,8 @@
   assign write_status     = write_pending & (command_address == ADDRESS_STATUS);
   assign write_irq_enable = write_pending & (command_address == ADDRESS_IRQ_ENABLE);
   assign reset_write      = write_pending & (command_address == ADDRESS_RESET);
+  assign write_range      = write_pending & (command_address == ADDRESS_RANGE);
+  assign write_range_irq_enable = write_pending & (command_address == ADDRESS_RANGE_IRQ_ENABLE);
 
   // Control registers
   clock_gate u_step_gate (
@@ -326,14 +337,28 @@
     end
   end
 
-  // Status and interrupt, a new event winning over a clear in the same cycle
+  // Range interrupt enable (release 2.1)
+  // A plain enable rather than a clock gate of its own, so that the change
+  // adds no cell to the clock tree
+  always_ff @(posedge clk or negedge clk_rst_n) begin
+    if (!clk_rst_n) begin
+      reg_range_irq_enable <= 4'd0;
+    end else if (write_range_irq_enable) begin
+      reg_range_irq_enable <= command_data[3:0];
+    end
+  end
+
+  // Status, range and interrupt, a new event winning over a clear in the
+  // same cycle
   always_ff @(posedge clk or negedge clk_rst_n) begin
     if (!clk_rst_n) begin
       reg_status <= '0;
+      reg_range  <= '0;
       irq        <= 1'b0;
     end else begin
       reg_status <= (reg_status & ~({5{write_status}} & command_data[4:0])) | status_set;
-      irq        <= |(reg_status & reg_irq_enable);
+      reg_range  <= (reg_range & ~({4{write_range}} & command_data[3:0])) | range_set;
+      irq        <= |(reg_status & reg_irq_enable) | |(reg_range & reg_range_irq_enable);
     end
   end
 
@@ -412,6 +437,9 @@
       ADDRESS_RESET:            read_value = {14'd0, reset_active | reset_pending};
       ADDRESS_PASS_COUNT:       read_value = pass_count;
       ADDRESS_TAP_COUNT:        read_value = tap_count;
+      ADDRESS_REVISION:         read_value = REVISION;
+      ADDRESS_RANGE:            read_value = {12'd0, reg_range};
+      ADDRESS_RANGE_IRQ_ENABLE: read_value = {12'd0, reg_range_irq_enable};
       default:                  read_value = 16'd0;
     endcase
   end
