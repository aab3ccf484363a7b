// Ring node against its mutant, behind the top's clock muxes and reset synchronizers
module snapshot_reset
  import dongting_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     ring_in_valid,
  input  logic [63:0]              ring_in_word,
  input  logic [CHANNELS-1:0]      malformed_event,
  input  logic [CHANNELS-1:0][2:0] malformed_src,
  input  logic                     drop_event,
  input  logic [2:0]               drop_src,
  input  logic                     sent_event,
  input  logic                     underrun_event,
  input  logic                     late_error_event,
  input  logic [2:0]               event_src
);

  // functional mode, as sign-off holds the scan inputs
  logic scan_clk;
  logic scan_mode;
  logic scan_en;

  assign scan_clk = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;

  logic core_clk_root;
  logic ring_clk_root;

  clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .alternate_clk  (scan_clk),
    .select         (scan_mode),
    .clk            (core_clk_root)
  );

  clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .alternate_clk  (scan_clk),
    .select         (scan_mode),
    .clk            (ring_clk_root)
  );

  // the four synchronizers that reach the ring node
  logic core_rst;
  logic core_rst_early;
  logic ring_rst_in_core;
  logic ring_rst_in_core_early;
  logic ring_rst;
  logic ring_rst_early;
  logic core_rst_in_ring;
  logic core_rst_in_ring_early;

  reset_sync u_core_reset (
    .clk       (core_clk_root),
    .rst_n     (core_rst_n),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  reset_sync u_ring_reset_in_core (
    .clk       (core_clk_root),
    .rst_n     (ring_rst_n),
    .rst_early (ring_rst_in_core_early),
    .rst       (ring_rst_in_core)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk_root),
    .rst_n     (ring_rst_n),
    .rst_early (ring_rst_early),
    .rst       (ring_rst)
  );

  reset_sync u_core_reset_in_ring (
    .clk       (ring_clk_root),
    .rst_n     (core_rst_n),
    .rst_early (core_rst_in_ring_early),
    .rst       (core_rst_in_ring)
  );

  // both nodes on the same inputs
  logic [1:0]                    ring_out_valid;
  logic [1:0][63:0]              ring_out_word;
  logic [1:0]                    config_valid;
  logic [1:0][SOURCES-1:0][7:0]  rate_factor;
  logic [1:0][SOURCES-1:0][3:0]  margin;
  logic [1:0][15:0]              host_pace;

  ring_node u_original (
    .scan_en          (scan_en),
    .ring_clk         (ring_clk_root),
    .ring_rst         (ring_rst),
    .ring_rst_early   (ring_rst_early),
    .core_rst_in_ring (core_rst_in_ring),
    .ring_in_valid    (ring_in_valid),
    .ring_in_word     (ring_in_word),
    .ring_out_valid   (ring_out_valid[0]),
    .ring_out_word    (ring_out_word[0]),
    .core_clk         (core_clk_root),
    .core_rst         (core_rst),
    .ring_rst_in_core (ring_rst_in_core),
    .config_valid     (config_valid[0]),
    .rate_factor      (rate_factor[0]),
    .margin           (margin[0]),
    .host_pace        (host_pace[0]),
    .malformed_event  (malformed_event),
    .malformed_src    (malformed_src),
    .drop_event       (drop_event),
    .drop_src         (drop_src),
    .sent_event       (sent_event),
    .underrun_event   (underrun_event),
    .late_error_event (late_error_event),
    .event_src        (event_src)
  );

  ring_node_mutant u_mutant (
    .scan_en          (scan_en),
    .ring_clk         (ring_clk_root),
    .ring_rst         (ring_rst),
    .ring_rst_early   (ring_rst_early),
    .core_rst_in_ring (core_rst_in_ring),
    .ring_in_valid    (ring_in_valid),
    .ring_in_word     (ring_in_word),
    .ring_out_valid   (ring_out_valid[1]),
    .ring_out_word    (ring_out_word[1]),
    .core_clk         (core_clk_root),
    .core_rst         (core_rst),
    .ring_rst_in_core (ring_rst_in_core),
    .config_valid     (config_valid[1]),
    .rate_factor      (rate_factor[1]),
    .margin           (margin[1]),
    .host_pace        (host_pace[1]),
    .malformed_event  (malformed_event),
    .malformed_src    (malformed_src),
    .drop_event       (drop_event),
    .drop_src         (drop_src),
    .sent_event       (sent_event),
    .underrun_event   (underrun_event),
    .late_error_event (late_error_event),
    .event_src        (event_src)
  );

  logic core_low_seen;
  logic ring_low_seen;

  environment u_environment (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .core_low_seen (core_low_seen),
    .ring_low_seen (ring_low_seen)
  );

  // The held counts of the two nodes differ after a take by one alone, until
  // both take in the same cycle.
  logic held_differs;

  always_ff @(posedge core_clk_root) begin
    if (u_original.take_snapshot != u_mutant.take_snapshot) begin
      held_differs <= 1'b1;
    end else if (u_original.take_snapshot) begin
      held_differs <= 1'b0;
    end
  end

  // The ring side sees the same acknowledge while it is out of reset, and the
  // copy never loads differing held counts. The handshake task proves these,
  // and the output task takes them as given.
