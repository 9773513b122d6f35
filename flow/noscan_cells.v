module \$_DFF_P_ (input D, input C, output Q);
  wire qn;
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(qn));
  \$_NOT_ inverter (.A(qn), .Y(Q));
endmodule

module \$_DFF_N_ (input D, input C, output Q);
  wire qn;
  DFFLQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(qn));
  \$_NOT_ inverter (.A(qn), .Y(Q));
endmodule

module \$_DFF_PN0_ (input D, input C, input R, output Q);
  wire qn;
  DFFASRHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESETN(R), .SETN(1'b1), .QN(qn));
  \$_NOT_ inverter (.A(qn), .Y(Q));
endmodule

module \$_DFF_PN1_ (input D, input C, input R, output Q);
  wire qn;
  DFFASRHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESETN(1'b1), .SETN(R), .QN(qn));
  \$_NOT_ inverter (.A(qn), .Y(Q));
endmodule

// The kit has no falling-edge flop with a reset, so these take the rising-edge one on an inverted clock.
module \$_DFF_NN0_ (input D, input C, input R, output Q);
  wire qn;
  wire clock_n;
  \$_NOT_ clock_inverter (.A(C), .Y(clock_n));
  DFFASRHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(clock_n), .D(D), .RESETN(R), .SETN(1'b1), .QN(qn));
  \$_NOT_ inverter (.A(qn), .Y(Q));
endmodule

module \$_DFF_NN1_ (input D, input C, input R, output Q);
  wire qn;
  wire clock_n;
  \$_NOT_ clock_inverter (.A(C), .Y(clock_n));
  DFFASRHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(clock_n), .D(D), .RESETN(1'b1), .SETN(R), .QN(qn));
  \$_NOT_ inverter (.A(qn), .Y(Q));
endmodule
