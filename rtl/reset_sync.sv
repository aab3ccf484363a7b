// Reset synchronizer for one clock domain. The reset asserts asynchronously in
// the two synchronizer cells and is released on the clock. Two plain registers
// follow, so functional logic sees assertion and release on clock edges only.
// rst_early leads rst by one cycle, for outputs that must drop as rst asserts.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,
  output logic rst
);

  logic tie_high;
  logic first_n;
  logic sync_rst_n;
  logic sync_rst_unused;

  TIEHIx1_ASAP7_75t_L tie (
    .H (tie_high)
  );

  // First stage clears to 0 and holds QN high during reset
  DFFASRHQNx1_ASAP7_75t_L first_stage (
    .CLK    (clk),
    .D      (tie_high),
    .RESETN (rst_n),
    .SETN   (tie_high),
    .QN     (first_n)
  );

  // Second stage sets to 1, so its QN is the active-low synchronized reset
  DFFASRHQNx1_ASAP7_75t_L second_stage (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (tie_high),
    .SETN   (rst_n),
    .QN     (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    rst_early <= !sync_rst_n;
    rst <= rst_early;
  end

endmodule