`ifdef HANDSHAKE
  `define HANDSHAKE_CHECK assert
`else
  `define HANDSHAKE_CHECK assume
`endif

  always_comb begin
    `HANDSHAKE_CHECK (u_original.snapshot_request == u_mutant.snapshot_request);
    `HANDSHAKE_CHECK (u_original.primed == u_mutant.primed);
    if (!u_original.snapshot_ring_rst) begin
      `HANDSHAKE_CHECK (u_original.snapshot_acknowledge_synced == u_mutant.snapshot_acknowledge_synced);
    end
    if (u_original.copy_load) begin
      `HANDSHAKE_CHECK (!held_differs);
    end
  end

`ifndef HANDSHAKE
  // every output in every step
  always_comb begin
    assert (ring_out_valid[0] == ring_out_valid[1]);
    assert (ring_out_word[0] == ring_out_word[1]);
    assert (config_valid[0] == config_valid[1]);
    assert (rate_factor[0] == rate_factor[1]);
    assert (margin[0] == margin[1]);
    assert (host_pace[0] == host_pace[1]);
  end

  // Every other register of the two nodes is equal, and so are the held counts
  // while no take of one alone is outstanding. The mutation reaches only the
  // acknowledge, its synchronizer, the snapshot clock gate and the held counts.
  always_comb begin
    assert (u_original.word_valid == u_mutant.word_valid);
    assert (u_original.word == u_mutant.word);
    assert (u_original.source_rate == u_mutant.source_rate);
    assert (u_original.source_margin == u_mutant.source_margin);
    assert (u_original.host_rate == u_mutant.host_rate);
    assert (u_original.dirty == u_mutant.dirty);
    assert (u_original.busy == u_mutant.busy);
    assert (u_original.pass_source == u_mutant.pass_source);
    assert (u_original.factor == u_mutant.factor);
    assert (u_original.config_request == u_mutant.config_request);
    assert (u_original.send_pending == u_mutant.send_pending);
    assert (u_original.held_factor == u_mutant.held_factor);
    assert (u_original.held_margin == u_mutant.held_margin);
    assert (u_original.held_pace == u_mutant.held_pace);
    assert (u_original.config_acknowledge == u_mutant.config_acknowledge);
    assert (u_original.sent_hit == u_mutant.sent_hit);
    assert (u_original.underrun_hit == u_mutant.underrun_hit);
    assert (u_original.error_hits == u_mutant.error_hits);
    assert (u_original.malformed_hits == u_mutant.malformed_hits);
    assert (u_original.tlp_count == u_mutant.tlp_count);
    assert (u_original.tlp_low_full == u_mutant.tlp_low_full);
    assert (u_original.underrun_count == u_mutant.underrun_count);
    assert (u_original.error_count == u_mutant.error_count);
    assert (u_original.malformed_count == u_mutant.malformed_count);
    assert (u_original.tlp_count_copy == u_mutant.tlp_count_copy);
    assert (u_original.underrun_count_copy == u_mutant.underrun_count_copy);
    assert (u_original.error_count_copy == u_mutant.error_count_copy);
    assert (u_original.malformed_count_copy == u_mutant.malformed_count_copy);
    assert (u_original.config_request_sync.first_n == u_mutant.config_request_sync.first_n);
    assert (u_original.config_request_synced == u_mutant.config_request_synced);
    assert (u_original.config_acknowledge_sync.first_n == u_mutant.config_acknowledge_sync.first_n);
    assert (u_original.config_acknowledge_synced == u_mutant.config_acknowledge_synced);
    assert (u_original.snapshot_request_sync.first_n == u_mutant.snapshot_request_sync.first_n);
    assert (u_original.snapshot_request_synced == u_mutant.snapshot_request_synced);
    // the gate latches agree once their clock has been low
    if (ring_low_seen) begin
      assert (u_original.send_gate.gated_clk == u_mutant.send_gate.gated_clk);
      assert (u_original.copy_gate.gated_clk == u_mutant.copy_gate.gated_clk);
    end
    if (core_low_seen) begin
      assert (u_original.config_gate.gated_clk == u_mutant.config_gate.gated_clk);
    end
    if (!held_differs) begin
      assert (u_original.held_tlp_count == u_mutant.held_tlp_count);
      assert (u_original.held_underrun_count == u_mutant.held_underrun_count);
      assert (u_original.held_error_count == u_mutant.held_error_count);
      assert (u_original.held_malformed_count == u_mutant.held_malformed_count);
    end
  end
`endif

endmodule
