// Sample-port outputs under a RESET-bit reset

module reset_phase_tb #(
  parameter int ENGINES = 2
);

  // Output timing of this design
  // The first output byte is launched 3 sclk edges after the edge that
  // captures the last receive byte.
  localparam int FIRST_BYTE_SCLK = 3;
  localparam int FRAME_BYTES = 16;

  // The request of a RESET write is raised at the fifth clk edge after the
  // 24th rising edge of spi_sck: two synchronizer stages, the write strobe,
  // the RESET register and the request register. The pins do not show it,
  // so the bench places the write from this count.
  localparam int RESET_WRITE_EDGES = 5;

  // The request passes a two-flop sclk synchronizer, so the SCLK logic
  // enters reset at the second sclk edge after the request. A request in the
  // setup window of the first stage moves that by one edge, which a
  // simulation without delays never shows, so the bench pins the second edge.
  localparam int CUT_EDGES = 2;

  // Host timing in sclk cycles
  localparam int RESET_SCLK = 12;
  localparam int PERIOD_SCLK = 3200;
  localparam int FRAME_LEAD_SCLK = 80;
  localparam int JUDGE_SCLK = FRAME_LEAD_SCLK + 15 + FIRST_BYTE_SCLK + FRAME_BYTES + 24;
  localparam int RESET_POLLS = 20;
  localparam int FAILURES_SHOWN = 40;

  // Register map
  localparam logic [6:0] REG_FREEZE = 7'h04;
  localparam logic [6:0] REG_RESET = 7'h07;

  // Cut points, as the byte of the output frame whose launch edge the reset
  // takes: 0 takes the whole frame, 16 the edge after the last byte
  localparam int POINTS = 6;
  localparam int CUT_BYTES [POINTS] = '{0, 1, 7, 14, 15, 16};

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

  // Pass ENGINES only where run.sh asks, because the flat netlists of the
  // mutants check have no parameter
