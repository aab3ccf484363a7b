// Two-stage synchronizer for one level signal
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Each stage inverts, so the pair passes the level through unchanged
  logic first_n;

  DFFHQNx1_ASAP7_75t_L first_stage (
    .CLK (clk),
    .D   (d),
    .QN  (first_n)
  );

  DFFHQNx1_ASAP7_75t_L second_stage (
    .CLK (clk),
    .D   (first_n),
    .QN  (q)
  );

endmodule
