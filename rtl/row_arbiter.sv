// Round-robin grant among the channels, where a channel with precedence wins outright
module row_arbiter
  import dongting_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic [CHANNELS-1:0] request,
  input  logic [CHANNELS-1:0] precedence,
  output logic [CHANNELS-1:0] grant
);

  // ahead[c][d] is set while channel d comes before channel c in the round-robin
  // order. We keep the order as a registered matrix so that a grant is two gate
  // levels deep instead of a ripple through every offset.
  logic [CHANNELS-1:0][CHANNELS-1:0] ahead;
  logic [CHANNELS-1:0][CHANNELS-1:0] ahead_next;
  logic [CHANNELS-1:0]               urgent;
  logic                              any_urgent;

  assign urgent = request & precedence;
  assign any_urgent = |urgent;

  // precedence first, lowest channel if ever more than one
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [CHANNELS-1:0] lower;

      lower = (CHANNELS'(1) << channel) - CHANNELS'(1);
      if (any_urgent) begin
        grant[channel] = urgent[channel] && !(|(urgent & lower));
      end else begin
        grant[channel] = request[channel] && !(|(request & ahead[channel]));
      end
    end
  end

  // order after a grant starts with the channel above the winner
  always_comb begin
    ahead_next = '0;
    for (int winner = 0; winner < CHANNELS; winner++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int other = 0; other < CHANNELS; other++) begin
          if (grant[winner] && (other + CHANNELS - winner - 1) % CHANNELS < (channel + CHANNELS - winner - 1) % CHANNELS) begin
            ahead_next[channel][other] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int other = 0; other < CHANNELS; other++) begin
          ahead[channel][other] <= other < channel;
        end
      end
    end else if (|grant) begin
      ahead <= ahead_next;
    end
  end

endmodule
