// Eight-beat FIFO from the aligner on core_clk to the lanes on tx_clk. Each
// entry is a flop bank behind its own clock gate, and the Gray pointers cross
// through two-stage synchronizers in both directions. The read side also
// applies the start rule, which keeps a TLP whose last dword is not here yet
// from being started until enough of it is buffered to leave without a gap.
module tx_fifo
  import dongting_pkg::*;
(
  // write side, core_clk
  input  logic           core_clk,
  input  logic           core_side_rst,
  input  logic           scan_en,
  input  logic           write_valid,
  input  logic [255:0]   write_data,
  input  logic [31:0]    write_ctl,
  input  beat_credits_t  write_credits,
  output logic           write_full,

  // read side, tx_clk
  input  logic           tx_clk,
  input  logic           tx_side_rst,
  output logic           read_valid,
  output logic [255:0]   read_data,
  output logic [31:0]    read_ctl,
  output beat_credits_t  read_credits,
  output logic           read_may_start,
  input  logic           read_enable
);

  localparam int ENTRIES = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] code);
    logic [3:0] value;
    value[3] = code[3];
    for (int position = 2; position >= 0; position--) begin
      value[position] = value[position + 1] ^ code[position];
    end
    return value;
  endfunction

  // A beat leaves a TLP open when its last first dword comes after its last
  // last dword. A TLP has at least three dwords, so the two never share a lane.
  function automatic logic leaves_open(input logic [31:0] ctl);
    logic open;
    open = 1'b0;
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

  function automatic logic holds_last(input logic [31:0] ctl);
    logic found;
    found = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      found = found | ctl[4*lane + CTL_LAST];
    end
    return found;
  endfunction

  logic [3:0]                  write_pointer;
  logic [3:0]                  write_gray;
  logic [3:0]                  read_gray_synced;
  logic                        write_accept;
  logic [3:0]                  read_pointer;
  logic [3:0]                  read_gray;
  logic [3:0]                  write_gray_synced;
  logic [3:0]                  write_pointer_synced;
  logic [3:0]                  readable;
  logic [2:0]                  next_index;
  logic                        head_continues;
  logic                        head_leaves_open;
  logic                        next_holds_last;
  logic [ENTRIES-1:0][255:0]   entry_data;
  logic [ENTRIES-1:0][31:0]    entry_ctl;
  beat_credits_t [ENTRIES-1:0] entry_credits;

  // write pointer
  assign write_full = core_side_rst | (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign write_accept = write_valid & !write_full;

  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= to_gray(write_pointer + 4'd1);
    end
  end

  // entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : fifo_entry
    logic          entry_clk;
    logic [255:0]  data;
    logic [31:0]   ctl;
    beat_credits_t credits;

    clock_gate entry_gate (
      .clk         (core_clk),
      .enable      (write_accept & (write_pointer[2:0] == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
      ctl <= write_ctl;
      credits <= write_credits;
    end

    assign entry_data[entry] = data;
    assign entry_ctl[entry] = ctl;
    assign entry_credits[entry] = credits;
  end

  // pointer synchronizers
  for (genvar position = 0; position < 4; position++) begin : pointer_sync
    sync_bit write_gray_sync (
      .clk (tx_clk),
      .d   (write_gray[position]),
      .q   (write_gray_synced[position])
    );

    sync_bit read_gray_sync (
      .clk (core_clk),
      .d   (read_gray[position]),
      .q   (read_gray_synced[position])
    );
  end

  // read pointer
  assign write_pointer_synced = from_gray(write_gray_synced);
  assign readable = write_pointer_synced - read_pointer;
  assign read_valid = !tx_side_rst & (readable != 4'd0);

  always_ff @(posedge tx_clk) begin
    if (tx_side_rst) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable & read_valid) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray <= to_gray(read_pointer + 4'd1);
    end
  end

  // head entry
  assign read_data = entry_data[read_pointer[2:0]];
  assign read_ctl = entry_ctl[read_pointer[2:0]];
  assign read_credits = entry_credits[read_pointer[2:0]];

  // Start rule. A head that carries on a TLP from the beat before always
  // goes, even when it also opens the next TLP, because holding it would leave
  // a gap inside the TLP already on the lanes.
  assign next_index = read_pointer[2:0] + 3'd1;
  assign head_continues = read_ctl[CTL_VALID] & !read_ctl[CTL_FIRST];
  assign head_leaves_open = leaves_open(read_ctl);
  assign next_holds_last = holds_last(entry_ctl[next_index]);
  assign read_may_start = read_valid & (head_continues | !head_leaves_open | (readable >= 4'd3) | ((readable == 4'd2) & next_holds_last));

endmodule
