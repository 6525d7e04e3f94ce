// Free slot bitmap with a two-stage search that keeps a short FIFO of free slots.
module trc_slot_allocator (
  input  logic       clk,
  input  logic       reset,
  input  logic       release_valid,
  input  logic [7:0] release_slot,
  input  logic       take,
  output logic       slot_valid,
  output logic [7:0] slot,
  output logic [8:0] free_slots
);

  localparam int DEPTH = 4;

  logic [255:0] free_map;

  // SEARCH STAGE A: FIRST GROUP OF 16 WITH A FREE SLOT

  logic        search_valid;
  logic        search_found;
  logic [3:0]  search_group;
  logic [15:0] search_group_select;   // one-hot
  logic [15:0] search_bits;           // free slots of that group

  logic [15:0] group_any;
  logic [15:0] group_first;
  logic [15:0] group_bits;
  logic [3:0]  group_number;
  logic        search_issue;
  logic        fifo_push;
  logic [2:0]  fifo_count;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |free_map[16 * group +: 16];
    end
  end

  always_comb begin
    logic lower_any;
    lower_any = 1'b0;
    for (int group = 0; group < 16; group++) begin
      group_first[group] = group_any[group] & !lower_any;
      lower_any = lower_any | group_any[group];
    end
  end

  always_comb begin
    group_bits = 16'd0;
    group_number = 4'd0;
    for (int group = 0; group < 16; group++) begin
      group_bits = group_bits | (free_map[16 * group +: 16] & {16{group_first[group]}});
      group_number = group_number | (4'(group) & {4{group_first[group]}});
    end
  end

  // A search is started only in a cycle without a stage B result, so that
  // stage A always sees the bitmap after the last slot was taken out.
  assign search_issue = !fifo_push & (fifo_count < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      search_valid <= 1'b0;
      search_found <= 1'b0;
    end else begin
      search_valid <= search_issue;
      search_found <= search_issue & (|group_any);
    end
  end

  always_ff @(posedge clk) begin
    search_group <= group_number;
    search_group_select <= group_first;
    search_bits <= group_bits;
  end

  // SEARCH STAGE B: FIRST FREE SLOT OF THE GROUP

  logic [15:0]  bit_first;
  logic [3:0]   bit_number;
  logic [255:0] found_map;
  logic [255:0] release_map;

  always_comb begin
    logic lower_any;
    lower_any = 1'b0;
    bit_number = 4'd0;
    for (int index = 0; index < 16; index++) begin
      bit_first[index] = search_bits[index] & !lower_any;
      lower_any = lower_any | search_bits[index];
      bit_number = bit_number | (4'(index) & {4{bit_first[index]}});
    end
  end

  assign fifo_push = search_valid & search_found;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      found_map[16 * group +: 16] = bit_first & {16{search_group_select[group] & fifo_push}};
    end
  end

  always_comb begin
    release_map = 256'd0;
    release_map[release_slot] = release_valid;
  end

  // BITMAP

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= {256{1'b1}};
    end else begin
      free_map <= (free_map & ~found_map) | release_map;
    end
  end

  // SLOT FIFO

  logic [7:0] fifo_slot [DEPTH];
  logic [1:0] fifo_read;
  logic [1:0] fifo_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      fifo_read <= fifo_read + 2'(take);
      fifo_write <= fifo_write + 2'(fifo_push);
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_slot[fifo_write] <= {search_group, bit_number};
    end
  end

  assign slot_valid = fifo_count != 3'd0;
  assign slot = fifo_slot[fifo_read];

  // FREE COUNT

  always_ff @(posedge clk) begin
    if (reset) begin
      free_slots <= 9'd256;
    end else begin
      free_slots <= free_slots + 9'(release_valid) - 9'(take);
    end
  end

endmodule
