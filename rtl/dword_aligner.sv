module dword_aligner
  import dongting_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  // fragment from the read engine and the memory outputs it names
  input  logic           frag_valid,
  input  logic [1:0]     frag_class,
  input  logic [2:0]     frag_header_dwords,
  input  logic [3:0]     frag_payload_dwords,
  input  logic [2:0]     frag_tail_dwords,
  input  logic           frag_first,
  input  logic           frag_last,
  input  logic           frag_nullify,
  input  logic           frag_stream_end,
  input  logic [5:0]     frag_data_credits,
  input  logic [255:0]   posted_read_data,
  input  logic [255:0]   completion_read_data,
  input  logic [127:0]   header_read_data,
  input  logic [255:0]   np_read_data,
  output logic [3:0]     aligner_drained,

  // beats toward the tx FIFO
  output logic           fifo_write,
  output logic [255:0]   fifo_data,
  output logic [31:0]    fifo_ctl,
  output beat_credits_t  fifo_credits,
  input  logic           fifo_full
);

endmodule
