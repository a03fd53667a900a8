module \$_DFF_P_ (input D, input C, output Q);
  wire qn;
  SDFHx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SE(1'b0), .SI(1'b0), .QN(qn));
  assign Q = ~qn;
endmodule
