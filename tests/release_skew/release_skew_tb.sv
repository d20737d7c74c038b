// FIFO reset release with a late synchronizer stage

// State shared between the bench and the bound delay modules
package release_skew_state;
  realtime sclk_rise_time = -1.0;
  bit armed = 1'b0;
  int unsigned late_choice = 0;
  string entered [$];
  string held_late [$];
  string hold_errors [$];
  int sclk_first_stages = 0;
endpackage

// Late first stage of a reset synchronizer
// Only the first stage of a reset synchronizer on sclk acts, found by its
// path and its clock at run time, so that no instance of the RTL is named.
module release_delay (
  input wire clk,
  input wire clear_n
);
  import release_skew_state::*;

  localparam int CLASSIFY_EDGES = 8;

  string path;
  bit first_stage = 1'b0;
  bit other_clock = 1'b0;
  bit counted = 1'b0;
  int edges = 0;

  // Find a synchronizer's first stage from the cell's own path
  // The mutants check simulates a flat netlist in which the cell keeps its
  // RTL path as one escaped name with the same dots.
  initial begin : find_stage
    string stage;
    path = $sformatf("%m");
    stage = ".u_stage_first.";
    for (int i = 0; i + stage.len() <= path.len(); i++)
      if (path.substr(i, i + stage.len() - 1) == stage) begin
        first_stage = 1'b1;
        path = path.substr(0, i + stage.len() - 2);
      end
  end

  // Tell sclk from other clocks by the times of the edges
  always @(posedge clk) begin
    if ($realtime != sclk_rise_time) other_clock = 1'b1;
    edges++;
    if (first_stage && !other_clock && !counted && edges == CLASSIFY_EDGES) begin
      sclk_first_stages++;
      counted = 1'b1;
    end
  end

  // Register at the assertion of an armed reset
  always @(negedge clear_n) begin
    if (armed && first_stage && counted && !other_clock) begin
      bit known;
      known = 1'b0;
      foreach (entered[i]) if (entered[i] == path) known = 1'b1;
      if (!known) entered.push_back(path);
    end
  end

  // Hold the output at 0 through the second edge after the release
  // The rank among the stages that entered this reset picks the bit of the
  // choice. The force is lifted at the falling edge after that second
  // edge, so the next stage takes 1 at the third edge instead of the second.
  // The stage must then read 1, which shows that the force held its net.
  always @(posedge clear_n) begin
    int rank;
    bit known;
    known = 1'b0;
    rank = 0;
    foreach (entered[i]) begin
      if (entered[i] == path) known = 1'b1;
      else if (entered[i] < path) rank++;
    end
    if (armed && known && rank < 32 && late_choice[rank]) begin
      force sg13g2_dfrbpq_1.Q = 1'b0;
      @(posedge clk);
      @(posedge clk);
      @(negedge clk);
      release sg13g2_dfrbpq_1.Q;
      #(1.0);
      if (sg13g2_dfrbpq_1.Q === 1'b1) held_late.push_back(path);
      else hold_errors.push_back(path);
    end
  end

endmodule

module release_skew_tb;
  import release_skew_state::*;

  // Offsets of the reset from the entry write cycle, in sclk cycles
  localparam int OFFSET_FIRST = -10;
  localparam int OFFSET_LAST = 9;

  // Output timing of this design
  // The first output byte is launched 3 sclk edges after the edge that
  // captures the last receive byte. The entry is written at the edge that
  // launches byte 14, so offset 0 is the cycle that this edge ends.
  localparam int FIRST_BYTE_SCLK = 3;
  localparam int ENTRY_WRITE_BYTE = 14;

  // The request of a RESET write is asserted at the fifth clk edge after the
  // 24th rising edge of spi_sck. The pins do not show it, so the bench
  // places the write from this count.
  localparam int RESET_WRITE_EDGES = 5;

  // Frames, rounds and host timing in sclk cycles
  // Each round is one reset, at the entry write of its first frame, and
  // the frames that follow it. Frames of a round from CANCELLED_FROM on
  // must be cancelled, because the clear after the reset leaves the first
  // predictions at zero.
  localparam int FRAME_SPACING_SCLK = 2250;
  localparam int START_FRAMES = 5;
  localparam int ROUND_FRAMES = 5;
  localparam int CANCELLED_FROM = 4;
  localparam int LATE_ALLOWED = 1;
  localparam int FIRST_FRAME_SCLK = 100;
  localparam int STATUS_READ_SCLK = 600;
  localparam int RESET_SCLK = 12;
  localparam int RESET_POLLS = 20;
  localparam int RELEASE_WAIT_SCLK = 16;

  // Register map
  localparam logic [6:0] REG_STATUS = 7'h05;
  localparam logic [6:0] REG_RESET = 7'h07;
  localparam logic [15:0] STATUS_LATE = 16'h0001;
  localparam logic [15:0] STATUS_ALL = 16'h001F;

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

  // Attach the release delay to every flop cell of the reset synchronizers
  // The cell instance keeps its RTL path in the flat netlist of the
  // mutants check, where the reset_sync module itself is gone.
  bind sg13g2_dfrbpq_1 release_delay late_release (.clk(CLK), .clear_n(RESET_B));

  // Run settings
  int assert_edge;
  real clk_period_ns;
  real sclk_period_ns;
  real clk_phase_ns;
  real sclk_phase_ns;
  real watchdog_us;
  bit settings_ready = 1'b0;

  int unsigned prng_state = 32'h6C8E9CF5;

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

  // Frames of the run
  // Frame k's first byte is captured at sclk edge frames_start + k spacings.
  localparam int FRAMES_MAX = 1024;
  longint frames_start;
  int frames_total;
  logic [127:0] frame_values [FRAMES_MAX];
  bit frame_late [FRAMES_MAX];
  bit frame_uncancelled [FRAMES_MAX];
  bit frame_output [FRAMES_MAX];

  function automatic longint frame_capture(int frame);
    return frames_start + longint'(frame) * FRAME_SPACING_SCLK + 15;
  endfunction

  // Output frames, each compared with its receive frame
  // Every receive frame gives an output frame, because a reset by RESET
  // bit 0 alone leaves the output port running. An output equal to the
  // received values was not cancelled.
  bit monitor_on = 1'b0;
  int output_bytes = 0;
  longint output_launch;
  logic [127:0] output_values;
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
          if (outputs_seen >= frames_total) fail("output frame without a receive frame");
          if (output_launch != frame_capture(outputs_seen) + FIRST_BYTE_SCLK)
            fail($sformatf("output frame %0d launched at sclk edge %0d, expected %0d", outputs_seen, output_launch,
                           frame_capture(outputs_seen) + FIRST_BYTE_SCLK));
          frame_uncancelled[outputs_seen] = (output_values === frame_values[outputs_seen]);
          frame_output[outputs_seen] = 1'b1;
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

  // Send the frames of the run
  bit frames_go = 1'b0;

  initial begin : frame_driver
    wait (frames_go);
    for (int k = 0; k < frames_total; k++) send_frame(k);
  end

  // Send receive frame k with its reference frame in its first three cycles
  task automatic send_frame(int frame);
    logic [127:0] d;
    logic [23:0] x;
    for (int c = 0; c < 8; c++) d[127 - 16 * c -: 16] = 16'(prng_range(-12000, 12000));
    x = {12'(prng_range(-1500, 1500)), 12'(prng_range(-1500, 1500))};
    frame_values[frame] = d;
    wait_until_sclk(frame_capture(frame) - 16);
    for (int i = 0; i < 16; i++) begin
      rx_frame = (i == 0);
      rx_valid = 1'b1;
      rx_data = d[127 - 8 * i -: 8];
      ref_frame = (i == 0);
      ref_valid = (i < 3);
      ref_data = (i < 3) ? x[23 - 8 * i -: 8] : 8'h00;
      next_cycle();
    end
    if (sclk_rises - 1 != frame_capture(frame))
      fail($sformatf("frame %0d captured at sclk edge %0d, expected %0d", frame, sclk_rises - 1,
                     frame_capture(frame)));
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

  // Reset by RESET bit 0 at an offset from the entry write of a frame
  // The write is placed so that the request is asserted at clk edge
  // assert_edge of the sclk cycle at the offset, and the delay modules are
  // armed for this reset alone.
  task automatic reset_at(int frame, int offset);
    longint entry_write;
    longint assert_rise;
    realtime write_start;
    logic [15:0] value;
    bit reset_ended;

    entry_write = frame_capture(frame) + FIRST_BYTE_SCLK + ENTRY_WRITE_BYTE;
    assert_rise = 4 * (entry_write + offset - 1) + assert_edge;
    write_start = clk_rise_time(assert_rise - RESET_WRITE_EDGES + 1) - 1.0 - SPI_FIRST_RISE_NS - 23 * SPI_BIT_NS;
    if (write_start <= $realtime) fail($sformatf("offset %0d: no time left for the RESET write", offset));
    #(write_start - $realtime);
    entered.delete();
    held_late.delete();
    hold_errors.delete();
    armed = 1'b1;
    spi_write(REG_RESET, 16'h0001);
    reset_ended = 1'b0;
    for (int poll = 0; poll < RESET_POLLS && !reset_ended; poll++) begin
      spi_read(REG_RESET, value);
      reset_ended = (value == 16'h0000);
    end
    if (!reset_ended) fail($sformatf("offset %0d: RESET did not clear after %0d polls", offset, RESET_POLLS));
    armed = 1'b0;
  endtask

  // Count the stages that the choice holds late
  function automatic int chosen(int stages);
    int count;
    count = 0;
    for (int i = 0; i < stages && i < 32; i++) count += late_choice[i];
    return count;
  endfunction

  // Read the flags of frame k's entry and clear them
  task automatic read_flags(int frame);
    logic [15:0] status;
    wait_until_sclk(frame_capture(frame) + STATUS_READ_SCLK);
    spi_read(REG_STATUS, status);
    if ((status & ~STATUS_LATE) != 16'h0000)
      fail($sformatf("STATUS 0x%04h after frame %0d, only LATE expected", status, frame));
    frame_late[frame] = status[0];
    if (status != 16'h0000) spi_write(REG_STATUS, STATUS_ALL);
  endtask

  // Judge one round
  // At most one frame of a round may be late, and a late frame must leave
  // uncancelled. The frames from CANCELLED_FROM on must be cancelled, and
  // so must the first frame of the next round, whose prediction was taken
  // before the next reset starts.
  int rounds_failed = 0;
  string failed_offsets = "";

  task automatic judge_round(int first, int frames, string name, string reset_line);
    int late_count;
    string lates;
    string uncancelled;
    bit missed;
    late_count = 0;
    lates = "";
    uncancelled = "";
    missed = 1'b0;
    for (int j = 0; j <= frames; j++) begin
      wait (frame_output[first + j]);
      if (j < frames && frame_late[first + j]) begin
        late_count++;
        lates = {lates, $sformatf(" %0d", j)};
        if (!frame_uncancelled[first + j])
          fail($sformatf("%s: frame %0d of the round is late but its output differs from d", name, j));
      end
      if (frame_uncancelled[first + j]) uncancelled = {uncancelled, $sformatf(" %0d", j)};
      if (j >= CANCELLED_FROM && frame_uncancelled[first + j]) missed = 1'b1;
      if (j >= CANCELLED_FROM && j < frames && frame_late[first + j]) missed = 1'b1;
    end
    if (late_count > LATE_ALLOWED) missed = 1'b1;
    if (reset_line != "") $display("BENCH %s: %s", name, reset_line);
    $display("BENCH %s: late frames%s, outputs equal to d in frames%s (of 0 to %0d)", name,
             (lates == "") ? " none" : lates, (uncancelled == "") ? " none" : uncancelled, frames);
    if (missed) begin
      $display("BENCH FAIL: %s: %0d late frames, outputs equal to d from frame %0d on", name, late_count,
               CANCELLED_FROM);
      rounds_failed++;
      failed_offsets = {failed_offsets, " ", name};
    end
  endtask

  // Scenario
  // Round 0 follows the chip reset. Round r from 1 on resets at offset
  // OFFSET_FIRST + r - 1 from the entry write of its first frame. One more
  // frame follows the last round. A round is judged once the next round's
  // reset has been written, since its last frame in the judgement is the
  // next round's first.
  task automatic run_rounds();
    int rounds;
    string name_last;
    string line_last;
    int first_last;
    int frames_last;
    rounds = 1 + OFFSET_LAST - OFFSET_FIRST + 1;
    frames_total = START_FRAMES + (rounds - 1) * ROUND_FRAMES + 1;
    if (frames_total > FRAMES_MAX) fail("too many frames");

    chip_reset();
    monitor_on = 1'b1;
    wait_sclk(8);
    frames_start = sclk_rises - 1 + FIRST_FRAME_SCLK;

    frames_go = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      string name;
      string line;
      int offset;
      int first;
      int frames;
      first = (round == 0) ? 0 : START_FRAMES + (round - 1) * ROUND_FRAMES;
      frames = (round == 0) ? START_FRAMES : ROUND_FRAMES;
      offset = OFFSET_FIRST + round - 1;
      line = "";
      if (round == 0) begin
        name = "start";
      end else begin
        name = $sformatf("offset %0d", offset);
        reset_at(first, offset);
        wait_sclk(RELEASE_WAIT_SCLK);
        if (entered.size() == 0)
          fail($sformatf("%s: no reset synchronizer on sclk entered the reset", name));
        if (hold_errors.size() != 0)
          fail($sformatf("%s: first stage %s did not read 1 after its late release", name, hold_errors[0]));
        if (held_late.size() != chosen(entered.size()))
          fail($sformatf("%s: %0d first stages held late, %0d chosen", name, held_late.size(),
                         chosen(entered.size())));
        line = $sformatf("%0d of %0d synchronizers on sclk in reset, %0d with a late first stage", entered.size(),
                         sclk_first_stages, held_late.size());
        foreach (held_late[i]) line = {line, (i == 0) ? ": " : ", ", held_late[i]};
        judge_round(first_last, frames_last, name_last, line_last);
      end
      for (int j = 0; j < frames; j++) read_flags(first + j);
      name_last = name;
      line_last = line;
      first_last = first;
      frames_last = frames;
    end
    judge_round(first_last, frames_last, name_last, line_last);

    if (rounds_failed != 0) begin
      $display("BENCH %0d resets, %0d frames, %0.0f us of chip time", rounds - 1, frames_total, $realtime / 1000.0);
      $display("BENCH FAIL: %0d of %0d resets stopped cancellation, at%s", rounds_failed, rounds - 1,
               failed_offsets);
    end else begin
      $display("BENCH %0d resets, %0d frames, %0.0f us of chip time", rounds - 1, frames_total, $realtime / 1000.0);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin : main
    int edge_value;
    int choice_value;
    real period_value;
    real watchdog_value;

    if ($value$plusargs("late=%d", choice_value)) late_choice = choice_value;
    else late_choice = 1;
    if ($value$plusargs("assert_edge=%d", edge_value)) assert_edge = edge_value;
    else assert_edge = 2;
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

    $display("BENCH release skew: clk %0.6f ns, sclk %0.4f ns, reset at clk edge %0d of 4, late choice %0d",
             clk_period_ns, sclk_period_ns, assert_edge, late_choice);
    settings_ready = 1'b1;
    run_rounds();
  end

endmodule
