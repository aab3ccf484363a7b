// Tracker and scheduler, with the read engine's outputs left free
module age_order
  import dongting_pkg::*;
#(
  parameter int TLP_SLOTS = 32,
  localparam int SLOT_BITS = $clog2(TLP_SLOTS)
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                tx_rst_in_core,

  // ingress side
  input  logic [CHANNELS-1:0]                 arrival_valid,
  input  logic [CHANNELS-1:0][2:0]            arrival_src,
  input  logic [CHANNELS-1:0]                 head_valid,
  input  logic [CHANNELS-1:0]                 head_malformed,
  input  logic [CHANNELS-1:0][1:0]            head_class,
  input  logic [CHANNELS-1:0][2:0]            head_src,
  input  logic [CHANNELS-1:0]                 head_header_4dw,
  input  logic [CHANNELS-1:0][127:0]          head_header,
  input  logic [CHANNELS-1:0][7:0]            head_payload_dwords,
  input  logic [CHANNELS-1:0]                 written_valid,
  input  logic [CHANNELS-1:0][SLOT_BITS-1:0]  written_slot,
  input  logic [CHANNELS-1:0]                 written_row,
  input  logic [CHANNELS-1:0]                 written_last,
  input  logic [CHANNELS-1:0]                 written_error,
  input  logic [CHANNELS-1:0]                 written_first_cell_valid,
  input  logic [CHANNELS-1:0][5:0]            written_first_cell,

  // buffer manager side
  input  logic [6:0]                          posted_cells_free,
  input  logic [6:0]                          completion_cells_free,
  input  logic                                drop_ready,
  input  logic [5:0]                          link_next,
  input  logic                                release_ready,

  // ring node, credit crossing and aligner
  input  logic                                config_valid,
  input  logic [SOURCES-1:0][7:0]             rate_factor,
  input  logic [SOURCES-1:0][3:0]             margin,
  input  logic                                credit_word_valid,
  input  credit_counts_t                      credit_limits,
  input  credit_counts_t                      credit_delivered,
  input  logic [3:0]                          aligner_drained,
  input  logic [15:0]                         host_pace,

  // read engine
  input  logic                                next_free,
  input  logic                                finish_valid,
  input  logic [SLOT_BITS-1:0]                finish_slot,
  input  logic [1:0]                          finish_kind,
  input  logic                                return_valid,
  input  logic [SLOT_BITS-1:0]                return_slot,
  input  logic [1:0]                          giveback_valid,
  input  logic [1:0][1:0]                     giveback_class,
  input  logic [1:0][5:0]                     giveback_data_credits
);

  // tracker
  logic [CHANNELS-1:0]                 head_taken;
  logic [SLOT_BITS-1:0]                head_slot;
  logic                                alloc_valid;
  logic [SLOT_BITS-1:0]                alloc_slot;
  logic [127:0]                        alloc_header;
  logic [1:0]                          alloc_class;
  logic [3:0]                          alloc_cells;
  logic [TLP_SLOTS-1:0]                slot_valid;
  logic [TLP_SLOTS-1:0]                slot_started;
  logic [TLP_SLOTS-1:0]                slot_data_ready;
  logic [TLP_SLOTS-1:0][1:0]           slot_class;
  logic [TLP_SLOTS-1:0][5:0]           slot_data_credits;
  logic [TLP_SLOTS-1:0][TLP_SLOTS-1:0] slot_older;
  logic [TLP_SLOTS-1:0][TLP_SLOTS-1:0] slot_follows;
  logic [TLP_SLOTS-1:0][2:0]           slot_src;
  logic [TLP_SLOTS-1:0]                slot_header_4dw;
  logic [TLP_SLOTS-1:0][7:0]           slot_payload_dwords;
  logic [TLP_SLOTS-1:0][5:0]           slot_first_cell;
  logic [TLP_SLOTS-1:0][4:0]           slot_rows_written;
  logic [TLP_SLOTS-1:0]                slot_tail_seen;
  logic [TLP_SLOTS-1:0]                slot_error;
  logic                                start_valid;
  logic [SLOT_BITS-1:0]                start_slot;
  logic [TLP_SLOTS-1:0]                start_select;
  logic                                drop_valid;
  logic [1:0]                          drop_class;
  logic [5:0]                          drop_first_cell;
  logic [3:0]                          drop_cells;
  logic                                drop_event;
  logic [2:0]                          drop_src;
  logic [CHANNELS-1:0][1:0]            np_entry_freed;

  tlp_tracker #(
    .TLP_SLOTS (TLP_SLOTS)
  ) u_tlp_tracker (
    .clk                      (clk),
    .rst                      (rst),
    .arrival_valid            (arrival_valid),
    .arrival_src              (arrival_src),
    .head_valid               (head_valid),
    .head_malformed           (head_malformed),
    .head_class               (head_class),
    .head_src                 (head_src),
    .head_header_4dw          (head_header_4dw),
    .head_header              (head_header),
    .head_payload_dwords      (head_payload_dwords),
    .head_taken               (head_taken),
    .head_slot                (head_slot),
    .alloc_valid              (alloc_valid),
    .alloc_slot               (alloc_slot),
    .alloc_header             (alloc_header),
    .alloc_class              (alloc_class),
    .alloc_cells              (alloc_cells),
    .posted_cells_free        (posted_cells_free),
    .completion_cells_free    (completion_cells_free),
    .config_valid             (config_valid),
    .rate_factor              (rate_factor),
    .margin                   (margin),
    .written_valid            (written_valid),
    .written_slot             (written_slot),
    .written_row              (written_row),
    .written_last             (written_last),
    .written_error            (written_error),
    .written_first_cell_valid (written_first_cell_valid),
    .written_first_cell       (written_first_cell),
    .slot_valid               (slot_valid),
    .slot_started             (slot_started),
    .slot_data_ready          (slot_data_ready),
    .slot_class               (slot_class),
    .slot_data_credits        (slot_data_credits),
    .slot_older               (slot_older),
    .slot_follows             (slot_follows),
    .slot_src                 (slot_src),
    .slot_header_4dw          (slot_header_4dw),
    .slot_payload_dwords      (slot_payload_dwords),
    .slot_first_cell          (slot_first_cell),
    .slot_rows_written        (slot_rows_written),
    .slot_tail_seen           (slot_tail_seen),
    .slot_error               (slot_error),
    .start_valid              (start_valid),
    .start_select             (start_select),
    .finish_valid             (finish_valid),
    .finish_slot              (finish_slot),
    .finish_kind              (finish_kind),
    .return_valid             (return_valid),
    .return_slot              (return_slot),
    .drop_valid               (drop_valid),
    .drop_class               (drop_class),
    .drop_first_cell          (drop_first_cell),
    .drop_cells               (drop_cells),
    .drop_ready               (drop_ready),
    .drop_event               (drop_event),
    .drop_src                 (drop_src),
    .np_entry_freed           (np_entry_freed)
  );

  start_scheduler #(
    .TLP_SLOTS (TLP_SLOTS)
  ) u_start_scheduler (
    .clk                   (clk),
    .rst                   (rst),
    .tx_rst_in_core        (tx_rst_in_core),
    .slot_valid            (slot_valid),
    .slot_started          (slot_started),
    .slot_data_ready       (slot_data_ready),
    .slot_class            (slot_class),
    .slot_data_credits     (slot_data_credits),
    .slot_older            (slot_older),
    .slot_follows          (slot_follows),
    .alloc_valid           (alloc_valid),
    .alloc_slot            (alloc_slot),
    .written_valid         (written_valid),
    .written_slot          (written_slot),
    .written_last          (written_last),
    .credit_word_valid     (credit_word_valid),
    .credit_limits         (credit_limits),
    .credit_delivered      (credit_delivered),
    .giveback_valid        (giveback_valid),
    .giveback_class        (giveback_class),
    .giveback_data_credits (giveback_data_credits),
    .next_free             (next_free),
    .start_valid           (start_valid),
    .start_slot            (start_slot),
    .start_select          (start_select)
  );

  // Start from the core reset, as every run of the block does
  logic reset_done;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  always_comb begin
    if (!reset_done) begin
      assume (rst);
    end
  end

  // The allocation task proves that at most one slot is allocated in a
  // cycle, and only a free one. The other tasks cut the allocation and take
  // that as given. They also leave free which slots are freed and which valid
  // slots are candidates, since the order holds for any of them.
