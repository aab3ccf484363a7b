module tx_fifo
  import dongting_pkg::*;
(
  // write side, core_clk
  input  logic           core_clk,
  input  logic           core_side_rst,
  input  logic           scan_en,
  input  logic           write_valid,
  input  logic [255:0]   write_data,
  input  logic [31:0]    write_ctl,
  input  beat_credits_t  write_credits,
  output logic           write_full,

  // read side, tx_clk
  input  logic           tx_clk,
  input  logic           tx_side_rst,
  output logic           read_valid,
  output logic [255:0]   read_data,
  output logic [31:0]    read_ctl,
  output beat_credits_t  read_credits,
  output logic           read_may_start,
  input  logic           read_enable
);

endmodule
