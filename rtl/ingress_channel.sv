module ingress_channel
  import dongting_pkg::*;
#(
  parameter int CHANNEL = 0,
  parameter int TLP_SLOTS = 32,
  localparam int SLOT_BITS = $clog2(TLP_SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_early,
  input  logic                 scan_en,

  // crossbar channel
  input  logic                 xbar_tvalid,
  output logic                 xbar_tready,
  input  logic                 xbar_tfirst,
  input  logic [255:0]         xbar_tdata,
  input  logic [7:0]           xbar_tkeep,
  input  logic                 xbar_tlast,
  input  logic [2:0]           xbar_tsrc,
  input  logic [1:0]           xbar_tclass,
  input  logic                 xbar_terr,
  output logic                 xbar_np_ready,

  // first beat taken at the port
  output logic                 arrival_valid,
  output logic [2:0]           arrival_src,

  // staging head waiting for its descriptor
  output logic                 head_valid,
  output logic                 head_malformed,
  output logic [1:0]           head_class,
  output logic [2:0]           head_src,
  output logic                 head_header_4dw,
  output logic [127:0]         head_header,
  output logic [7:0]           head_payload_dwords,
  input  logic                 head_taken,
  input  logic [SLOT_BITS-1:0] head_slot,

  // staging head row toward the banks
  output logic                 row_valid,
  output logic [SLOT_BITS-1:0] row_slot,
  output logic [1:0]           row_class,
  output logic [3:0]           row_index,
  output logic                 row_tail,
  output logic [255:0]         row_data,
  output logic [7:0]           row_dword_enable,
  output logic                 row_last,
  output logic                 row_error,
  input  logic                 row_taken,

  // non-posted entries of this channel
  input  logic [1:0]           np_entry_freed,

  // malformed TLP discarded
  output logic                 malformed_event,
  output logic [2:0]           malformed_src
);

endmodule
