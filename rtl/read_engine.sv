module read_engine
  import dongting_pkg::*;
#(
  parameter int TLP_SLOTS = 32,
  localparam int SLOT_BITS = $clog2(TLP_SLOTS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  tx_rst_in_core,

  // start from the scheduler, into the next register
  input  logic                  start_valid,
  input  logic [SLOT_BITS-1:0]  start_slot,
  output logic                  next_free,

  // descriptor of the TLP being read
  output logic [SLOT_BITS-1:0]  read_slot,
  input  logic [1:0]            read_class,
  input  logic [2:0]            read_src,
  input  logic                  read_header_4dw,
  input  logic [7:0]            read_payload_dwords,
  input  logic [5:0]            read_data_credits,
  input  logic [5:0]            read_first_cell,
  input  logic [4:0]            read_rows_written,
  input  logic                  read_tail_seen,
  input  logic                  read_error,

  // memory reads, registered at the macro pins
  output logic                  payload_read_enable,
  output logic [1:0]            payload_read_class,
  output logic [6:0]            payload_read_row,
  output logic                  header_read_enable,
  output logic [6:0]            header_read_row,

  // cell chain
  output logic [1:0]            link_class,
  output logic [5:0]            link_cell,
  input  logic [5:0]            link_next,

  // fragment toward the aligner, one cycle after its addresses
  output logic                  frag_valid,
  output logic [1:0]            frag_class,
  output logic [2:0]            frag_header_dwords,
  output logic [3:0]            frag_payload_dwords,
  output logic [2:0]            frag_tail_dwords,
  output logic                  frag_first,
  output logic                  frag_last,
  output logic                  frag_nullify,
  output logic                  frag_stream_end,
  output logic [5:0]            frag_data_credits,
  output logic [2:0]            np_read_entry,
  input  logic [3:0]            aligner_drained,

  // pacing of cut-through reads
  input  logic [15:0]           host_pace,

  // end of a read toward the tracker
  output logic                  finish_valid,
  output logic [SLOT_BITS-1:0]  finish_slot,
  output logic [1:0]            finish_kind,
  output logic                  return_valid,
  output logic [SLOT_BITS-1:0]  return_slot,

  // credits given back toward the scheduler
  output logic [1:0]            giveback_valid,
  output logic [1:0][1:0]       giveback_class,
  output logic [1:0][5:0]       giveback_data_credits,

  // cells toward the buffer manager
  output logic                  release_valid,
  output logic [1:0]            release_class,
  output logic [5:0]            release_first_cell,
  output logic [3:0]            release_cells,
  input  logic                  release_ready,

  // TLP being read, for write priority
  output logic                  reading_valid,
  output logic [SLOT_BITS-1:0]  reading_slot,

  // counter events
  output logic                  sent_event,
  output logic                  underrun_event,
  output logic                  late_error_event,
  output logic [2:0]            event_src
);

endmodule
