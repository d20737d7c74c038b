diff -ruN a/sic_chip_tb.sv b/sic_chip_tb.sv
--- a/sic_chip_tb.sv
+++ b/sic_chip_tb.sv
@@ -13,9 +13,14 @@
   localparam logic [6:0] REG_RESET = 7'h07;
   localparam logic [6:0] REG_PASS_COUNT = 7'h08;
   localparam logic [6:0] REG_TAP_COUNT = 7'h09;
+  localparam logic [6:0] REG_REVISION = 7'h0A;
+  localparam logic [6:0] REG_RANGE = 7'h0B;
+  localparam logic [6:0] REG_RANGE_IRQ_ENABLE = 7'h0C;
 
   localparam logic [15:0] ID_VALUE = 16'h51C2;
+  localparam logic [15:0] REVISION_VALUE = 16'h0001;
   localparam logic [15:0] IRQ_ENABLE_RESET = 16'h001F;
+  localparam logic [15:0] RANGE_IRQ_ENABLE_RESET = 16'h0000;
   localparam logic [15:0] STATUS_LATE = 16'h0001;
   localparam int LATENCY_LIMIT = 8;
   localparam int TAPS_PER_PASS_SET = 16384;
@@ -184,6 +189,7 @@
   `include "sic_chip_tb_reset_sweep.svh"
   `include "sic_chip_tb_spi_timing.svh"
   `include "sic_chip_tb_test_mode.svh"
+  `include "sic_chip_tb_range_race.svh"
 
   // Finish with figures and the verdict
   task automatic finish_run(bit traffic);
@@ -236,10 +242,11 @@
 
     case (test_name)
       "workload", "rst_first_spi", "late_frames", "missing_doubled", "freeze_regs", "saturation",
-      "aborts", "resets": run_vectors();
+      "aborts", "resets", "vectors": run_vectors();
       "reset_sweep": run_reset_sweep();
       "spi_timing": run_spi_timing();
       "test_mode": run_test_mode();
+      "range_race": run_range_race();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
   end
