// An RTL register as the kit's flop, whose QN output is the inverted stored value.
module \$_DFF_P_ (
  input  C,
  input  D,
  output Q
);

  wire QN;
  wire \_TECHMAP_REPLACE_.Q ;

  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK (C),
    .D   (D),
    .QN  (QN)
  );

  assign \_TECHMAP_REPLACE_.Q = ~QN;
  assign Q = \_TECHMAP_REPLACE_.Q ;

endmodule