`ifdef ALLOCATION
  `define ALLOCATION_CHECK assert
`else
  `define ALLOCATION_CHECK assume
`endif

  always_comb begin
    if (!rst) begin
      `ALLOCATION_CHECK ((u_tlp_tracker.allocating & (u_tlp_tracker.allocating - 1'b1)) == '0);
      `ALLOCATION_CHECK ((u_tlp_tracker.allocating & u_tlp_tracker.valid) == '0);
    end
  end

`ifdef ALLOCATION
  // the registered shared pick is free when it is used
  always_comb begin
    if (u_tlp_tracker.shared_pick_valid) begin
      assert (u_tlp_tracker.shared_select == TLP_SLOTS'(1) << u_tlp_tracker.shared_slot);
      if (!u_tlp_tracker.shared_recent) begin
        assert (!u_tlp_tracker.valid[u_tlp_tracker.shared_slot]);
      end
    end
  end

  // one grant at a time
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : grant_order
    for (genvar other = 0; other < CHANNELS; other++) begin : pair
      if (other != channel) begin : distinct
        always_comb begin
          if (reset_done) begin
            assert (u_tlp_tracker.allocation_arbiter.ahead[channel][other]
                    != u_tlp_tracker.allocation_arbiter.ahead[other][channel]);
          end
        end
      end
    end
  end
`else
  always_comb begin
    assume ((u_start_scheduler.candidate & ~u_tlp_tracker.valid) == '0);
  end

  // Age order of the valid slots: total, irreflexive and transitive. The row
  // tasks prove it one row of the older matrix at a time, each taking the whole
  // order as given in the cycle before, which together is an induction over
  // cycles. The pick task takes the order as given in every cycle.
  logic order_ok;

  always_comb begin
    order_ok = 1'b1;
    for (int slot = 0; slot < TLP_SLOTS; slot++) begin
      if (u_tlp_tracker.valid[slot] && u_tlp_tracker.older[slot][slot]) begin
        order_ok = 1'b0;
      end
      for (int other = 0; other < TLP_SLOTS; other++) begin
        if (other != slot && u_tlp_tracker.valid[slot] && u_tlp_tracker.valid[other]) begin
          if (u_tlp_tracker.older[slot][other] == u_tlp_tracker.older[other][slot]) begin
            order_ok = 1'b0;
          end
          if (u_tlp_tracker.older[slot][other]
              && (u_tlp_tracker.older[other] & u_tlp_tracker.valid & ~u_tlp_tracker.older[slot]) != '0) begin
            order_ok = 1'b0;
          end
        end
      end
    end
  end

`ifdef ROW
  logic previous_ok;

  always_ff @(posedge clk) begin
    previous_ok <= order_ok;
  end

  always_comb begin
    if (reset_done) begin
      assume (previous_ok);
    end
  end

  always_comb begin
    if (u_tlp_tracker.valid[`ROW]) begin
      assert (!u_tlp_tracker.older[`ROW][`ROW]);
    end
  end

  for (genvar other = 0; other < TLP_SLOTS; other++) begin : pair
    if (other != `ROW) begin : distinct
      always_comb begin
        if (u_tlp_tracker.valid[`ROW] && u_tlp_tracker.valid[other]) begin
          assert (u_tlp_tracker.older[`ROW][other] != u_tlp_tracker.older[other][`ROW]);
          if (u_tlp_tracker.older[`ROW][other]) begin
            assert ((u_tlp_tracker.older[other] & u_tlp_tracker.valid & ~u_tlp_tracker.older[`ROW]) == '0);
          end
        end
      end
    end
  end
`else
  always_comb begin
    assume (order_ok);
  end

  // The scheduler starts one slot at a time. A knockout over the candidates,
  // which keeps the older of each pair, names the slot that must be the only
  // oldest one, so the solver checks a given answer instead of searching.
  logic [SLOT_BITS-1:0] winner;

  always_comb begin
    logic [TLP_SLOTS-1:0]                present;
    logic [TLP_SLOTS-1:0][SLOT_BITS-1:0] index;

    present = u_start_scheduler.candidate;
    for (int slot = 0; slot < TLP_SLOTS; slot++) begin
      index[slot] = SLOT_BITS'(slot);
    end
    for (int width = TLP_SLOTS / 2; width >= 1; width = width / 2) begin
      for (int pair = 0; pair < width; pair++) begin
        logic                 first_present;
        logic                 second_present;
        logic [SLOT_BITS-1:0] first;
        logic [SLOT_BITS-1:0] second;

        first_present = present[2 * pair];
        second_present = present[2 * pair + 1];
        first = index[2 * pair];
        second = index[2 * pair + 1];
        present[pair] = first_present || second_present;
        if (first_present && (!second_present || u_tlp_tracker.older[second][first])) begin
          index[pair] = first;
        end else begin
          index[pair] = second;
        end
      end
    end
    winner = index[0];
  end

  always_comb begin
    assert ((u_start_scheduler.oldest & ~u_start_scheduler.candidate) == '0);
    if (u_start_scheduler.candidate != '0) begin
      assert (u_start_scheduler.oldest == TLP_SLOTS'(1) << winner);
    end
  end
`endif
`endif

endmodule
