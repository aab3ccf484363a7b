// Four-state check of the netlist: control outputs are known after reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.8888;
  localparam real TX_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;

  // Minimum reset length of core_rst_n and ring_rst_n, which also covers
  // the 16 tx_clk cycles of tx_rst_n
  localparam int RESET_RING_CYCLES = 4;
  localparam int REPORT_LIMIT = 10;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic tx_clock_on = 1'b1;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire [3:0]   xbar_tready;
  wire [3:0]   xbar_np_ready;
  wire [255:0] tx_data;
  wire [31:0]  tx_ctl;
  wire [7:0]   fwd_clk;
  wire         ring_out_valid;
  wire [63:0]  ring_out_word;
  wire [15:0]  scan_out;

  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  always #(TX_PERIOD_NS / 2) tx_clk = tx_clock_on && !tx_clk;
  always #(RING_PERIOD_NS / 2) ring_clk = !ring_clk;

  // Idle inputs in functional mode
  dongting_egress dut (
    .xbar_tvalid    (4'b0),
    .xbar_tready    (xbar_tready),
    .xbar_tfirst    (4'b0),
    .xbar_tdata     (1024'b0),
    .xbar_tkeep     (32'b0),
    .xbar_tlast     (4'b0),
    .xbar_tsrc      (12'b0),
    .xbar_tclass    (8'b0),
    .xbar_terr      (4'b0),
    .xbar_np_ready  (xbar_np_ready),
    .tx_data        (tx_data),
    .tx_ctl         (tx_ctl),
    .fwd_clk        (fwd_clk),
    .crd_ph         (8'b0),
    .crd_pd         (12'b0),
    .crd_nph        (8'b0),
    .crd_npd        (12'b0),
    .crd_cplh       (8'b0),
    .crd_cpld       (12'b0),
    .crd_hold       (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_word   (64'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_word  (ring_out_word),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  wire [64:0] control = {xbar_tready, xbar_np_ready, tx_ctl, fwd_clk, ring_out_valid, scan_out};

  logic checking = 1'b0;
  int errors = 0;
  int samples = 0;

  function automatic void check(string when);
    samples++;
    if ($isunknown(control)) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("RESET X FAIL %s at %0.3f ns: xbar_tready %b xbar_np_ready %b tx_ctl %b fwd_clk %b ring_out_valid %b scan_out %b",
                 when, $realtime, xbar_tready, xbar_np_ready, tx_ctl, fwd_clk, ring_out_valid, scan_out);
      end
    end
  endfunction

  // Every change of a control output, and every clock edge
  always @(control) begin
    if (checking) begin
      check("change");
    end
  end

  always @(core_clk or tx_clk) begin
    if (checking) begin
      check("clock edge");
    end
  end

  initial begin
    int check_ring_cycles;
    if (!$value$plusargs("check_ring_cycles=%d", check_ring_cycles)) begin
      check_ring_cycles = 16;
    end

    // cases of scan.mk: a skipped reset is never asserted, and a stopped
    // tx_clk stays low until the resets are released
    if ($test$plusargs("skip_core_reset")) core_rst_n = 1'b1;
    if ($test$plusargs("skip_tx_reset")) tx_rst_n = 1'b1;
    if ($test$plusargs("skip_ring_reset")) ring_rst_n = 1'b1;
    if ($test$plusargs("stop_tx_clock")) tx_clock_on = 1'b0;
    $display("reset x: core_rst_n %b, tx_rst_n %b, ring_rst_n %b, tx_clk %s until release", core_rst_n, tx_rst_n, ring_rst_n,
             tx_clock_on ? "running" : "stopped");

    // Flops start unknown, so the outputs do too before the resets act
    #(CORE_PERIOD_NS / 4);
    $display("reset x: control outputs at %0.3f ns: %b", $realtime, control);

    #(RESET_RING_CYCLES * RING_PERIOD_NS - CORE_PERIOD_NS / 4);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tx_clock_on = 1'b1;
    $display("reset x: resets released at %0.3f ns after %0d ring_clk cycles", $realtime, RESET_RING_CYCLES);

    checking = 1'b1;
    check("release");
    repeat (check_ring_cycles) @(posedge ring_clk);
    #(RING_PERIOD_NS / 2);
    checking = 1'b0;

    $display("reset x: %0d samples over %0d ring_clk cycles after release, %0d with an unknown control output",
             samples, check_ring_cycles, errors);
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL %0d samples", errors);
    end
    $finish;
  end

endmodule
