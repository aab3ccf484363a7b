module ring_node
  import dongting_pkg::*;
(
  // ring side
  input  logic                      ring_clk,
  input  logic                      ring_rst,
  input  logic                      core_rst_in_ring,
  input  logic                      ring_in_valid,
  input  logic [63:0]               ring_in_word,
  output logic                      ring_out_valid,
  output logic [63:0]               ring_out_word,

  // core side
  input  logic                      core_clk,
  input  logic                      core_rst,
  input  logic                      ring_rst_in_core,
  output logic                      config_valid,
  output logic [SOURCES-1:0][7:0]   rate_factor,
  output logic [SOURCES-1:0][3:0]   margin,
  output logic [15:0]               host_pace,

  // counter events, core side
  input  logic [CHANNELS-1:0]       malformed_event,
  input  logic [CHANNELS-1:0][2:0]  malformed_src,
  input  logic                      drop_event,
  input  logic [2:0]                drop_src,
  input  logic                      sent_event,
  input  logic                      underrun_event,
  input  logic                      late_error_event,
  input  logic [2:0]                event_src
);

endmodule