diff -ruN a/sic_chip_tb_range_race.svh b/sic_chip_tb_range_race.svh
--- a/sic_chip_tb_range_race.svh
+++ b/sic_chip_tb_range_race.svh
@@ -0,0 +1,160 @@
+// RANGE clear race
+
+  localparam logic [15:0] STATUS_MISSING = 16'h0002;
+  localparam int RACE_FIRST_CYCLE = 420;
+  localparam int RACE_STATUS_FIRST = -9;
+  localparam int RACE_STATUS_LAST = -1;
+
+  logic [127:0] race_d;
+  logic [15:0] race_bit;
+  realtime irq_rise_time;
+
+  always @(posedge irq) irq_rise_time = $realtime;
+
+  // First rising edge of clk at or after a time. The bench applies +period_ns as given, so clk drifts
+  // against sclk and every delay is measured from the clk grid instead.
+  function automatic realtime clk_edge_from(input realtime at);
+    real cycles;
+    cycles = (at - clk_phase_ns) / clk_period_ns;
+    return clk_phase_ns + real'($ceil(cycles)) * clk_period_ns;
+  endfunction
+
+  // Drive one receive frame with no reference frame; the last byte is captured 16 cycles later
+  task automatic send_receive_frame(input longint first_cycle, input logic [127:0] d);
+    wait_until_cycle(first_cycle);
+    for (int i = 0; i < 16; i++) begin
+      rx_frame = (i == 0);
+      rx_valid = 1'b1;
+      rx_data = d[127-8*i -: 8];
+      next_cycle();
+    end
+    drive_idle();
+  endtask
+
+  // One trial: a CLK-domain reset abandons the last pass set and clears the memories, so the next entry is
+  // taken as soon as it arrives. The frame is primed and has no reference frame, so its entry sets MISSING
+  // and, from its rail, the RANGE bit. With write set, the last SCK edge of a W1C of the address falls
+  // half a clk cycle after the edge that lies step cycles from the anchor, so it never meets a clk edge.
+  // Returns the time of the irq rise after the first clk edge of the capture, or -1 if irq did not rise.
+  task automatic race_trial(input logic [6:0] address, input bit write, input int step, input realtime anchor,
+                            output realtime rise, output logic [15:0] status, output logic [15:0] range);
+    longint capture;
+    realtime reference;
+    spi_write(REG_RESET, 16'h0001);
+    wait_reset_done();
+    capture = sclk_edge + RACE_FIRST_CYCLE;
+    reference = clk_edge_from(edge_time(capture));
+    irq_rises = 0;
+    fork
+      begin
+        bit present;
+        logic [127:0] value;
+        send_receive_frame(capture - 16, race_d);
+        take_output(capture, present, value);
+        if (!present || value !== race_d) fail("primed frame of a trial did not output d");
+      end
+      if (write) begin
+        realtime write_edge;
+        write_edge = reference + anchor + (real'(step) + 0.5) * clk_period_ns;
+        #(write_edge - SPI_SETUP_NS - 23.0 * 2.0 * SPI_HALF_NS - $realtime);
+        spi_write(address, (address == REG_STATUS) ? STATUS_MISSING : race_bit);
+      end
+    join
+    wait_until_cycle(capture + 120);
+    if (irq_rises > 1) fail($sformatf("irq rose %0d times in one trial", irq_rises));
+    rise = (irq_rises == 1) ? irq_rise_time - reference : -1.0;
+    #(spi_lead_ns);
+    spi_read(REG_STATUS, status);
+    spi_read(REG_RANGE, range);
+    if (irq !== (|(status & irq_enable_shadow) | |(range & range_irq_enable_shadow)))
+      fail($sformatf("irq %b with STATUS %04h and RANGE %04h", irq, status, range));
+    spi_write(REG_STATUS, 16'h001F);
+    spi_write(REG_RANGE, 16'h000F);
+  endtask
+
+  task automatic run_range_race();
+    realtime status_delay;
+    realtime range_delay;
+    realtime rise;
+    logic [15:0] status;
+    logic [15:0] range;
+    int status_last;
+    int channel;
+
+    vector_mode = 1'b0;
+    drive_idle();
+    next_cycle();
+    rst_n = 1'b0;
+    wait_until_cycle(sclk_edge + 8);
+    rst_n = 1'b1;
+    next_cycle();
+
+    // Data with one rail, on a channel, part and rail chosen by the seed
+    for (int c = 0; c < 8; c++) race_d[127-16*c -: 16] = 16'(prng_range(-20000, 20000));
+    channel = int'(seed % 4);
+    race_d[127-32*channel-16*int'((seed / 4) % 2) -: 16] = ((seed / 8) % 2 == 0) ? 16'h7FFF : 16'h8000;
+    race_bit = 16'(1) << channel;
+    $display("BENCH RANGE race: d %032h, RANGE bit %04h", race_d, race_bit);
+
+    // Measure when each event reaches irq, with no write
+    spi_write(REG_IRQ_ENABLE, STATUS_MISSING);
+    spi_write(REG_RANGE_IRQ_ENABLE, 16'h0000);
+    race_trial(REG_STATUS, 1'b0, 0, 0.0, status_delay, status, range);
+    if (status_delay < 0.0) fail("MISSING did not raise irq");
+    if (status !== STATUS_MISSING || range !== race_bit)
+      fail($sformatf("trial without a write: STATUS %04h RANGE %04h", status, range));
+    spi_write(REG_IRQ_ENABLE, 16'h0000);
+    spi_write(REG_RANGE_IRQ_ENABLE, race_bit);
+    race_trial(REG_RANGE, 1'b0, 0, 0.0, range_delay, status, range);
+    if (range_delay < 0.0) fail("the RANGE bit did not raise irq");
+    $display("BENCH irq rises %0.3f ns after the capture from MISSING and %0.3f ns from RANGE", status_delay,
+             range_delay);
+
+    // RANGE reaches irq exactly one clk cycle after STATUS
+    if (range_delay - status_delay < clk_period_ns - 0.01 || range_delay - status_delay > clk_period_ns + 0.01)
+      fail($sformatf("RANGE raises irq %0.3f ns after MISSING, one clk period expected",
+                     range_delay - status_delay));
+
+    // Sweep the STATUS clear over the MISSING event and find the last step at which the event wins
+    spi_write(REG_IRQ_ENABLE, STATUS_MISSING);
+    spi_write(REG_RANGE_IRQ_ENABLE, 16'h0000);
+    status_last = RACE_STATUS_FIRST - 1;
+    for (int step = RACE_STATUS_FIRST; step <= RACE_STATUS_LAST; step++) begin
+      race_trial(REG_STATUS, 1'b1, step, status_delay, rise, status, range);
+      $display("BENCH STATUS W1C at step %0d: irq rise %0.3f ns, STATUS %04h, RANGE %04h", step, rise, status,
+               range);
+      if (rise < status_delay - 0.005 || rise > status_delay + 0.005)
+        fail($sformatf("STATUS W1C at step %0d: irq rise %0.3f ns, %0.3f ns expected", step, rise, status_delay));
+      if (range !== race_bit) fail($sformatf("RANGE %04h after a W1C of STATUS", range));
+      if (status === STATUS_MISSING) begin
+        if (status_last != step - 1) fail("MISSING survived a W1C that landed later than one which cleared it");
+        status_last = step;
+      end else if (status !== 16'h0000) begin
+        fail($sformatf("unexpected STATUS %04h", status));
+      end
+    end
+    if (status_last < RACE_STATUS_FIRST || status_last == RACE_STATUS_LAST)
+      fail("the STATUS sweep did not reach both sides of the MISSING event");
+    $display("BENCH the last STATUS clear that loses to its event is at step %0d", status_last);
+
+    // RANGE behaves as STATUS one clk cycle later, so its clear still loses one step after STATUS's last
+    spi_write(REG_IRQ_ENABLE, 16'h0000);
+    spi_write(REG_RANGE_IRQ_ENABLE, race_bit);
+    for (int step = status_last - 1; step <= status_last + 3; step++) begin
+      bit expect_set;
+      expect_set = (step <= status_last + 1);
+      race_trial(REG_RANGE, 1'b1, step, status_delay, rise, status, range);
+      $display("BENCH RANGE W1C at step %0d: irq rise %0.3f ns, STATUS %04h, RANGE %04h", step, rise, status,
+               range);
+      if (rise < range_delay - 0.005 || rise > range_delay + 0.005)
+        fail($sformatf("RANGE W1C at step %0d: irq rise %0.3f ns, %0.3f ns expected", step, rise, range_delay));
+      if (status !== STATUS_MISSING) fail($sformatf("STATUS %04h after a W1C of RANGE", status));
+      if (expect_set && range !== race_bit)
+        fail($sformatf("RANGE %04h: the clear at step %0d won over its event", range, step));
+      if (!expect_set && range !== 16'h0000)
+        fail($sformatf("RANGE %04h: the clear at step %0d, after the event, did not act", range, step));
+    end
+
+    check_irq("end of RANGE race");
+    finish_run(1'b1);
+  endtask
diff -ruN a/sic_chip_tb_spi.svh b/sic_chip_tb_spi.svh
--- a/sic_chip_tb_spi.svh
+++ b/sic_chip_tb_spi.svh
@@ -7,6 +7,7 @@
 
   bit spi_busy = 1'b0;
   logic [15:0] irq_enable_shadow = IRQ_ENABLE_RESET;
+  logic [15:0] range_irq_enable_shadow = RANGE_IRQ_ENABLE_RESET;
 
   // Shift one transaction, most significant bit first; MISO is sampled at each rising edge
   task automatic spi_transfer(input int bits, input logic [31:0] word, output logic [31:0] miso_word,
@@ -38,6 +39,7 @@
     logic [31:0] miso_word;
     if (address == REG_RESET && data[1]) sclk_reset_until = sclk_edge + 400;
     if (address == REG_IRQ_ENABLE) irq_enable_shadow = data & 16'h001F;
+    if (address == REG_RANGE_IRQ_ENABLE) range_irq_enable_shadow = data & 16'h000F;
     spi_transfer(24, {8'h00, 1'b0, address, data}, miso_word, setup_ns, hold_ns, high_ns);
     if (miso_word[23:0] !== 24'h0)
       fail($sformatf("spi_miso not 0 during a write: %06h", miso_word[23:0]));
@@ -55,6 +57,7 @@
       fail($sformatf("spi_miso not 0 in the command and dummy bytes of a read: %04h", miso_word[31:16]));
     data = miso_word[15:0];
     if (address == REG_IRQ_ENABLE) irq_enable_shadow = data;
+    if (address == REG_RANGE_IRQ_ENABLE) range_irq_enable_shadow = data;
   endtask
 
   task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
@@ -81,25 +84,36 @@
     fail("RESET did not clear after 200 polls");
   endtask
 
-  // irq must equal the OR of STATUS and IRQ_ENABLE; read until two STATUS reads agree
+  // irq must equal STATUS under IRQ_ENABLE or RANGE under RANGE_IRQ_ENABLE; read until both reads of each agree
   task automatic check_irq(input string where);
     logic [15:0] enable;
+    logic [15:0] range_enable;
     logic [15:0] status;
     logic [15:0] status_again;
+    logic [15:0] range;
+    logic [15:0] range_again;
     logic irq_seen;
     spi_read(REG_IRQ_ENABLE, enable);
+    spi_read(REG_RANGE_IRQ_ENABLE, range_enable);
     for (int attempt = 0; attempt < 4; attempt++) begin
       spi_read(REG_STATUS, status);
+      spi_read(REG_RANGE, range);
       irq_seen = irq;
       spi_read(REG_STATUS, status_again);
-      if (status == status_again && irq == irq_seen) begin
-        if (irq_seen !== |(status & enable))
-          fail($sformatf("%s: irq %b with STATUS %04h and IRQ_ENABLE %04h", where, irq_seen, status, enable));
-        $display("BENCH %s: STATUS %04h IRQ_ENABLE %04h irq %b", where, status, enable, irq_seen);
+      spi_read(REG_RANGE, range_again);
+      if (status == status_again && range == range_again && irq == irq_seen) begin
+        if (irq_seen !== (|(status & enable) | |(range & range_enable)))
+          fail($sformatf("%s: irq %b with STATUS %04h, IRQ_ENABLE %04h, RANGE %04h and RANGE_IRQ_ENABLE %04h", where,
+                         irq_seen, status, enable, range, range_enable));
+        $display("BENCH %s: STATUS %04h IRQ_ENABLE %04h RANGE %04h RANGE_IRQ_ENABLE %04h irq %b", where, status,
+                 enable, range, range_enable, irq_seen);
         return;
       end
     end
-    fail($sformatf("%s: STATUS kept changing while irq was checked", where));
+    fail($sformatf("%s: STATUS or RANGE kept changing while irq was checked", where));
   endtask
 
-  always @(negedge rst_n) irq_enable_shadow = IRQ_ENABLE_RESET;
+  always @(negedge rst_n) begin
+    irq_enable_shadow = IRQ_ENABLE_RESET;
+    range_irq_enable_shadow = RANGE_IRQ_ENABLE_RESET;
+  end
diff -ruN a/sic_chip_tb_spi_timing.svh b/sic_chip_tb_spi_timing.svh
--- a/sic_chip_tb_spi_timing.svh
+++ b/sic_chip_tb_spi_timing.svh
@@ -2,12 +2,12 @@
 
   localparam int LATE_TRIAL_CYCLES = 4400;
 
-  // Read-only and unmapped addresses, and each RW address with one high bit added
-  localparam logic [6:0] DECODE_ADDRESSES[33] = '{
-    7'h00, 7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D, 7'h0E, 7'h0F,
-    7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17,
-    7'h21, 7'h22, 7'h23, 7'h24, 7'h25, 7'h26, 7'h27,
-    7'h41, 7'h42, 7'h43, 7'h44, 7'h45, 7'h46, 7'h47,
+  // Read-only and unmapped addresses, and each mapped address with one high bit added
+  localparam logic [6:0] DECODE_ADDRESSES[40] = '{
+    7'h00, 7'h08, 7'h09, 7'h0A, 7'h0D, 7'h0E, 7'h0F,
+    7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17, 7'h1A, 7'h1B, 7'h1C,
+    7'h21, 7'h22, 7'h23, 7'h24, 7'h25, 7'h26, 7'h27, 7'h2A, 7'h2B, 7'h2C,
+    7'h41, 7'h42, 7'h43, 7'h44, 7'h45, 7'h46, 7'h47, 7'h4A, 7'h4B, 7'h4C,
     7'h60, 7'h7E, 7'h7F
   };
   localparam logic [15:0] DECODE_DATA[2] = '{16'hFFFF, 16'h0000};
@@ -68,12 +68,15 @@
     spi_write_timed(REG_DITHER_THRESHOLD, 16'h2345, 50.0, 50.0, 100.0);
     spi_write_timed(REG_FREEZE, 16'h000A, 50.0, 50.0, 100.0);
     spi_write_timed(REG_IRQ_ENABLE, 16'h0015, 50.0, 50.0, 100.0);
+    spi_write_timed(REG_RANGE_IRQ_ENABLE, 16'h0006, 50.0, 50.0, 100.0);
     expect_register(REG_STEP, 16'h1234, "back-to-back");
     expect_register(REG_GAIN_FLOOR, 16'h0123, "back-to-back");
     expect_register(REG_DITHER_THRESHOLD, 16'h2345, "back-to-back");
     expect_register(REG_FREEZE, 16'h000A, "back-to-back");
     expect_register(REG_IRQ_ENABLE, 16'h0015, "back-to-back");
+    expect_register(REG_RANGE_IRQ_ENABLE, 16'h0006, "back-to-back");
     expect_register(REG_ID, ID_VALUE, "back-to-back");
+    expect_register(REG_REVISION, REVISION_VALUE, "back-to-back");
 
     // Field widths and the GAIN_FLOOR minimum
     spi_write(REG_STEP, 16'hFFFF);
@@ -81,11 +84,14 @@
     spi_write(REG_DITHER_THRESHOLD, 16'hFFFF);
     spi_write(REG_FREEZE, 16'hFFFF);
     spi_write(REG_IRQ_ENABLE, 16'hFFFF);
+    spi_write(REG_RANGE_IRQ_ENABLE, 16'hFFFF);
     expect_register(REG_STEP, 16'hFFFF, "all ones");
     expect_register(REG_GAIN_FLOOR, 16'h07FF, "all ones");
     expect_register(REG_DITHER_THRESHOLD, 16'h7FFF, "all ones");
     expect_register(REG_FREEZE, 16'h000F, "all ones");
     expect_register(REG_IRQ_ENABLE, 16'h001F, "all ones");
+    expect_register(REG_RANGE_IRQ_ENABLE, 16'h000F, "all ones");
+    expect_register(REG_RANGE, 16'h0000, "all ones");
     spi_write(REG_GAIN_FLOOR, 16'h0000);
     expect_register(REG_GAIN_FLOOR, 16'h0001, "GAIN_FLOOR written with 0");
 
@@ -98,7 +104,7 @@
     expect_register(REG_ID, ID_VALUE, "read-only ID");
     expect_register(REG_PASS_COUNT, 16'h0000, "read-only PASS_COUNT");
     expect_register(REG_TAP_COUNT, 16'h0000, "read-only TAP_COUNT");
-    expect_register(7'h0A, 16'h0000, "unmapped address");
+    expect_register(REG_REVISION, REVISION_VALUE, "read-only REVISION");
     expect_register(7'h7F, 16'h0000, "unmapped address");
 
     // Write all ones and all zeros to every read-only, unmapped and aliased address, then read every register
@@ -107,6 +113,7 @@
     spi_write(REG_DITHER_THRESHOLD, 16'h1ACE);
     spi_write(REG_FREEZE, 16'h0009);
     spi_write(REG_IRQ_ENABLE, 16'h000B);
+    spi_write(REG_RANGE_IRQ_ENABLE, 16'h0005);
     foreach (DECODE_DATA[pattern]) begin
       foreach (DECODE_ADDRESSES[i]) spi_write(DECODE_ADDRESSES[i], DECODE_DATA[pattern]);
       expect_register(REG_ID, ID_VALUE, "after stray writes");
@@ -119,8 +126,11 @@
       expect_register(REG_RESET, 16'h0000, "after stray writes");
       expect_register(REG_PASS_COUNT, 16'h0000, "after stray writes");
       expect_register(REG_TAP_COUNT, 16'h0000, "after stray writes");
+      expect_register(REG_REVISION, REVISION_VALUE, "after stray writes");
+      expect_register(REG_RANGE, 16'h0000, "after stray writes");
+      expect_register(REG_RANGE_IRQ_ENABLE, 16'h0005, "after stray writes");
       foreach (DECODE_ADDRESSES[i])
-        if (DECODE_ADDRESSES[i] > REG_TAP_COUNT) expect_register(DECODE_ADDRESSES[i], 16'h0000, "stray address");
+        if (DECODE_ADDRESSES[i] > REG_REVISION) expect_register(DECODE_ADDRESSES[i], 16'h0000, "stray address");
     end
 
     // CS rising soon after the last SCK edge of a write
@@ -141,6 +151,7 @@
     spi_write(REG_DITHER_THRESHOLD, 16'h0040);
     spi_write(REG_FREEZE, 16'h0000);
     spi_write(REG_IRQ_ENABLE, 16'h001F);
+    spi_write(REG_RANGE_IRQ_ENABLE, 16'h0000);
 
     // Primed frame, then one late pair to measure when LATE is set
     for (int c = 0; c < 8; c++) d[127-16*c -: 16] = 16'(prng_range(-20000, 20000));
diff -ruN a/sic_chip_tb_test_mode.svh b/sic_chip_tb_test_mode.svh
--- a/sic_chip_tb_test_mode.svh
+++ b/sic_chip_tb_test_mode.svh
@@ -50,6 +50,8 @@
     #(spi_lead_ns);
     expect_register(REG_STATUS, STATUS_LATE, "STATUS before test mode");
     if (irq !== 1'b1) fail("irq is 0 with LATE set before test mode");
+    spi_write(REG_RANGE_IRQ_ENABLE, 16'h000F);
+    expect_register(REG_RANGE_IRQ_ENABLE, 16'h000F, "RANGE_IRQ_ENABLE before test mode");
 
     // Raise test_mode with rst_n high and no clock edge, which must clear nothing
     $display("BENCH entering test mode with the clocks stopped");
@@ -94,6 +96,9 @@
     expect_register(REG_STEP, 16'h4000, "after test mode");
     expect_register(REG_IRQ_ENABLE, IRQ_ENABLE_RESET, "after test mode");
     expect_register(REG_STATUS, 16'h0000, "after test mode");
+    expect_register(REG_REVISION, REVISION_VALUE, "after test mode");
+    expect_register(REG_RANGE, 16'h0000, "after test mode");
+    expect_register(REG_RANGE_IRQ_ENABLE, RANGE_IRQ_ENABLE_RESET, "after test mode");
     if (irq !== 1'b0) fail("irq is 1 after rst_n ended test mode");
     capture = sclk_edge + 24;
     send_frame(capture - 16, d, x);
diff -ruN a/sic_chip_tb_vectors.svh b/sic_chip_tb_vectors.svh
--- a/sic_chip_tb_vectors.svh
+++ b/sic_chip_tb_vectors.svh
@@ -8,7 +8,9 @@
   localparam logic [7:0] OP_RESET = 8'h05;
   localparam logic [7:0] OP_MARK = 8'h06;
   localparam logic [7:0] OP_WAIT_RESET_DONE = 8'h07;
+  localparam logic [7:0] OP_CHECK_IRQ = 8'h08;
   localparam logic [7:0] OP_END = 8'h0F;
+  localparam int CHECK_IRQ_CYCLES = 8;
 
   logic [63:0] stimulus [0:STIMULUS_MAX-1];
   int stimulus_count;
@@ -99,9 +101,29 @@
     record_tap_count(taps);
   endtask
 
+  // Play each case of the comma-separated list in +case, each from its own RESET word
   task automatic run_vectors();
+    string names[$];
+    int start;
+    start = 0;
+    for (int i = 0; i <= case_name.len(); i++) begin
+      if (i == case_name.len() || case_name[i] == ",") begin
+        if (i > start) names.push_back(case_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    if (names.size() == 0) fail("no case to play");
+    foreach (names[i]) begin
+      case_name = names[i];
+      play_case();
+    end
+    finish_run(expected_count > 0);
+  endtask
+
+  task automatic play_case();
     bit ended;
     load_case();
+    outputs_seen = 0;
     vector_mode = 1'b1;
     tap_reads = 0;
     tap_minimum = 0;
@@ -153,8 +175,15 @@
           if ((data & mask) !== (word[15:0] & mask))
             fail($sformatf("stimulus word %0d: register %02h reads %04h, expected %04h under mask %04h", index,
                            word[22:16], data, word[15:0], mask));
-          if (word[22:16] == REG_STATUS && irq !== |(data & irq_enable_shadow))
+          // irq follows STATUS alone while RANGE_IRQ_ENABLE is 0, and RANGE alone while IRQ_ENABLE is 0
+          if (word[22:16] == REG_STATUS && range_irq_enable_shadow == 16'h0 && irq !== |(data & irq_enable_shadow))
             fail($sformatf("irq %b after STATUS %04h with IRQ_ENABLE %04h", irq, data, irq_enable_shadow));
+          if (word[22:16] == REG_STATUS && |(data & irq_enable_shadow) && irq !== 1'b1)
+            fail($sformatf("irq %b after STATUS %04h with IRQ_ENABLE %04h", irq, data, irq_enable_shadow));
+          if (word[22:16] == REG_RANGE && irq_enable_shadow == 16'h0 && irq !== |(data & range_irq_enable_shadow))
+            fail($sformatf("irq %b after RANGE %04h with RANGE_IRQ_ENABLE %04h", irq, data, range_irq_enable_shadow));
+          if (word[22:16] == REG_RANGE && |(data & range_irq_enable_shadow) && irq !== 1'b1)
+            fail($sformatf("irq %b after RANGE %04h with RANGE_IRQ_ENABLE %04h", irq, data, range_irq_enable_shadow));
           if (word[22:16] == REG_TAP_COUNT && test_name == "workload") record_tap_count(data);
           next_cycle();
         end
@@ -178,6 +207,13 @@
           next_cycle();
         end
 
+        OP_CHECK_IRQ: begin
+          drive_idle();
+          repeat (CHECK_IRQ_CYCLES) next_cycle();
+          if (irq !== word[0]) fail($sformatf("stimulus word %0d: irq %b, expected %b", index, irq, word[0]));
+          else $display("BENCH irq %b at sclk edge %0d", irq, sclk_edge);
+        end
+
         OP_END: ended = 1'b1;
 
         default: fail($sformatf("stimulus word %0d has unknown opcode %02h", index, word[63:56]));
@@ -196,5 +232,5 @@
         fail($sformatf("TAP_COUNT was read in %0d consecutive periods, 3 needed", tap_run_best));
       $display("FIGURE tap_updates_per_sample %0d", tap_minimum);
     end
-    finish_run(expected_count > 0);
+    $display("BENCH case %s done: %0d output frames", case_name, outputs_seen);
   endtask
