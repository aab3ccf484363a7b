// Launch stage of the eight transmit lanes. The FIFO head is read into the
// lane registers (T2) when the start rule allows it and crd_hold was low at
// the last edge, and the launch registers (T3) at the pins take T2 one edge
// later, so a beat leaves two edges after the hold sample that let it go. The
// credits of each beat are added to the delivered counts as it leaves, and a
// TLP left open by a core reset is closed with one nullified dword.
module lane_launch
  import dongting_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           rst_early,
  input  logic           core_rst_in_tx,
  input  logic           scan_en,

  // tx FIFO read side
  input  logic           fifo_valid,
  input  logic [255:0]   fifo_data,
  input  logic [31:0]    fifo_ctl,
  input  beat_credits_t  fifo_credits,
  input  logic           fifo_may_start,
  output logic           fifo_read,

  // controller
  input  logic           crd_hold,
  output logic [255:0]   tx_data,
  output logic [31:0]    tx_ctl,
  output logic [7:0]     fwd_clk,

  // credits of TLPs that left without nullify
  output credit_counts_t delivered
);

  // lane 0 valid, last and nullify, with zero data
  localparam logic [31:0] NULLIFY_CTL = 32'((1 << CTL_VALID) | (1 << CTL_LAST) | (1 << CTL_NULLIFY));

  function automatic logic leaves_open(input logic [31:0] ctl, input logic open_before);
    logic open;
    open = open_before;
    for (int lane = 0; lane < LANES; lane++) begin
      if (ctl[4*lane + CTL_FIRST]) begin
        open = 1'b1;
      end
      if (ctl[4*lane + CTL_LAST]) begin
        open = 1'b0;
      end
    end
    return open;
  endfunction

  logic           hold_q;
  logic           open;
  logic           cut;
  logic           closing;
  logic           close_now;
  logic           run;
  logic [255:0]   lane_data;
  logic [31:0]    lane_ctl;
  beat_credits_t  lane_credits;
  logic [255:0]   launch_data;
  logic [31:0]    launch_ctl;

  // hold sample
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b1;
    end else begin
      hold_q <= crd_hold;
    end
  end

  // FIFO read
  assign closing = open & (core_rst_in_tx | cut);
  assign close_now = closing & !hold_q;
  assign fifo_read = fifo_valid & fifo_may_start & !hold_q & !closing;

  // Remember a core reset that cut the open TLP. The closing dword may wait
  // for crd_hold longer than the reset lasts.
  always_ff @(posedge clk) begin
    if (rst) begin
      cut <= 1'b0;
    end else if (close_now) begin
      cut <= 1'b0;
    end else if (open & core_rst_in_tx) begin
      cut <= 1'b1;
    end
  end

  // lane registers (T2)
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_data <= '0;
      lane_ctl <= '0;
      lane_credits <= '0;
      open <= 1'b0;
    end else if (fifo_read) begin
      lane_data <= fifo_data;
      lane_ctl <= fifo_ctl;
      lane_credits <= fifo_credits;
      open <= leaves_open(fifo_ctl, open);
    end else if (close_now) begin
      lane_data <= '0;
      lane_ctl <= NULLIFY_CTL;
      lane_credits <= '0;
      open <= 1'b0;
    end else begin
      lane_data <= '0;
      lane_ctl <= '0;
      lane_credits <= '0;
    end
  end

  // launch registers (T3), idle from the edge at which the reset acts
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      launch_data <= '0;
      launch_ctl <= '0;
    end else begin
      launch_data <= lane_data;
      launch_ctl <= lane_ctl;
    end
  end

  assign tx_data = launch_data;
  assign tx_ctl = launch_ctl;

  // delivered counts
  always_ff @(posedge clk) begin
    if (rst) begin
      delivered <= '0;
    end else begin
      delivered.posted_header <= delivered.posted_header + 8'(lane_credits.posted_header);
      delivered.posted_data <= delivered.posted_data + 12'(lane_credits.posted_data);
      delivered.nonposted_header <= delivered.nonposted_header + 8'(lane_credits.nonposted_header);
      delivered.nonposted_data <= delivered.nonposted_data + 12'(lane_credits.nonposted_data);
      delivered.completion_header <= delivered.completion_header + 8'(lane_credits.completion_header);
      delivered.completion_data <= delivered.completion_data + 12'(lane_credits.completion_data);
    end
  end

  // Gate the forwarded clocks from the early reset register, so the last
  // pulse is the one before the edge at which the lanes go idle.
  assign run = !(rst | rst_early);

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_clock
    clock_gate forward_gate (
      .clk         (clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (fwd_clk[lane])
    );
  end

endmodule
