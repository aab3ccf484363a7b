module tlp_tracker
  import dongting_pkg::*;
#(
  parameter int TLP_SLOTS = 32,
  localparam int SLOT_BITS = $clog2(TLP_SLOTS)
) (
  input  logic                                clk,
  input  logic                                rst,

  // first beats taken at the ports
  input  logic [CHANNELS-1:0]                 arrival_valid,
  input  logic [CHANNELS-1:0][2:0]            arrival_src,

  // staging heads
  input  logic [CHANNELS-1:0]                 head_valid,
  input  logic [CHANNELS-1:0]                 head_malformed,
  input  logic [CHANNELS-1:0][1:0]            head_class,
  input  logic [CHANNELS-1:0][2:0]            head_src,
  input  logic [CHANNELS-1:0]                 head_header_4dw,
  input  logic [CHANNELS-1:0][127:0]          head_header,
  input  logic [CHANNELS-1:0][7:0]            head_payload_dwords,
  output logic [CHANNELS-1:0]                 head_taken,
  output logic [SLOT_BITS-1:0]                head_slot,

  // new descriptor toward the buffer manager
  output logic                                alloc_valid,
  output logic [SLOT_BITS-1:0]                alloc_slot,
  output logic [127:0]                        alloc_header,
  output logic [1:0]                          alloc_class,
  output logic [3:0]                          alloc_cells,
  input  logic [6:0]                          posted_cells_free,
  input  logic [6:0]                          completion_cells_free,

  // core copy of the ring registers
  input  logic                                config_valid,
  input  logic [SOURCES-1:0][7:0]             rate_factor,
  input  logic [SOURCES-1:0][3:0]             margin,

  // rows taken this cycle
  input  logic [CHANNELS-1:0]                 written_valid,
  input  logic [CHANNELS-1:0][SLOT_BITS-1:0]  written_slot,
  input  logic [CHANNELS-1:0]                 written_row,
  input  logic [CHANNELS-1:0]                 written_last,
  input  logic [CHANNELS-1:0]                 written_error,
  input  logic [CHANNELS-1:0]                 written_first_cell_valid,
  input  logic [CHANNELS-1:0][5:0]            written_first_cell,

  // descriptors toward the scheduler
  output logic [TLP_SLOTS-1:0]                slot_valid,
  output logic [TLP_SLOTS-1:0]                slot_started,
  output logic [TLP_SLOTS-1:0]                slot_data_ready,
  output logic [TLP_SLOTS-1:0][1:0]           slot_class,
  output logic [TLP_SLOTS-1:0][2:0]           slot_src,
  output logic [TLP_SLOTS-1:0][5:0]           slot_data_credits,
  output logic [TLP_SLOTS-1:0][TLP_SLOTS-1:0] slot_older,

  // one descriptor toward the read engine
  input  logic [SLOT_BITS-1:0]                read_slot,
  output logic [1:0]                          read_class,
  output logic [2:0]                          read_src,
  output logic                                read_header_4dw,
  output logic [7:0]                          read_payload_dwords,
  output logic [5:0]                          read_data_credits,
  output logic [5:0]                          read_first_cell,
  output logic [4:0]                          read_rows_written,
  output logic                                read_tail_seen,
  output logic                                read_error,

  // start from the scheduler
  input  logic                                start_valid,
  input  logic [SLOT_BITS-1:0]                start_slot,

  // end of a read, from the read engine
  input  logic                                finish_valid,
  input  logic [SLOT_BITS-1:0]                finish_slot,
  input  logic [1:0]                          finish_kind,
  input  logic                                return_valid,
  input  logic [SLOT_BITS-1:0]                return_slot,

  // unstarted TLP with a tail error
  output logic                                drop_valid,
  output logic [1:0]                          drop_class,
  output logic [5:0]                          drop_first_cell,
  output logic [3:0]                          drop_cells,
  input  logic                                drop_ready,
  output logic                                drop_event,
  output logic [2:0]                          drop_src,

  // non-posted entries freed, two per channel
  output logic [CHANNELS-1:0][1:0]            np_entry_freed
);

endmodule
