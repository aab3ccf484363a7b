module buffer_manager
  import dongting_pkg::*;
#(
  parameter int TLP_SLOTS = 32,
  localparam int SLOT_BITS = $clog2(TLP_SLOTS)
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // rows from the channels
  input  logic [CHANNELS-1:0]                 row_valid,
  input  logic [CHANNELS-1:0][SLOT_BITS-1:0]  row_slot,
  input  logic [CHANNELS-1:0][1:0]            row_class,
  input  logic [CHANNELS-1:0][3:0]            row_index,
  input  logic [CHANNELS-1:0]                 row_tail,
  input  logic [CHANNELS-1:0][255:0]          row_data,
  input  logic [CHANNELS-1:0][7:0]            row_dword_enable,
  input  logic [CHANNELS-1:0]                 row_last,
  input  logic [CHANNELS-1:0]                 row_error,
  output logic [CHANNELS-1:0]                 row_taken,

  // rows taken this cycle, toward the descriptors
  output logic [CHANNELS-1:0]                 written_valid,
  output logic [CHANNELS-1:0][SLOT_BITS-1:0]  written_slot,
  output logic [CHANNELS-1:0]                 written_row,
  output logic [CHANNELS-1:0]                 written_last,
  output logic [CHANNELS-1:0]                 written_error,
  output logic [CHANNELS-1:0]                 written_first_cell_valid,
  output logic [CHANNELS-1:0][5:0]            written_first_cell,

  // header write and cell reservation of a new descriptor
  input  logic                                alloc_valid,
  input  logic [SLOT_BITS-1:0]                alloc_slot,
  input  logic [127:0]                        alloc_header,
  input  logic [1:0]                          alloc_class,
  input  logic [3:0]                          alloc_cells,
  output logic [6:0]                          posted_cells_free,
  output logic [6:0]                          completion_cells_free,

  // reads, addresses from the read engine's C5 registers
  input  logic                                payload_read_enable,
  input  logic [1:0]                          payload_read_class,
  input  logic [6:0]                          payload_read_row,
  input  logic                                header_read_enable,
  input  logic [6:0]                          header_read_row,
  output logic [255:0]                        posted_read_data,
  output logic [255:0]                        completion_read_data,
  output logic [127:0]                        header_read_data,
  input  logic [2:0]                          np_read_entry,
  output logic [255:0]                        np_read_data,

  // cell chain
  input  logic [1:0]                          link_class,
  input  logic [5:0]                          link_cell,
  output logic [5:0]                          link_next,

  // cells of a finished or dropped TLP, from the read engine
  input  logic                                release_valid,
  input  logic [1:0]                          release_class,
  input  logic [5:0]                          release_first_cell,
  input  logic [3:0]                          release_cells,
  output logic                                release_ready,

  // cells of an unstarted TLP dropped by the tracker
  input  logic                                drop_valid,
  input  logic [1:0]                          drop_class,
  input  logic [5:0]                          drop_first_cell,
  input  logic [3:0]                          drop_cells,
  output logic                                drop_ready,

  // TLP being read, whose channel wins its bank
  input  logic                                reading_valid,
  input  logic [SLOT_BITS-1:0]                reading_slot
);

endmodule
