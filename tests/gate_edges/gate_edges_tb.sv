// Engine clock gate edge counts

// Edge counter of an engine gate cell
package gate_edge_counts;
  longint unsigned engine_edges[4];
  int unsigned engine_gates;
  string engine_paths[4];
endpackage

module gate_edge_counter (
  input wire gated_clk
);

  int engine = -1;

  // Find the engine gate from the cell's own path
  // The mutants check simulates a flat netlist in which the cell keeps its
  // RTL path as one escaped name, and %m prints that name with the same
  // dots, so this match works on the RTL and on that netlist alike.
  initial begin : find_engine
    string path;
    string gate;
    path = $sformatf("%m");
    for (int e = 0; e < 4; e++) begin
      gate = $sformatf(".dut.u_core.g_engine[%0d].engine.engine_gate.u_cell.", e);
      for (int i = 0; i + gate.len() <= path.len(); i++)
        if (path.substr(i, i + gate.len() - 1) == gate) begin
          engine = e;
          gate_edge_counts::engine_paths[e] = path.substr(0, i + gate.len() - 2);
        end
    end
    if (engine >= 0) gate_edge_counts::engine_gates++;
  end

  // Count the gated clock's rising edges
  always @(posedge gated_clk)
    if (engine >= 0) gate_edge_counts::engine_edges[engine]++;

endmodule