`ifdef RESET_PHASE_SET_ENGINES
  sic_chip #(
    .ENGINES(ENGINES)
  ) dut (
`else
  sic_chip dut (
`endif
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
  logic [15:0] reset_value;
  real clk_period_ns;
  real sclk_period_ns;
  real clk_phase_ns;
  real sclk_phase_ns;
  real watchdog_us;
  bit settings_ready = 1'b0;

  int unsigned prng_state = 32'h6D2B79F5;

  function automatic int unsigned prng_next();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic int prng_range(int low, int high);
    return low + int'(prng_next() % (high - low + 1));
  endfunction

  // Failures of the current trial, listed as they happen
  string trial_name = "start";
  int failures = 0;

  task automatic report(string message);
    failures++;
    if (failures <= FAILURES_SHOWN)
      $display("BENCH FAIL: %s: %s (at %0.3f ns)", trial_name, message, $realtime);
    if (failures == FAILURES_SHOWN) $display("BENCH FAIL: more failures follow, not shown");
  endtask

  task automatic fail(string message);
    $display("BENCH FAIL: %s: %s (at %0.3f ns)", trial_name, message, $realtime);
    $finish;
    #(1.0);
  endtask

  // Clocks at absolute edge times
  // Rising edge j of clk is at clk_phase_ns + j periods, and rising edge m of
  // sclk lies 2.5 ns after rising edge 4m of clk, so sclk cycle m holds the
  // clk edges 4m + 1 to 4m + 4, at 0.19, 0.44, 0.69 and 0.94 of the cycle.
  longint clk_rises = 0;
  longint sclk_rises = 0;
  realtime sclk_rise_time = -1.0;

  function automatic realtime clk_rise_time(longint edge_index);
    return clk_phase_ns + edge_index * clk_period_ns;
  endfunction

  function automatic realtime sclk_rise_at(longint edge_index);
    return sclk_phase_ns + edge_index * sclk_period_ns;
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

  // Note the time of each rising edge before the edge itself, so that the
  // output monitor can tell the edge's time step from any later one
  initial begin : sclk_generator
    longint half;
    sclk = 1'b0;
    wait (settings_ready);
    half = 0;
    forever begin
      realtime next;
      next = sclk_phase_ns + half * sclk_period_ns / 2.0;
      if (next > $realtime) #(next - $realtime);
      if (!half[0]) begin
        sclk_rises++;
        sclk_rise_time = $realtime;
      end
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

  task automatic drive_idle();
    rx_frame = 1'b0;
    rx_valid = 1'b0;
    rx_data = 8'h00;
    ref_frame = 1'b0;
    ref_valid = 1'b0;
    ref_data = 8'h00;
  endtask

  // Output change monitor
  // The RTL has no delays, so a change launched by a rising edge of sclk
  // lands in that edge's time step. A change at any other time was made
  // between edges.
  bit monitor_on = 1'b0;
  logic [9:0] bus_last;
  int between_edges = 0;

  always @(out_valid or out_frame or out_data) begin : change_monitor
    logic [9:0] bus;
    bus = {out_valid, out_frame, out_data};
    if (monitor_on && bus !== bus_last) begin
      if ($realtime - sclk_rise_time > 0.0001) begin
        between_edges++;
        report($sformatf("out_valid, out_frame, out_data changed from %b, %b, %h to %b, %b, %h between sclk edges, %0.3f ns after edge %0d",
                         bus_last[9], bus_last[8], bus_last[7:0], bus[9], bus[8], bus[7:0],
                         $realtime - sclk_rise_time, sclk_rises - 1));
      end
    end
    bus_last = bus;
  end

  // Output samples and frames
  // Each cycle is sampled 10 ps after its rising edge, 10 ps before its
  // falling edge and 10 ps before the next rising edge, and the three
  // samples must agree. The last one feeds the frame record. The edges lie
  // on fractions of a picosecond, which the 1 ps precision rounds, so a
  // 1 ps step could land in the edge's own time step.
  typedef struct {
    longint launch;
    longint finish;
    int bytes;
    logic [127:0] values;
  } frame_record_t;

  frame_record_t frames_seen [$];
  int output_bytes = 0;
  longint output_launch;
  logic [127:0] output_values;
  int disagreements = 0;

  task automatic close_frame(longint finish);
    frame_record_t record;
    record.launch = output_launch;
    record.finish = finish;
    record.bytes = output_bytes;
    record.values = output_values;
    frames_seen.push_back(record);
    output_bytes = 0;
    output_values = '0;
  endtask

  initial begin : output_sampler
    longint cycle;
    logic [9:0] after_rise;
    logic [9:0] before_fall;
    logic [9:0] before_rise;
    output_values = '0;
    wait (settings_ready);
    cycle = 0;
    forever begin
      #(sclk_rise_at(cycle) + 0.01 - $realtime);
      after_rise = {out_valid, out_frame, out_data};
      #(sclk_rise_at(cycle) + sclk_period_ns / 2.0 - 0.01 - $realtime);
      before_fall = {out_valid, out_frame, out_data};
      #(sclk_rise_at(cycle + 1) - 0.01 - $realtime);
      before_rise = {out_valid, out_frame, out_data};
      if (monitor_on) begin
        if (after_rise !== before_fall || after_rise !== before_rise) begin
          disagreements++;
          report($sformatf("sclk cycle %0d: out_valid, out_frame, out_data read %b, %b, %h after the rising edge, %b, %b, %h before the falling edge, %b, %b, %h before the next rising edge",
                           cycle, after_rise[9], after_rise[8], after_rise[7:0], before_fall[9], before_fall[8],
                           before_fall[7:0], before_rise[9], before_rise[8], before_rise[7:0]));
        end
        if (before_rise[9] === 1'b1) begin
          if (before_rise[8] === 1'b1) begin
            if (output_bytes != 0) begin
              report($sformatf("out_frame in sclk cycle %0d, byte %0d of a frame", cycle, output_bytes));
              close_frame(cycle);
            end
            output_launch = cycle;
          end else if (output_bytes == 0) begin
            report($sformatf("output byte without out_frame in sclk cycle %0d", cycle));
            output_launch = cycle;
          end
          output_values[127 - 8 * output_bytes -: 8] = before_rise[7:0];
          output_bytes++;
          if (output_bytes == FRAME_BYTES) close_frame(cycle + 1);
        end else begin
          if (output_bytes != 0) close_frame(cycle);
          if (before_rise[9:0] !== 10'd0)
            report($sformatf("out_valid, out_frame, out_data %b, %b, %h in sclk cycle %0d between frames",
                             before_rise[9], before_rise[8], before_rise[7:0], cycle));
        end
      end
      cycle++;
    end
  end

  // Send a receive frame with its reference frame in its first three cycles
  // The task starts 3 ns after a rising edge of sclk and returns the edge
  // that captures the last receive byte.
  task automatic send_frame(output longint capture, output logic [127:0] d);
    logic [23:0] x;
    for (int c = 0; c < 8; c++) d[127 - 16 * c -: 16] = 16'(prng_range(-32768, 32767));
    x = {12'(prng_range(-2048, 2047)), 12'(prng_range(-2048, 2047))};
    for (int i = 0; i < FRAME_BYTES; i++) begin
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

  // Chip reset at its least length with clk and sclk running
  task automatic chip_reset();
    drive_idle();
    next_cycle();
    rst_n = 1'b0;
    wait_sclk(RESET_SCLK);
    rst_n = 1'b1;
  endtask

  // Judge the frames seen in one period against the frame sent
  // Every prediction is zero, because every channel is frozen with its
  // coefficients cleared, so an output frame carries the received values.
  // A frame cut by a reset must carry the first bytes of those values and
  // end at the edge of the cut.
  task automatic judge_period(longint capture, logic [127:0] d, int bytes_expected);
    frame_record_t record;
    longint launch;
    logic [127:0] mask;
    launch = capture + FIRST_BYTE_SCLK;
    if (bytes_expected == 0) begin
      if (frames_seen.size() != 0)
        report($sformatf("%0d output frames, none expected; the first launched at sclk edge %0d with %0d bytes",
                         frames_seen.size(), frames_seen[0].launch, frames_seen[0].bytes));
      frames_seen.delete();
      return;
    end
    if (frames_seen.size() != 1) begin
      report($sformatf("%0d output frames for one receive frame", frames_seen.size()));
      frames_seen.delete();
      return;
    end
    record = frames_seen.pop_front();
    mask = ~(128'h0) << (8 * (FRAME_BYTES - bytes_expected));
    if (record.launch != launch)
      report($sformatf("output frame launched at sclk edge %0d, expected %0d", record.launch, launch));
    if (record.bytes != bytes_expected)
      report($sformatf("output frame of %0d bytes ending at sclk edge %0d, %0d bytes expected ending at edge %0d",
                       record.bytes, record.finish, bytes_expected, launch + bytes_expected));
    else if ((record.values & mask) !== (d & mask))
      report($sformatf("output frame is %h, expected %h in its first %0d bytes", record.values, d, bytes_expected));
  endtask

  // One period with a clean frame
  task automatic clean_period(longint period_start);
    longint capture;
    logic [127:0] d;
    wait_until_sclk(period_start + FRAME_LEAD_SCLK - 1);
    send_frame(capture, d);
    wait_until_sclk(period_start + JUDGE_SCLK);
    judge_period(capture, d, FRAME_BYTES);
  endtask

  // One trial
  // RESET is written with value so that the register file raises its
  // request at clk edge quarter of an sclk cycle, chosen so that the reset
  // takes the launch edge of byte cut_byte of the output frame. With bit 1
  // the frame is cut there; with bit 0 alone the output port keeps running.
  int trials = 0;
  longint planned_request_edge = -1;

  task automatic trial(longint period_start, logic [15:0] value, int quarter, int cut_byte);
    longint capture;
    longint launch;
    longint cut_edge;
    longint request_edge;
    realtime write_start;
    logic [127:0] d;
    logic [15:0] read_value;
    bit reset_ended;
    int failures_before;
    int bytes_expected;

    trials++;
    trial_name = $sformatf("trial %0d (RESET 0x%04h, clk edge %0d of 4, byte %0d)", trials, value, quarter, cut_byte);
    failures_before = failures;
    launch = period_start + FRAME_LEAD_SCLK + 15 + FIRST_BYTE_SCLK;
    cut_edge = launch + cut_byte;
    request_edge = 4 * (cut_edge - CUT_EDGES) + quarter;
    planned_request_edge = request_edge;
    write_start = clk_rise_time(request_edge - RESET_WRITE_EDGES + 1) - 1.0 - SPI_FIRST_RISE_NS - 23 * SPI_BIT_NS;
    reset_ended = 1'b0;
    fork
      begin
        wait_until_sclk(period_start + FRAME_LEAD_SCLK - 1);
        send_frame(capture, d);
        if (capture + FIRST_BYTE_SCLK != launch)
          fail($sformatf("frame captured at sclk edge %0d, expected %0d", capture, launch - FIRST_BYTE_SCLK));
      end
      begin
        if (write_start <= $realtime) fail("no time left for the RESET write");
        #(write_start - $realtime);
        spi_write(REG_RESET, value);
        for (int poll = 0; poll < RESET_POLLS && !reset_ended; poll++) begin
          spi_read(REG_RESET, read_value);
          reset_ended = (read_value == 16'h0000);
        end
      end
    join
    if (!reset_ended) report($sformatf("RESET did not clear after %0d polls", RESET_POLLS));
    wait_until_sclk(period_start + JUDGE_SCLK);
    bytes_expected = value[1] ? cut_byte : FRAME_BYTES;
    judge_period(capture, d, bytes_expected);
    $display("BENCH %s: request at clk edge %0d in sclk cycle %0d, output frame launched at edge %0d, %0d of 16 bytes expected: %s",
             trial_name, request_edge, cut_edge - CUT_EDGES, launch, bytes_expected,
             (failures == failures_before) ? "pass" : "FAIL");
  endtask

  // Scenario
  // Frames come at the sample rate, one in every period of 3,200 sclk
  // cycles. Each trial's period is followed by a clean one, whose frame must
  // leave whole, as frames do after any reset.
  task automatic run_trials();
    longint period_start;
    drive_idle();
    chip_reset();
    wait_sclk(8);
    bus_last = {out_valid, out_frame, out_data};
    monitor_on = 1'b1;
    spi_write(REG_FREEZE, 16'h000F);
    next_cycle();
    period_start = sclk_rises - 1;

    // Prime the output port
    trial_name = "primed frame";
    clean_period(period_start);
    period_start += PERIOD_SCLK;
    trial_name = "first frame";
    clean_period(period_start);
    period_start += PERIOD_SCLK;

    // Bit 0 alone, which leaves the output port running
    for (int quarter = 1; quarter <= 4; quarter++) begin
      trial(period_start, 16'h0001, quarter, 7);
      period_start += PERIOD_SCLK;
      trial_name = {trial_name, ", next period"};
      clean_period(period_start);
      period_start += PERIOD_SCLK;
    end

    // The run's value at every quarter and cut point
    for (int point = 0; point < POINTS; point++) begin
      for (int quarter = 1; quarter <= 4; quarter++) begin
        trial(period_start, reset_value, quarter, CUT_BYTES[point]);
        period_start += PERIOD_SCLK;
        trial_name = {trial_name, ", next period"};
        clean_period(period_start);
        period_start += PERIOD_SCLK;
      end
    end

    trial_name = "end";
    $display("BENCH %0d trials, %0d output changes outside the time step of an sclk edge, %0d cycles whose samples disagree, %0.0f us of chip time",
             trials, between_edges, disagreements, $realtime / 1000.0);
    if (failures != 0) begin
      $display("BENCH FAIL: %0d failures", failures);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    int value;
    real period_value;
    real watchdog_value;

    if ($value$plusargs("reset=%h", value)) reset_value = 16'(value);
    else reset_value = 16'h0002;
    if ($value$plusargs("period_ns=%f", period_value)) clk_period_ns = period_value;
    else clk_period_ns = 9.765625;
    if ($value$plusargs("watchdog_us=%f", watchdog_value)) watchdog_us = watchdog_value;
    else watchdog_us = 20000.0;
    if (reset_value != 16'h0002 && reset_value != 16'h0003)
      fail($sformatf("+reset=%0h, 2 or 3 expected", reset_value));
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

    $display("BENCH reset phase: ENGINES %0d, RESET 0x%04h, clk %0.6f ns, sclk %0.4f ns, sclk edges %0.1f ns after clk edges",
             ENGINES, reset_value, clk_period_ns, sclk_period_ns, sclk_phase_ns - clk_phase_ns);
    settings_ready = 1'b1;
    run_trials();
  end

endmodule
