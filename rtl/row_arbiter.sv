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

  logic [CHANNELS-1:0] last_grant;
  logic [CHANNELS-1:0] urgent;
  logic                found;

  assign urgent = request & precedence;

  always_comb begin
    grant = '0;
    found = 1'b0;

    // precedence first, lowest channel if ever more than one
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (urgent[channel] && !found) begin
        grant[channel] = 1'b1;
        found = 1'b1;
      end
    end

    // then the first request after the last grant
    for (int offset = 1; offset <= CHANNELS; offset++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (last_grant[(channel + CHANNELS - offset) % CHANNELS] && request[channel] && !found) begin
          grant[channel] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= CHANNELS'(1) << (CHANNELS - 1);
    end else if (|grant) begin
      last_grant <= grant;
    end
  end

endmodule
