// Functional models of the kit cells that the RTL instantiates, for the
// bench's bad-input builds (scripts/bench_bad_input.sh). Written from the
// cells' functions; supply pads have no function.
`timescale 1ns/1ps

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut16mA (output wire pad, input wire c2p, input wire c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_inv_2 (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_dllrq_1 (output reg Q, input wire D, input wire GATE_N, input wire RESET_B);
  always @*
    if (!RESET_B)
      Q = 1'b0;
    else if (!GATE_N)
      Q = D;
endmodule
