module start_scheduler
  import dongting_pkg::*;
#(
  parameter int TLP_SLOTS = 32,
  localparam int SLOT_BITS = $clog2(TLP_SLOTS)
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                tx_rst_in_core,

  // descriptors
  input  logic [TLP_SLOTS-1:0]                slot_valid,
  input  logic [TLP_SLOTS-1:0]                slot_started,
  input  logic [TLP_SLOTS-1:0]                slot_data_ready,
  input  logic [TLP_SLOTS-1:0][1:0]           slot_class,
  input  logic [TLP_SLOTS-1:0][2:0]           slot_src,
  input  logic [TLP_SLOTS-1:0][5:0]           slot_data_credits,
  input  logic [TLP_SLOTS-1:0][TLP_SLOTS-1:0] slot_older,

  // credit word from the tx domain
  input  logic                                credit_word_valid,
  input  credit_counts_t                      credit_limits,
  input  credit_counts_t                      credit_delivered,

  // credits given back on a nullify
  input  logic [1:0]                          giveback_valid,
  input  logic [1:0][1:0]                     giveback_class,
  input  logic [1:0][5:0]                     giveback_data_credits,

  // start toward the tracker and the read engine
  input  logic                                next_free,
  output logic                                start_valid,
  output logic [SLOT_BITS-1:0]                start_slot
);

endmodule
