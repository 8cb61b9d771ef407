module cell_kinds_unknown(data_in, data_out);
  input data_in;
  output data_out;
  wire q;
  DFFHQNx1_ASAP7_75t_R \data_reg[0]$_DFF_P_  (
    .CLK(1'b0),
    .D(data_in),
    .QN(q)
  );
  INVx1_ASAP7_75t_R _17_ (
    .A(q),
    .Y(data_out)
  );
endmodule
