// Frame entry under a CLK-domain reset

module entry_reset_tb;

  // Offsets of the reset from the entry write cycle, in sclk cycles
  localparam int OFFSET_FIRST = -10;
  localparam int OFFSET_LAST = 10;

  // Outcomes of the waiting abort flag
  localparam int KEPT_BEFORE = 1;
  localparam int LOST = 2;
  localparam int KEPT_AFTER = 4;
  localparam int KEPT_NEXT = 8;

  // Output timing of this design
  // The first output byte is launched 3 sclk edges after the edge that
  // captures the last receive byte. The entry is written at the edge that
  // launches byte 14, so offset 0 is the cycle that this edge ends.
  localparam int FIRST_BYTE_SCLK = 3;
  localparam int ENTRY_WRITE_BYTE = 14;

  // The request of a RESET write is asserted at the fifth clk edge after the
  // 24th rising edge of spi_sck: two synchronizer stages, the write strobe,
  // the RESET register and the request register. The pins do not show it,
  // so the bench places the write from this count.
  localparam int RESET_WRITE_EDGES = 5;

  // Host timing in clk edges and sclk cycles
  localparam int RESET_SCLK = 12;
  localparam int FIRST_SET_WAIT_EDGES = 9700;
  localparam int NEXT_ENTRY_WAIT_EDGES = 1500;
  localparam int LAST_SET_WAIT_EDGES = 18400;
  localparam int ROUND_LEAD_SCLK = 60;
  localparam int FRAGMENT_LEAD_SCLK = 24;
  localparam int RESET_POLLS = 20;

  // Register map
  localparam logic [6:0] REG_STATUS = 7'h05;
  localparam logic [6:0] REG_RESET = 7'h07;
  localparam logic [6:0] REG_PASS_COUNT = 7'h08;
  localparam logic [6:0] REG_TAP_COUNT = 7'h09;
  localparam logic [15:0] STATUS_ABORT = 16'h0008;
  localparam logic [15:0] TAPS_PER_SET = 16'd16384;

  // Outcomes allowed at each offset
  // The reset is asserted asynchronously to sclk, so two offsets allow two
  // outcomes. At the first of them (-5 in release 2.0, -7 in release 2.1)
  // the first acknowledge stage can take the request one sclk edge later,
  // which holds the write side in reset over the entry write. At +1 the
  // reset can come before or after the edge that sets STATUS from the entry.
  // Every other offset has one outcome at any phase. Release 2.1 passes the
  // request through a two-flop sclk synchronizer before the SCLK sides'
  // reset synchronizer, so those sides leave reset two sclk edges later.
  bit release_2_1;

  function automatic int allowed(int offset);
    if (release_2_1) begin
      case (offset)
        -10, -9, -8: return KEPT_AFTER;
        -7: return KEPT_AFTER | LOST;
        -6, -5, -4, -3, -2, -1, 0: return LOST;
        1: return LOST | KEPT_BEFORE;
        2, 3, 4, 5, 6, 7, 8, 9, 10: return KEPT_BEFORE;
        default: return 0;
      endcase
    end
    case (offset)
      -10, -9, -8, -7, -6: return KEPT_AFTER;
      -5: return KEPT_AFTER | LOST;
      -4, -3, -2, -1, 0: return LOST;
      1: return LOST | KEPT_BEFORE;
      2, 3, 4, 5, 6, 7, 8, 9, 10: return KEPT_BEFORE;
      default: return 0;
    endcase
  endfunction

  function automatic string outcome_name(int outcomes);
    string text;
    text = "";
    if (outcomes & KEPT_BEFORE) text = {text, " or kept before the reset"};
    if (outcomes & LOST) text = {text, " or lost"};
    if (outcomes & KEPT_AFTER) text = {text, " or kept after the reset"};
    if (outcomes & KEPT_NEXT) text = {text, " or kept for the next entry"};
    return (text == "") ? "none" : text.substr(4, text.len() - 1);
  endfunction

  // Ports
  logic clk;
  logic sclk;
  logic rst_n;
  logic [7:0] rx_data;
  logic rx_valid;
  logic rx_frame;
  logic [7:0] ref_data;
  logic ref_valid;
  logic ref_frame;
  wire [7:0] out_data;
  wire out_valid;
  wire out_frame;
  wire irq;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  sic_chip dut (
    .clk(clk),
    .sclk(sclk),
    .rst_n(rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_frame(rx_frame),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .ref_frame(ref_frame),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_frame(out_frame),
    .irq(irq),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  int assert_edge;
  real clk_period_ns;
  real sclk_period_ns;
  real clk_phase_ns;
  real sclk_phase_ns;
  real watchdog_us;
  bit settings_ready = 1'b0;

  int unsigned prng_state = 32'h2545F491;

  function automatic int unsigned prng_next();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic int prng_range(int low, int high);
    return low + int'(prng_next() % (high - low + 1));
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL: %s (at %0t)", message, $realtime);
    $finish;
    #(1.0);
  endtask

  // Clocks at absolute edge times
  // Rising edge j of clk is at clk_phase_ns + j periods, and rising edge m of
  // sclk lies 2.5 ns after rising edge 4m of clk, so sclk cycle m holds the
  // clk edges 4m + 1 to 4m + 4.
  longint clk_rises = 0;
  longint sclk_rises = 0;

  function automatic realtime clk_rise_time(longint edge_index);
    return clk_phase_ns + edge_index * clk_period_ns;
  endfunction

  initial begin : clk_generator
    longint half;
    clk = 1'b0;
    wait (settings_ready);
    half = 0;
    forever begin
      realtime next;
      next = clk_phase_ns + half * clk_period_ns / 2.0;
      if (next > $realtime) #(next - $realtime);
      if (!half[0]) clk_rises++;
      clk = ~half[0];
      half++;
    end
  end

  initial begin : sclk_generator
    longint half;
    sclk = 1'b0;
    wait (settings_ready);
    half = 0;
    forever begin
      realtime next;
      next = sclk_phase_ns + half * sclk_period_ns / 2.0;
      if (next > $realtime) #(next - $realtime);
      if (!half[0]) sclk_rises++;
      sclk = ~half[0];
      half++;
    end
  end

  initial begin : watchdog
    wait (settings_ready);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", watchdog_us));
  end

  // Raise spi_cs_n after rst_n first falls, so that the shifter's clear sees an edge
  initial begin : chip_select_start
    @(negedge rst_n);
    #1;
    spi_cs_n = 1'b1;
  end

  // Port drive, 3 ns after the rising edge of sclk
  task automatic next_cycle();
    @(posedge sclk);
    #(3.0);
  endtask

  task automatic wait_sclk(int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic wait_until_sclk(longint rise);
    while (sclk_rises - 1 < rise) next_cycle();
  endtask

  task automatic wait_until_clk(longint rise);
    while (clk_rises - 1 < rise) @(posedge clk);
  endtask

  task automatic drive_idle();
    rx_frame = 1'b0;
    rx_valid = 1'b0;
    rx_data = 8'h00;
    ref_frame = 1'b0;
    ref_valid = 1'b0;
    ref_data = 8'h00;
  endtask

  // Output frames, each checked against its receive frame
  // Every prediction in this bench is zero, because the coefficients are
  // cleared and the only pass sets before a checked frame have a zero step,
  // so each output frame must equal its received values.
  logic [127:0] expected_values [$];
  longint expected_launch [$];
  bit monitor_on = 1'b0;
  int output_bytes = 0;
  longint output_launch;
  logic [127:0] output_values;
  int frames_sent = 0;
  int outputs_seen = 0;

  always @(negedge sclk) begin : output_monitor
    if (monitor_on && rst_n === 1'b1) begin
      if (out_valid === 1'b1) begin
        if (out_frame === 1'b1) begin
          if (output_bytes != 0) fail($sformatf("output frame broken off after %0d bytes", output_bytes));
          output_launch = sclk_rises - 1;
        end else if (output_bytes == 0) begin
          fail("output byte without out_frame");
        end
        output_values = {output_values[119:0], out_data};
        output_bytes++;
        if (output_bytes == 16) begin
          if (expected_values.size() == 0) fail("output frame without a receive frame");
          if (output_values !== expected_values[0])
            fail($sformatf("output frame %0d is %h, expected %h", outputs_seen + 1, output_values,
                           expected_values[0]));
          if (output_launch != expected_launch[0])
            fail($sformatf("output frame %0d launched at sclk edge %0d, expected %0d", outputs_seen + 1,
                           output_launch, expected_launch[0]));
          void'(expected_values.pop_front());
          void'(expected_launch.pop_front());
          output_bytes = 0;
          outputs_seen++;
        end
      end else if (output_bytes != 0) begin
        fail($sformatf("output frame paused after %0d bytes", output_bytes));
      end
      if (out_valid === 1'b0 && (out_frame !== 1'b0 || out_data !== 8'h00))
        fail("out_frame or out_data not 0 between frames");
    end
  end

  // Send a receive frame with its reference frame in its first three cycles
  // The task starts 3 ns after a rising edge of sclk and returns the edge
  // that captures the last receive byte.
  task automatic send_frame(output longint capture);
    logic [127:0] d;
    logic [23:0] x;
    for (int c = 0; c < 8; c++) d[127 - 16 * c -: 16] = 16'(prng_range(-12000, 12000));
    x = {12'(prng_range(-1500, 1500)), 12'(prng_range(-1500, 1500))};
    for (int i = 0; i < 16; i++) begin
      rx_frame = (i == 0);
      rx_valid = 1'b1;
      rx_data = d[127 - 8 * i -: 8];
      ref_frame = (i == 0);
      ref_valid = (i < 3);
      ref_data = (i < 3) ? x[23 - 8 * i -: 8] : 8'h00;
      next_cycle();
    end
    capture = sclk_rises - 1;
    drive_idle();
    expected_values.push_back(d);
    expected_launch.push_back(capture + FIRST_BYTE_SCLK);
    frames_sent++;
  endtask

  // Break off a receive frame after six bytes, or a reference frame after one
  task automatic send_fragment(bit reference);
    for (int i = 0; i < (reference ? 1 : 6); i++) begin
      rx_frame = ~reference & (i == 0);
      rx_valid = ~reference;
      rx_data = reference ? 8'h00 : 8'(prng_next());
      ref_frame = reference;
      ref_valid = reference;
      ref_data = reference ? 8'(prng_next()) : 8'h00;
      next_cycle();
    end
    drive_idle();
  endtask

  // SPI host, mode 0 at 10 MHz
  // The first rising edge of spi_sck comes 60 ns after spi_cs_n falls.
  localparam real SPI_FIRST_RISE_NS = 60.0;
  localparam real SPI_BIT_NS = 100.0;

  task automatic spi_transfer(input int bits, input logic [31:0] word, output logic [31:0] miso_word);
    miso_word = '0;
    spi_cs_n = 1'b0;
    spi_mosi = word[bits-1];
    #(SPI_FIRST_RISE_NS);
    for (int i = 0; i < bits; i++) begin
      if (i > 0) #(SPI_BIT_NS / 2.0);
      miso_word = {miso_word[30:0], spi_miso};
      spi_sck = 1'b1;
      #(SPI_BIT_NS / 2.0);
      spi_sck = 1'b0;
      spi_mosi = (i + 1 < bits) ? word[bits-2-i] : 1'b0;
    end
    #(60.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(110.0);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] miso_word;
    spi_transfer(24, {8'h00, 1'b0, address, data}, miso_word);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] miso_word;
    spi_transfer(32, {1'b1, address, 24'h0}, miso_word);
    data = miso_word[15:0];
  endtask

  // Read STATUS and check irq against it, with IRQ_ENABLE at its reset value
  task automatic read_status(string name, output logic [15:0] status);
    spi_read(REG_STATUS, status);
    if (irq !== (status[4:0] != 5'd0))
      fail($sformatf("irq is %b with STATUS 0x%04h %s", irq, status, name));
  endtask

  // Chip reset at its least length with clk and sclk running
  task automatic chip_reset();
    drive_idle();
    next_cycle();
    rst_n = 1'b0;
    wait_sclk(RESET_SCLK);
    rst_n = 1'b1;
  endtask

  // One offset
  // After a chip reset, a primed frame P runs its pass set. An abort then
  // waits for frame A, which takes P's prediction, and RESET bit 0 is
  // written so that the reset is asserted at clk edge assert_edge of the
  // sclk cycle at the offset from A's entry write cycle. Frame B follows
  // once RESET reads 0.
  int outcomes_seen [int];

  task automatic run_offset(int offset, output int outcome);
    longint capture;
    longint released;
    longint round_start;
    longint entry_write;
    longint assert_rise;
    longint write_done;
    realtime write_start;
    logic [15:0] value;
    logic [15:0] status_clear;
    logic [15:0] status_next;
    logic [15:0] status_last;
    logic [15:0] passes;
    logic [15:0] taps;
    bit reference_abort;
    bit reset_ended;

    // Chip reset and the primed frame's pass set
    chip_reset();
    released = clk_rises;
    monitor_on = 1'b1;
    wait_sclk(8);
    send_frame(capture);
    wait_until_clk(released + FIRST_SET_WAIT_EDGES);
    spi_read(REG_PASS_COUNT, passes);
    if (passes != 16'd1) fail($sformatf("offset %0d: PASS_COUNT %0d after the primed frame, 1 expected", offset,
                                        passes));
    read_status("after the primed frame", value);
    if (value != 16'h0000) fail($sformatf("offset %0d: STATUS 0x%04h after the primed frame", offset, value));

    // Frame A with an abort waiting, and the RESET write placed around its entry write
    // A's first byte is captured ROUND_LEAD_SCLK edges after round_start and
    // its last byte 15 edges later.
    reference_abort = offset[0];
    next_cycle();
    round_start = sclk_rises - 1;
    entry_write = round_start + ROUND_LEAD_SCLK + 15 + FIRST_BYTE_SCLK + ENTRY_WRITE_BYTE;
    assert_rise = 4 * (entry_write + offset - 1) + assert_edge;
    write_start = clk_rise_time(assert_rise - RESET_WRITE_EDGES + 1) - 1.0 - SPI_FIRST_RISE_NS - 23 * SPI_BIT_NS;
    reset_ended = 1'b0;
    fork
      begin
        wait_until_sclk(round_start + ROUND_LEAD_SCLK - FRAGMENT_LEAD_SCLK - 1);
        send_fragment(reference_abort);
        wait_until_sclk(round_start + ROUND_LEAD_SCLK - 1);
        send_frame(capture);
        if (capture + FIRST_BYTE_SCLK + ENTRY_WRITE_BYTE != entry_write)
          fail($sformatf("offset %0d: frame A captured at sclk edge %0d, expected %0d", offset, capture,
                         entry_write - FIRST_BYTE_SCLK - ENTRY_WRITE_BYTE));
      end
      begin
        if (write_start <= $realtime) fail($sformatf("offset %0d: no time left for the RESET write", offset));
        #(write_start - $realtime);
        spi_write(REG_RESET, 16'h0001);
        for (int poll = 0; poll < RESET_POLLS && !reset_ended; poll++) begin
          spi_read(REG_RESET, value);
          reset_ended = (value == 16'h0000);
        end
        write_done = clk_rises;
      end
    join
    if (!reset_ended) fail($sformatf("offset %0d: RESET did not clear after %0d polls", offset, RESET_POLLS));
    $display("BENCH offset %0d: %s abort, entry written at sclk edge %0d, reset asserted at clk edge %0d (sclk cycle %0d, edge %0d of 4), RESET read 0 by clk edge %0d",
             offset, reference_abort ? "reference" : "receive", entry_write, assert_rise,
             (assert_rise - 1) / 4 - entry_write + 1, assert_edge, write_done);

    // STATUS in the clear, after the next entry and after the last pass set
    read_status("in the clear", status_clear);
    next_cycle();
    send_frame(capture);
    wait_until_clk(write_done + NEXT_ENTRY_WAIT_EDGES);
    read_status("after the next entry", status_next);
    wait_until_clk(write_done + LAST_SET_WAIT_EDGES);
    read_status("after the last pass set", status_last);
    spi_read(REG_PASS_COUNT, passes);
    spi_read(REG_TAP_COUNT, taps);
    if (taps != TAPS_PER_SET) fail($sformatf("offset %0d: TAP_COUNT %0d, %0d expected", offset, taps, TAPS_PER_SET));
    if (outputs_seen != frames_sent)
      fail($sformatf("offset %0d: %0d output frames for %0d receive frames", offset, outputs_seen, frames_sent));

    // Name the outcome
    if (status_clear == STATUS_ABORT && status_next == STATUS_ABORT && status_last == STATUS_ABORT && passes == 1)
      outcome = KEPT_BEFORE;
    else if (status_clear == 0 && status_next == 0 && status_last == 0 && passes == 1)
      outcome = LOST;
    else if (status_clear == 0 && status_next == STATUS_ABORT && status_last == STATUS_ABORT && passes == 2)
      outcome = KEPT_AFTER;
    else if (status_clear == 0 && status_next == STATUS_ABORT && status_last == STATUS_ABORT && passes == 1)
      outcome = KEPT_NEXT;
    else
      outcome = 0;
    $display("BENCH offset %0d: STATUS 0x%04h in the clear, 0x%04h after the next entry, 0x%04h after the last pass set, PASS_COUNT %0d: %s",
             offset, status_clear, status_next, status_last, passes,
             (outcome == 0) ? "no outcome of the table" : outcome_name(outcome));
  endtask

  // Scenario
  task automatic run_offsets();
    int outcome;
    int misses;
    misses = 0;
    drive_idle();
    next_cycle();
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
      run_offset(offset, outcome);
      outcomes_seen[offset] = outcome;
      if ((outcome & allowed(offset)) == 0) begin
        $display("BENCH FAIL: offset %0d: %s, expected %s", offset,
                 (outcome == 0) ? "no outcome of the table" : outcome_name(outcome), outcome_name(allowed(offset)));
        misses++;
      end
    end

    $display("BENCH outcomes, edge %0d of 4 in the sclk cycle of the reset:", assert_edge);
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++)
      $display("BENCH %4d  %s, allowed: %s", offset,
               (outcomes_seen[offset] == 0) ? "no outcome of the table" : outcome_name(outcomes_seen[offset]),
               outcome_name(allowed(offset)));
    if (misses != 0) begin
      $display("BENCH FAIL: %0d of %0d offsets outside the table", misses, OFFSET_LAST - OFFSET_FIRST + 1);
      $finish;
    end
    $display("BENCH %0d offsets, %0d frames, %0.0f us of chip time", OFFSET_LAST - OFFSET_FIRST + 1, frames_sent,
             $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    int edge_value;
    real period_value;
    real watchdog_value;

    if ($value$plusargs("assert_edge=%d", edge_value)) assert_edge = edge_value;
    else assert_edge = 2;
    release_2_1 = $test$plusargs("release_2_1");
    if ($value$plusargs("period_ns=%f", period_value)) clk_period_ns = period_value;
    else clk_period_ns = 9.765625;
    if ($value$plusargs("watchdog_us=%f", watchdog_value)) watchdog_us = watchdog_value;
    else watchdog_us = 20000.0;
    if (assert_edge < 1 || assert_edge > 4) fail($sformatf("+assert_edge=%0d, 1 to 4 expected", assert_edge));
    sclk_period_ns = 4.0 * clk_period_ns;
    clk_phase_ns = 1.0;
    sclk_phase_ns = clk_phase_ns + 2.5;

    rst_n = 1'b1;
    drive_idle();
    spi_sck = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;

    $display("BENCH entry reset: clk %0.6f ns, sclk %0.4f ns, reset at clk edge %0d of 4 in its sclk cycle",
             clk_period_ns, sclk_period_ns, assert_edge);
    settings_ready = 1'b1;
    run_offsets();
  end

endmodule
