// Clocks and resets of the ring node's environment, as the specification gives them
module environment #(
  parameter MIN_CORE_EDGES = 8,
  parameter MIN_RESET_RING_EDGES = 4
) (
  input core_clk,
  input ring_clk,
  input core_rst_n,
  input ring_rst_n,
  output reg core_low_seen = 1'b0,
  output reg ring_low_seen = 1'b0
);

  reg       powered = 1'b0;
  reg       core_past = 1'b0;
  reg       ring_past = 1'b0;
  reg       core_rst_n_past = 1'b1;
  reg       ring_rst_n_past = 1'b1;
  reg [4:0] core_edges = 5'd31;
  reg [2:0] core_reset_edges = 3'd0;
  reg [2:0] ring_reset_edges = 3'd0;

  wire core_rise = core_clk && !core_past;
  wire ring_rise = ring_clk && !ring_past;

  always @($global_clock) begin
    powered <= 1'b1;
    core_low_seen <= core_low_seen || !core_clk;
    ring_low_seen <= ring_low_seen || !ring_clk;
    core_past <= core_clk;
    ring_past <= ring_clk;
    core_rst_n_past <= core_rst_n;
    ring_rst_n_past <= ring_rst_n;

    if (ring_rise) begin
      core_edges <= 5'd0;
    end else if (core_rise && core_edges != 5'd31) begin
      core_edges <= core_edges + 5'd1;
    end

    if (core_rst_n) begin
      core_reset_edges <= 3'd0;
    end else if (ring_rise && core_reset_edges != 3'd7) begin
      core_reset_edges <= core_reset_edges + 3'd1;
    end

    if (ring_rst_n) begin
      ring_reset_edges <= 3'd0;
    end else if (ring_rise && ring_reset_edges != 3'd7) begin
      ring_reset_edges <= ring_reset_edges + 3'd1;
    end
  end

  // power-up with both resets asserted
  always @* begin
    if (!powered) begin
      assume (!core_rst_n && !ring_rst_n);
    end
  end

  // core_clk toggles in every step, and each ring_clk cycle holds at least
  // MIN_CORE_EDGES of its rising edges (1.125 GHz against 100 MHz gives 11 or 12)
  always @* begin
    assume (core_clk != core_past);
    if (ring_rise) begin
      assume (core_edges >= MIN_CORE_EDGES);
    end
  end

  // each reset is held for at least its minimum length
  always @* begin
    if (core_rst_n && !core_rst_n_past) begin
      assume (core_reset_edges >= MIN_RESET_RING_EDGES);
    end
    if (ring_rst_n && !ring_rst_n_past) begin
      assume (ring_reset_edges >= MIN_RESET_RING_EDGES);
    end
  end

endmodule
