module credit_sync
  import dongting_pkg::*;
(
  // tx side
  input  logic           tx_clk,
  input  logic           tx_side_rst,
  input  logic [7:0]     crd_ph,
  input  logic [11:0]    crd_pd,
  input  logic [7:0]     crd_nph,
  input  logic [11:0]    crd_npd,
  input  logic [7:0]     crd_cplh,
  input  logic [11:0]    crd_cpld,
  input  credit_counts_t delivered,

  // core side
  input  logic           core_clk,
  input  logic           core_side_rst,
  output logic           credit_word_valid,
  output credit_counts_t credit_limits,
  output credit_counts_t credit_delivered
);

endmodule
