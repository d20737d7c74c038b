// Reset schedule probe

module reset_phase_probe;

  localparam int EDGES_WATCHED = 12;
  localparam int SIGNALS = 3;

  // Requests of the register file and the SCLK-side resets
  // The FIFO sides are named at the FIFOs' ports, which carry the output of
  // each FIFO's own synchronizer before the repair and of the shared one
  // after it.
  wire fifo_request = reset_phase_tb.dut.u_core.u_spi_regs.reset_fifo_request;
  wire sclk_request = reset_phase_tb.dut.u_core.u_spi_regs.reset_sclk_request;
  wire clk_request = reset_phase_tb.dut.u_core.u_spi_regs.reset_clk_request;
  wire [SIGNALS-1:0] resets_n = {reset_phase_tb.dut.u_core.u_prediction_fifo.read_rst_n,
                                 reset_phase_tb.dut.u_core.u_frame_fifo.write_rst_n,
                                 reset_phase_tb.dut.u_core.sclk_proc_rst_n};
  string names [SIGNALS] = '{"u_core.sclk_proc_rst_n", "u_core.u_frame_fifo.write_rst_n",
                             "u_core.u_prediction_fifo.read_rst_n"};

  // Follow each request over the sclk edges after it
  // Edge 1 is the first rising edge of sclk after the request's clk edge.
  // Each signal is read 10 ps after the request and 10 ps before and after
  // each edge. A signal low before edge n holds the flops that it clears at
  // that edge.
  initial begin : schedule
    longint request_edge;
    longint first_sclk;
    logic [15:0] value;
    logic [SIGNALS-1:0] before_edge;
    logic [SIGNALS-1:0] after_edge;
    string falls [SIGNALS];
    int rises [SIGNALS];
    int held_first [SIGNALS];
    int held_count [SIGNALS];
    forever begin
      @(posedge fifo_request);
      request_edge = reset_phase_tb.clk_rises - 1;
      first_sclk = reset_phase_tb.sclk_rises;
      #(0.01);
      value = {14'd0, sclk_request, clk_request};
      if (request_edge != reset_phase_tb.planned_request_edge)
        $display("BENCH FAIL: %s: request raised at clk edge %0d, planned at %0d", reset_phase_tb.trial_name,
                 request_edge, reset_phase_tb.planned_request_edge);
      after_edge = resets_n;
      for (int s = 0; s < SIGNALS; s++) begin
        falls[s] = after_edge[s] ? "" : "at the request's clk edge";
        rises[s] = -1;
        held_first[s] = -1;
        held_count[s] = 0;
      end
      for (int n = 1; n <= EDGES_WATCHED; n++) begin
        #(reset_phase_tb.sclk_rise_at(first_sclk + n - 1) - 0.01 - $realtime);
        before_edge = resets_n;
        for (int s = 0; s < SIGNALS; s++) begin
          if (after_edge[s] && !before_edge[s] && falls[s] == "") falls[s] = $sformatf("between edges %0d and %0d", n - 1, n);
          if (!before_edge[s]) begin
            if (held_first[s] < 0) held_first[s] = n;
            held_count[s]++;
          end
        end
        #(0.02);
        after_edge = resets_n;
        for (int s = 0; s < SIGNALS; s++) begin
          if (before_edge[s] && !after_edge[s] && falls[s] == "") falls[s] = $sformatf("at edge %0d", n);
          if (!before_edge[s] && after_edge[s] && rises[s] < 0) rises[s] = n;
        end
      end

      // Print the schedule of each signal
      for (int s = 0; s < SIGNALS; s++) begin
        if (falls[s] == "")
          $display("BENCH schedule RESET 0x%04h %s: not reset", value, names[s]);
        else if (rises[s] < 0 || after_edge[s] == 1'b0)
          $display("BENCH schedule RESET 0x%04h %s: falls %s, still low %0d sclk edges after the request", value,
                   names[s], falls[s], EDGES_WATCHED);
        else
          $display("BENCH schedule RESET 0x%04h %s: falls %s, low at edges %0d to %0d (%0d edges), rises at edge %0d",
                   value, names[s], falls[s], held_first[s], held_first[s] + held_count[s] - 1, held_count[s],
                   rises[s]);
      end
    end
  end

endmodule

bind reset_phase_tb reset_phase_probe probe ();
