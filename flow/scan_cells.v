module \$_DFF_P_ (input D, input C, output Q);
  wire qn;
  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SE(1'b0), .SI(1'b0), .QN(qn));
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
