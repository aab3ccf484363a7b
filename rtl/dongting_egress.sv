module dongting_egress #(
  parameter int TLP_SLOTS = 32
) (
  // crossbar write channels, core_clk, west edge
  input  logic [3:0]    xbar_tvalid,
  output logic [3:0]    xbar_tready,
  input  logic [3:0]    xbar_tfirst,
  input  logic [1023:0] xbar_tdata,
  input  logic [31:0]   xbar_tkeep,
  input  logic [3:0]    xbar_tlast,
  input  logic [11:0]   xbar_tsrc,
  input  logic [7:0]    xbar_tclass,
  input  logic [3:0]    xbar_terr,
  output logic [3:0]    xbar_np_ready,

  // transmit lanes, east edge
  output logic [255:0]  tx_data,
  output logic [31:0]   tx_ctl,
  output logic [7:0]    fwd_clk,

  // host credits and hold, tx_clk, east edge
  input  logic [7:0]    crd_ph,
  input  logic [11:0]   crd_pd,
  input  logic [7:0]    crd_nph,
  input  logic [11:0]   crd_npd,
  input  logic [7:0]    crd_cplh,
  input  logic [11:0]   crd_cpld,
  input  logic          crd_hold,

  // register ring, ring_clk, north edge
  input  logic          ring_in_valid,
  input  logic [63:0]   ring_in_word,
  output logic          ring_out_valid,
  output logic [63:0]   ring_out_word,

  // clocks and resets
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          tx_clk,
  input  logic          tx_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // scan
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

endmodule
