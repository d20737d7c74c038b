// Functional models of the kit cells that the RTL instantiates, for the
// long-history run under Verilator only. Each follows the function of its
// cell in the kit's Liberty; pads pass their signal straight through and
// supply pads are empty. The sign-off bench uses the sign-off command's own
// models and never reads this file.
//
// Each flop also samples its inputs once at time 0, as a flop settles at
// power-up. Without that, a reset net that is low from time 0 never shows
// the simulator a falling edge, and the flops behind it keep their initial
// values instead of their reset values.

bit cells_settle = 1'b0;

module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_dfrbp_1 (output wire Q, output wire Q_N, input wire CLK, input wire D, input wire RESET_B);
  logic state;
  always @(posedge CLK or negedge RESET_B or posedge cells_settle)
    if (!RESET_B) state <= 1'b0;
    else state <= D;
  initial cells_settle = 1'b1;
  assign Q = state;
  assign Q_N = ~state;
endmodule

module sg13g2_dfrbpq_1 (output wire Q, input wire CLK, input wire D, input wire RESET_B);
  logic state;
  always @(posedge CLK or negedge RESET_B or posedge cells_settle)
    if (!RESET_B) state <= 1'b0;
    else state <= D;
  initial cells_settle = 1'b1;
  assign Q = state;
endmodule

module sg13g2_inv_1 (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

// Clock gate: GATE or SCE is latched while CLK is low
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
