// Discard descriptors of abandoned messages, waiting for their bank writes.
module trc_discard_queue (
  input  logic       clk,
  input  logic       reset,
  input  logic       push_valid,
  input  logic [7:0] push_head,
  input  logic [2:0] push_count,
  input  logic [3:0] buffer_count,    // write buffer entries, all ahead of the walk
  input  logic       retire,
  input  logic       dd_accept,
  input  logic       budget,
  output logic       dd_valid,
  output logic [7:0] dd_head,
  output logic [2:0] dd_count,
  output logic       ready_soon,     // the head is ready now or after one retirement
  output logic       high,           // occupancy at or above HIGH_MARK, registered
  output logic       empty
);

  localparam int DEPTH = 64;
  localparam logic [6:0] HIGH_MARK = 7'd48;   // link hold threshold, 58 entries at worst

  logic [7:0] entry_head [DEPTH];
  logic [2:0] entry_count [DEPTH];
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] count;
  logic       taken;

  assign count = write_pointer - read_pointer;
  assign taken = dd_valid & dd_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
    end else begin
      write_pointer <= write_pointer + 7'(push_valid);
      read_pointer <= read_pointer + 7'(taken);
    end
  end

  // FENCES

  // The walk follows the slot links and frees the slots, so every payload and
  // link write of the message must be in the banks first. Each entry counts
  // the buffer entries present at the abandon, less those retired since. The
  // retirement is taken from its register to keep the accepts out of the 64
  // entries.
  logic [3:0] entry_fence [DEPTH];
  logic       retired;

  always_ff @(posedge clk) begin
    if (reset) begin
      retired <= 1'b0;
    end else begin
      retired <= retire;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push_valid && write_pointer[5:0] == 6'(entry)) begin
        entry_fence[entry] <= buffer_count;
      end else if (retired && entry_fence[entry] != 4'd0) begin
        entry_fence[entry] <= entry_fence[entry] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry_head[write_pointer[5:0]] <= push_head;
      entry_count[write_pointer[5:0]] <= push_count;
    end
  end

  // OFFER

  // The descriptor registers show the head entry one cycle after it arrives,
  // and one cycle after a walk is taken
  logic [5:0] read_index;
  logic [3:0] head_fence;
  logic       head_loaded;
  logic       head_ready;
  logic       ready_next;

  assign read_index = read_pointer[5:0];
  assign head_fence = entry_fence[read_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      head_loaded <= 1'b0;
    end else begin
      head_loaded <= (count != 7'd0) & !taken;
    end
  end

  assign head_ready = head_loaded & ((head_fence == 4'd0) | ((head_fence == 4'd1) & retired));
  assign ready_next = head_ready & !taken;
  assign ready_soon = head_loaded & (head_fence[3:1] == 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      dd_valid <= 1'b0;
    end else begin
      dd_valid <= ready_next & budget;
    end
  end

  always_ff @(posedge clk) begin
    dd_head <= entry_head[read_index];
    dd_count <= entry_count[read_index];
  end

  assign empty = count == 7'd0;

  // HIGH MARK

  // The port holds the link while the flag is 1. It is taken from the
  // pointers alone, one cycle late, to keep dd_accept out of the compare.
  always_ff @(posedge clk) begin
    if (reset) begin
      high <= 1'b0;
    end else begin
      high <= count >= HIGH_MARK;
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push_valid && count == 7'(DEPTH)));
    end
  end

endmodule
