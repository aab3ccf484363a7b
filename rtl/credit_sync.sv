// Passes the host credit limits and the delivered counts from tx_clk to
// core_clk as one held word. The core side raises a request toggle, the tx
// side loads the word and answers with an acknowledge toggle, and the core side
// then takes the word and asks again at once, so a fresh word arrives every
// few nanoseconds. The Gray limits are captured and decoded on tx_clk first.
module credit_sync
  import dongting_pkg::*;
(
  input  logic           scan_en,

  // tx side
  input  logic           tx_clk,
  input  logic           tx_side_rst,
  input  logic [7:0]     crd_ph,
  input  logic [11:0]    crd_pd,
  input  logic [7:0]     crd_nph,
  input  logic [11:0]    crd_npd,
  input  logic [7:0]     crd_cplh,
  input  logic [11:0]    crd_cpld,
  input  credit_counts_t delivered,

  // core side
  input  logic           core_clk,
  input  logic           core_side_rst,
  output logic           credit_word_valid,
  output credit_counts_t credit_limits,
  output credit_counts_t credit_delivered
);

  function automatic logic [11:0] from_gray(input logic [11:0] code);
    logic [11:0] value;
    value[11] = code[11];
    for (int position = 10; position >= 0; position--) begin
      value[position] = value[position + 1] ^ code[position];
    end
    return value;
  endfunction

  credit_counts_t limit_gray;
  credit_counts_t limits;
  credit_counts_t held_limits;
  credit_counts_t held_delivered;
  logic           request;
  logic           request_synced;
  logic           acknowledge;
  logic           acknowledge_synced;
  logic           take_request;
  logic           held_clk;
  logic           answered;
  logic           primed;
  logic           take_word;
  logic           word_clk;

  // credit capture and Gray decode
  always_ff @(posedge tx_clk) begin
    limit_gray.posted_header <= crd_ph;
    limit_gray.posted_data <= crd_pd;
    limit_gray.nonposted_header <= crd_nph;
    limit_gray.nonposted_data <= crd_npd;
    limit_gray.completion_header <= crd_cplh;
    limit_gray.completion_data <= crd_cpld;
  end

  always_ff @(posedge tx_clk) begin
    limits.posted_header <= 8'(from_gray(12'(limit_gray.posted_header)));
    limits.posted_data <= from_gray(limit_gray.posted_data);
    limits.nonposted_header <= 8'(from_gray(12'(limit_gray.nonposted_header)));
    limits.nonposted_data <= from_gray(limit_gray.nonposted_data);
    limits.completion_header <= 8'(from_gray(12'(limit_gray.completion_header)));
    limits.completion_data <= from_gray(limit_gray.completion_data);
  end

  // handshake synchronizers
  sync_bit request_sync (
    .clk (tx_clk),
    .d   (request),
    .q   (request_synced)
  );

  sync_bit acknowledge_sync (
    .clk (core_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // held word, tx side
  assign take_request = !tx_side_rst & (request_synced != acknowledge);

  clock_gate held_gate (
    .clk         (tx_clk),
    .enable      (take_request),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_limits <= limits;
    held_delivered <= delivered;
  end

  always_ff @(posedge tx_clk) begin
    if (tx_side_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // The first answer after a reset may carry a word from before it, so it
  // only primes the loop and is not passed on.
  assign answered = !core_side_rst & (acknowledge_synced == request);
  assign take_word = answered & primed;

  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      request <= 1'b0;
      primed <= 1'b0;
      credit_word_valid <= 1'b0;
    end else begin
      credit_word_valid <= take_word;
      if (answered) begin
        request <= !request;
        primed <= 1'b1;
      end
    end
  end

  // credit word, core side
  clock_gate word_gate (
    .clk         (core_clk),
    .enable      (take_word),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    credit_limits <= held_limits;
    credit_delivered <= held_delivered;
  end

endmodule