module gate_edges_tb;
  import gate_edge_counts::*;

  localparam int ENGINES = 2;

  // Edge counts of the engine clock
  localparam int CLEAR_EDGES = 1027;
  localparam int RESET_BIT_CLEAR_EDGES = 1025;
  localparam int SET_EDGES_ODD = 8333;
  localparam int SET_EDGES_EVEN = 8332;
  localparam int SET_EDGES_RUN_ON = 8333;
  localparam int STOPPED_LEAST = 3;
  localparam int TEST_MODE_EDGES = 64;

  // Host timing in clk edges and sclk cycles
  localparam int SET_WAIT_EDGES = 8700;
  localparam int FRAME_SPACING_SCLK = 2250;
  localparam int QUEUED_SPACING_SCLK = 120;
  localparam int RESET_SCLK = 12;
  localparam int EDGES_MAX = 1 << 19;

  // Register map
  localparam logic [6:0] REG_RESET = 7'h07;
  localparam logic [6:0] REG_PASS_COUNT = 7'h08;

  // Window kinds
  typedef enum {
    CLEAR,
    CLEAR_RUN_ON,
    SETS,
    RESET_BIT,
    RESET_BIT_ABANDON,
    IDLE
  } window_t;

  typedef struct {
    longint first;
    longint last;
  } run_t;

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

  // Attach a counter to every clock gate cell
  // Only the cells of the engine gates count. The cell instance is the one
  // name of the engine clock that the flat netlist of the mutants check
  // keeps, so the counter sits there rather than on the engine_clk net.
  bind sg13g2_slgcp_1 gate_edge_counter edge_counter (.gated_clk(GCLK));

  // Run settings
  int unsigned seed;
  real clk_period_ns;
  real sclk_period_ns;
  real clk_phase_ns;
  real sclk_phase_ns;
  real watchdog_us;
  int release_offset;
  bit settings_ready = 1'b0;

  int unsigned prng_state;

  function automatic int unsigned prng_next();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic int prng_range(int low, int high);
    return low + int'(prng_next() % (high - low + 1));
  endfunction

  // Stop the calling process after the verdict, so that no later check of
  // the same time step prints a second one
  task automatic fail(string message);
    $display("BENCH FAIL: %s (at %0t, clk edge %0d)", message, $realtime, clk_edge);
    $finish;
    #(1.0);
  endtask

  // Clocks at absolute edge times, held low by clocks_held
  longint clk_edge = 0;
  longint sclk_edge = 0;
  bit clocks_held = 1'b0;

  initial begin : clk_generator
    longint half;
    clk = 1'b0;
    wait (settings_ready);
    half = 0;
    forever begin
      realtime next;
      next = clk_phase_ns + half * clk_period_ns / 2.0;
      if (next > $realtime) #(next - $realtime);
      if (!half[0] && !clocks_held) clk_edge++;
      clk = ~half[0] & ~clocks_held;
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
      if (!half[0] && !clocks_held) sclk_edge++;
      sclk = ~half[0] & ~clocks_held;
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

  // Gated edge trace
  // Each engine's count is read at the falling edge of clk, so the trace
  // holds one bit for every rising edge of clk.
  bit gated [ENGINES][];
  longint unsigned seen [ENGINES];

  always @(negedge clk) begin : edge_trace
    if (clk_edge >= EDGES_MAX) fail($sformatf("the run outgrew the trace of %0d edges", EDGES_MAX));
    else begin
      for (int e = 0; e < ENGINES; e++) begin
        longint unsigned step;
        step = engine_edges[e] - seen[e];
        seen[e] = engine_edges[e];
        if (step > 1) fail($sformatf("engine %0d clock rose %0d times in one clk cycle", e, step));
        gated[e][clk_edge] = (step == 1);
      end
      for (int e = 1; e < ENGINES; e++)
        if (gated[e][clk_edge] != gated[0][clk_edge])
          fail($sformatf("engine %0d clock %s edge %0d, engine 0 clock %s it", e,
                         gated[e][clk_edge] ? "passes" : "stops", clk_edge, gated[0][clk_edge] ? "passes" : "stops"));
    end
  end

  function automatic int count_edges(int engine, longint first, longint last);
    int count;
    count = 0;
    for (longint k = first; k <= last; k++) count += int'(gated[engine][k]);
    return count;
  endfunction

  function automatic void find_runs(longint first, longint last, ref run_t runs[$]);
    runs.delete();
    for (longint k = first; k <= last; k++) begin
      if (gated[0][k] && (k == first || !gated[0][k-1])) runs.push_back('{first: k, last: k});
      if (gated[0][k]) runs[runs.size() - 1].last = k;
    end
  endfunction

  // Port drive, 3 ns after the rising edge of sclk
  task automatic next_cycle();
    @(posedge sclk);
    #(3.0);
  endtask

  task automatic drive_idle();
    rx_frame = 1'b0;
    rx_valid = 1'b0;
    rx_data = 8'h00;
    ref_frame = 1'b0;
    ref_valid = 1'b0;
    ref_data = 8'h00;
  endtask

  // Count output frames against complete receive frames
  int frames_sent = 0;
  int outputs_seen = 0;

  always @(negedge sclk)
    if (rst_n && out_valid === 1'b1 && out_frame === 1'b1) outputs_seen++;

  // Send a reference frame and a receive frame
  // The capture edge returned is the last clk edge before the sclk edge that
  // takes the last receive byte.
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
    capture = clk_edge;
    drive_idle();
    frames_sent++;
  endtask

  task automatic wait_sclk(int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic wait_until_edge(longint target);
    while (clk_edge < target) @(posedge clk);
  endtask

  // Wait until the trace holds the last rising edge of clk
  task automatic settle();
    @(negedge clk);
    #(clk_period_ns / 4.0);
  endtask

  // SPI host, mode 0 at 10 MHz
  // mark is the clk edge at the 24th rising edge of spi_sck, or the last
  // one before the 16th falling edge for a read.
  task automatic spi_transfer(input int bits, input logic [31:0] word, output logic [31:0] miso_word,
                              output longint mark);
    miso_word = '0;
    mark = 0;
    spi_cs_n = 1'b0;
    spi_mosi = word[bits-1];
    #(60.0);
    for (int i = 0; i < bits; i++) begin
      if (i > 0) #(50.0);
      miso_word = {miso_word[30:0], spi_miso};
      spi_sck = 1'b1;
      if (i == 23) mark = clk_edge;
      #(50.0);
      spi_sck = 1'b0;
      if (i == 15 && bits == 32) mark = clk_edge;
      spi_mosi = (i + 1 < bits) ? word[bits-2-i] : 1'b0;
    end
    #(60.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(110.0);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data, output longint mark);
    logic [31:0] miso_word;
    spi_transfer(24, {8'h00, 1'b0, address, data}, miso_word, mark);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data, output longint mark);
    logic [31:0] miso_word;
    spi_transfer(32, {1'b1, address, 24'h0}, miso_word, mark);
    data = miso_word[15:0];
  endtask

  // Windows
  // Every clk edge from the first release of rst_n belongs to exactly one
  // window, apart from the edges while rst_n is low.
  longint window_start = 0;
  longint clear_end = 0;
  longint reset_write_mark = 0;
  longint reset_read_mark = 0;
  int sets_odd = 0;
  int sets_even = 0;
  int windows_checked = 0;

  function automatic int set_edges(longint first);
    return ((first - clear_end) % 2 == 1) ? SET_EDGES_ODD : SET_EDGES_EVEN;
  endfunction

  task automatic expect_edges(string name, int count, int expected);
    if (count != expected) fail($sformatf("window '%s': %0d edges, expected %0d", name, count, expected));
  endtask

  task automatic expect_runs(string name, int runs, int expected, int count);
    if (runs != expected)
      fail($sformatf("window '%s': %0d runs of edges, expected %0d (%0d edges in all)", name, runs, expected,
                     count));
  endtask

  task automatic check_window(string name, window_t kind, int sets);
    longint last;
    int count;
    run_t runs[$];
    settle();
    last = clk_edge;
    find_runs(window_start, last, runs);
    count = count_edges(0, window_start, last);
    if (gated[0][last]) fail($sformatf("window '%s' ends at edge %0d with the engine clock running (%0d edges)",
                                       name, last, count));

    case (kind)
      CLEAR: begin
        $display("BENCH window '%s': edges %0d to %0d, %0d edges in %0d runs, expected %0d in one from edge %0d",
                 name, window_start, last, count, runs.size(), CLEAR_EDGES, window_start);
        expect_runs(name, runs.size(), 1, count);
        if (runs[0].first != window_start)
          fail($sformatf("window '%s': first edge %0d, expected %0d", name, runs[0].first, window_start));
        expect_edges(name, count, CLEAR_EDGES);
        clear_end = runs[0].last;
      end

      CLEAR_RUN_ON: begin
        int clear_count;
        clear_end = window_start + CLEAR_EDGES - 1;
        clear_count = count_edges(0, window_start, clear_end);
        $display("BENCH window '%s': clear edges %0d to %0d, %0d edges, expected %0d", name, window_start,
                 clear_end, clear_count, CLEAR_EDGES);
        $display("BENCH window '%s': pass set run on, edges %0d to %0d, %0d edges in %0d runs, expected %0d in one",
                 name, clear_end + 1, last, count - clear_count, runs.size(), SET_EDGES_RUN_ON);
        expect_edges({name, ", clear"}, clear_count, CLEAR_EDGES);
        expect_runs(name, runs.size(), 1, count);
        expect_edges({name, ", pass set run on"}, count - clear_count, SET_EDGES_RUN_ON);
      end

      SETS: begin
        $display("BENCH window '%s': edges %0d to %0d, %0d edges in %0d runs, %0d pass sets expected", name,
                 window_start, last, count, runs.size(), sets);
        expect_runs(name, runs.size(), sets, count);
        foreach (runs[i]) begin
          int length;
          int expected;
          longint stopped;
          string set_name;
          length = int'(runs[i].last - runs[i].first + 1);
          expected = set_edges(runs[i].first);
          stopped = (i > 0) ? runs[i].first - runs[i-1].last - 1 : runs[i].first - window_start;
          set_name = (sets > 1) ? $sformatf("%s, set %0d", name, i + 1) : name;
          $display("BENCH window '%s': edges %0d to %0d, %0d edges after the clear's last edge, %0d stopped before, %0d edges, expected %0d",
                   set_name, runs[i].first, runs[i].last, runs[i].first - clear_end, stopped, length, expected);
          if (i > 0 && stopped < STOPPED_LEAST)
            fail($sformatf("window '%s': %0d stopped edges before it, at least %0d expected", set_name, stopped,
                           STOPPED_LEAST));
          expect_edges(set_name, length, expected);
          if (expected == SET_EDGES_ODD) sets_odd++;
          else sets_even++;
        end
      end

      // The clear after a RESET bit runs 1,025 edges from a release that the
      // pins do not show, so only its bounds are checked
      RESET_BIT, RESET_BIT_ABANDON: begin
        $display("BENCH window '%s': edges %0d to %0d, %0d edges in %0d runs, RESET written at edge %0d and read 0 by edge %0d",
                 name, window_start, last, count, runs.size(), reset_write_mark, reset_read_mark);
        expect_runs(name, runs.size(), 1, count);
        if (kind == RESET_BIT_ABANDON && runs[0].first > reset_write_mark)
          fail($sformatf("window '%s': the engine clock started at edge %0d, after the RESET write", name,
                         runs[0].first));
        if (kind == RESET_BIT && runs[0].first <= reset_write_mark)
          fail($sformatf("window '%s': the engine clock ran from edge %0d, before the RESET write", name,
                         runs[0].first));
        if (runs[0].last < reset_write_mark + RESET_BIT_CLEAR_EDGES)
          fail($sformatf("window '%s': last edge %0d, expected at least %0d after the RESET write", name,
                         runs[0].last, RESET_BIT_CLEAR_EDGES));
        if (runs[0].last > reset_read_mark + RESET_BIT_CLEAR_EDGES)
          fail($sformatf("window '%s': last edge %0d, expected at most %0d after RESET read 0", name, runs[0].last,
                         RESET_BIT_CLEAR_EDGES));
        clear_end = runs[0].last;
      end

      IDLE: begin
        $display("BENCH window '%s': edges %0d to %0d, %0d edges, expected 0", name, window_start, last, count);
        expect_edges(name, count, 0);
      end

      default: fail($sformatf("window '%s' has no kind", name));
    endcase
    windows_checked++;
    window_start = last + 1;
  endtask

  // Chip reset, released release_offset clk edges after a rising edge of sclk
  // The edges while rst_n is low belong to no window, but the enable is set
  // at once, so every one from the second passes. Nothing before the first
  // reset is judged, because the chip starts in a random state.
  task automatic chip_reset(string name, bit first);
    longint asserted;
    longint released;
    int passed;
    if (first) settle();
    else check_window({"before ", name}, IDLE, 0);
    drive_idle();
    rst_n = 1'b0;
    asserted = clk_edge;
    wait_sclk(RESET_SCLK);
    repeat (release_offset) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = clk_edge;
    window_start = clk_edge + 1;
    next_cycle();
    passed = count_edges(0, asserted + 2, released);
    if (passed != released - asserted - 1)
      fail($sformatf("%s: %0d of the %0d edges from the second after rst_n falls passed", name, passed,
                     released - asserted - 1));
    $display("BENCH %s: rst_n low after edge %0d, first edge after it rises is %0d", name, asserted, window_start);
  endtask

  // RESET bit 0, polled until it reads 0
  task automatic reset_bit();
    logic [15:0] value;
    longint mark;
    spi_write(REG_RESET, 16'h0001, reset_write_mark);
    for (int poll = 0; poll < 20; poll++) begin
      spi_read(REG_RESET, value, mark);
      if (value == 16'h0000) begin
        reset_read_mark = mark;
        $display("BENCH RESET bit 0 written at edge %0d, read 0 by edge %0d", reset_write_mark, reset_read_mark);
        return;
      end
    end
    fail("RESET did not clear after 20 polls");
  endtask

  // Scenario
  task automatic run_edges();
    longint capture;
    longint first_capture;
    logic [15:0] passes;
    longint mark;

    drive_idle();
    next_cycle();
    #1;
    if (engine_gates != ENGINES)
      fail($sformatf("%0d engine clock gates found, %0d expected", engine_gates, ENGINES));
    for (int e = 0; e < ENGINES; e++) $display("BENCH engine %0d clock gate %s", e, engine_paths[e]);

    // Clear with no entry waiting, then single and queued pass sets
    chip_reset("chip reset 1", 1'b1);
    wait_until_edge(window_start + CLEAR_EDGES + 200);
    send_frame(capture);
    check_window("clear after chip reset 1", CLEAR, 0);
    for (int i = 1; i <= 2; i++) begin
      wait_sclk(FRAME_SPACING_SCLK);
      send_frame(capture);
      check_window($sformatf("pass set %0d after chip reset 1", i), SETS, 1);
    end
    first_capture = capture;
    wait_sclk(QUEUED_SPACING_SCLK);
    send_frame(capture);
    wait_sclk(QUEUED_SPACING_SCLK);
    send_frame(capture);
    wait_until_edge(first_capture + 3 * SET_WAIT_EDGES);
    check_window("pass sets 3 to 5 after chip reset 1, back to back", SETS, 3);
    spi_read(REG_PASS_COUNT, passes, mark);
    if (passes != 16'd5) fail($sformatf("PASS_COUNT %0d after chip reset 1, 5 expected", passes));

    // Clear with an entry waiting, released one edge later against sclk
    release_offset++;
    chip_reset("chip reset 2", 1'b0);
    wait_sclk(8);
    send_frame(capture);
    wait_until_edge(window_start + CLEAR_EDGES + SET_WAIT_EDGES);
    check_window("clear after chip reset 2, entry waiting", CLEAR_RUN_ON, 0);
    for (int i = 2; i <= 3; i++) begin
      send_frame(capture);
      wait_until_edge(capture + SET_WAIT_EDGES);
      check_window($sformatf("pass set %0d after chip reset 2", i), SETS, 1);
    end

    // RESET bit 0 while idle, then while a pass set runs
    reset_bit();
    wait_until_edge(reset_read_mark + RESET_BIT_CLEAR_EDGES + 200);
    check_window("clear after RESET bit 0 while idle", RESET_BIT, 0);
    send_frame(capture);
    wait_until_edge(capture + SET_WAIT_EDGES);
    check_window("pass set 1 after RESET bit 0", SETS, 1);
    send_frame(capture);
    wait_until_edge(capture + 2000);
    reset_bit();
    wait_until_edge(reset_read_mark + RESET_BIT_CLEAR_EDGES + 200);
    check_window("pass set abandoned by RESET bit 0, and the clear", RESET_BIT_ABANDON, 0);
    for (int i = 1; i <= 2; i++) begin
      send_frame(capture);
      wait_until_edge(capture + SET_WAIT_EDGES);
      check_window($sformatf("pass set %0d after RESET bit 0 in a pass set", i), SETS, 1);
    end

    // Idle after the last pass set
    wait_until_edge(clk_edge + 3000);
    check_window("idle after the last pass set", IDLE, 0);
    spi_read(REG_PASS_COUNT, passes, mark);
    if (passes != 16'd2) fail($sformatf("PASS_COUNT %0d after the last RESET bit 0, 2 expected", passes));
    if (outputs_seen != frames_sent)
      fail($sformatf("%0d output frames for %0d receive frames", outputs_seen, frames_sent));
    if (sets_odd == 0 || sets_even == 0)
      fail($sformatf("pass sets with an odd distance %0d, with an even one %0d: both are needed", sets_odd,
                     sets_even));

    // Test mode opens the gate, entered and left with the clocks stopped
    clocks_held = 1'b1;
    #(2.0 * sclk_period_ns);
    test_mode = 1'b1;
    #(50.0);
    window_start = clk_edge + 1;
    clocks_held = 1'b0;
    wait_until_edge(window_start + TEST_MODE_EDGES - 1);
    settle();
    for (int e = 0; e < ENGINES; e++)
      expect_edges($sformatf("test mode, engine %0d", e),
                   count_edges(e, window_start, window_start + TEST_MODE_EDGES - 1), TEST_MODE_EDGES);
    $display("BENCH window 'test mode': edges %0d to %0d, %0d edges, expected %0d", window_start,
             window_start + TEST_MODE_EDGES - 1, count_edges(0, window_start, window_start + TEST_MODE_EDGES - 1),
             TEST_MODE_EDGES);
    clocks_held = 1'b1;
    #(2.0 * sclk_period_ns);
    rst_n = 1'b0;
    #(50.0);
    test_mode = 1'b0;

    for (int e = ENGINES; e < 4; e++)
      if (engine_edges[e] != 0) fail($sformatf("engine %0d clock counted %0d edges", e, engine_edges[e]));
    $display("BENCH %0d windows, %0d pass sets with an odd distance and %0d with an even one, %0d frames",
             windows_checked, sets_odd, sets_even, frames_sent);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    int seed_value;
    real period_value;
    real watchdog_value;

    if ($value$plusargs("seed=%d", seed_value)) seed = seed_value;
    else seed = 1;
    if ($value$plusargs("period_ns=%f", period_value)) clk_period_ns = period_value;
    else clk_period_ns = 9.765625;
    if ($value$plusargs("watchdog_us=%f", watchdog_value)) watchdog_us = watchdog_value;
    else watchdog_us = 3000.0;
    sclk_period_ns = 4.0 * clk_period_ns;

    // Set the clock phases and the first release offset from the seed
    // Consecutive seeds give the first chip reset's pass sets opposite parities.
    prng_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (prng_state == 0) prng_state = 1;
    void'(prng_next());
    clk_phase_ns = 0.5 + real'(prng_range(0, 999)) / 1000.0;
    sclk_phase_ns = clk_phase_ns + 1.3 + real'(prng_range(0, 290)) / 100.0;
    release_offset = int'(seed % 4);

    for (int e = 0; e < ENGINES; e++) begin
      gated[e] = new[EDGES_MAX];
      seen[e] = engine_edges[e];
    end
    rst_n = 1'b1;
    drive_idle();
    spi_sck = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;

    $display("BENCH gate edges seed %0d: clk %0.6f ns, sclk %0.4f ns, sclk phase %0.3f ns after clk, release offset %0d",
             seed, clk_period_ns, sclk_period_ns, sclk_phase_ns - clk_phase_ns, release_offset);
    settings_ready = 1'b1;
    run_edges();
  end

endmodule
