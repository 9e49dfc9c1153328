// Clock root mux wrapper, sel = 1 selects clk1
module ins_clkmux (
  input clk0,
  input clk1,
  input sel,
  output clk
);

  wire sel_n;

  INVx2_ASAP7_75t_R u_inv (
    .A(sel),
    .Y(sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk0),
    .A2(sel_n),
    .B1(clk1),
    .B2(sel),
    .Y(clk)
  );

endmodule
