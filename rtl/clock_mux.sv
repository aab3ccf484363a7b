// Static clock select at a tree root: select high takes alternate_clk
module clock_mux (
  input  logic functional_clk,
  input  logic alternate_clk,
  input  logic select,
  output logic clk
);

  logic select_n;

  INVx2_ASAP7_75t_L select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L mux (
    .A1 (alternate_clk),
    .A2 (select),
    .B1 (functional_clk),
    .B2 (select_n),
    .Y  (clk)
  );

endmodule
