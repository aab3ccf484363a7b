// Shared sizes and codes of dongting-egress
package dongting_pkg;

  localparam int CHANNELS = 4;
  localparam int LANES = 8;
  localparam int SOURCES = 8;
  localparam int CELLS = 64;
  localparam int NP_SLOTS = 8;

  // class codes, as on xbar_tclass
  localparam logic [1:0] CLASS_POSTED = 2'd0;
  localparam logic [1:0] CLASS_NONPOSTED = 2'd1;
  localparam logic [1:0] CLASS_COMPLETION = 2'd2;

  // end of a read, from the read engine to the tracker
  localparam logic [1:0] FINISH_SENT = 2'd0;
  localparam logic [1:0] FINISH_RESTART = 2'd1;
  localparam logic [1:0] FINISH_DROP = 2'd2;
  localparam logic [1:0] FINISH_RETURN = 2'd3;

  // dword places in the aligner, shared with the read engine's credit count
  localparam int ALIGNER_DWORDS = 32;

  // pacing tokens are 1/256 byte, and a payload row costs 32 bytes
  localparam int ROW_TOKENS = 32 * 256;

  // lane control bits
  localparam int CTL_VALID = 0;
  localparam int CTL_FIRST = 1;
  localparam int CTL_LAST = 2;
  localparam int CTL_NULLIFY = 3;

  // credit totals of the TLPs that end in one beat, by class
  typedef struct packed {
    logic [1:0] posted_header;
    logic [5:0] posted_data;
    logic [1:0] nonposted_header;
    logic [5:0] nonposted_data;
    logic [1:0] completion_header;
    logic [5:0] completion_data;
  } beat_credits_t;

  // six credit counts in binary, limits or consumed or delivered
  typedef struct packed {
    logic [7:0]  posted_header;
    logic [11:0] posted_data;
    logic [7:0]  nonposted_header;
    logic [11:0] nonposted_data;
    logic [7:0]  completion_header;
    logic [11:0] completion_data;
  } credit_counts_t;

endpackage
