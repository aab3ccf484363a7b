module lane_launch
  import dongting_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           core_rst_in_tx,
  input  logic           scan_en,

  // tx FIFO read side
  input  logic           fifo_valid,
  input  logic [255:0]   fifo_data,
  input  logic [31:0]    fifo_ctl,
  input  beat_credits_t  fifo_credits,
  input  logic           fifo_may_start,
  output logic           fifo_read,

  // controller
  input  logic           crd_hold,
  output logic [255:0]   tx_data,
  output logic [31:0]    tx_ctl,
  output logic [7:0]     fwd_clk,

  // credits of TLPs that left without nullify
  output credit_counts_t delivered
);

endmodule
