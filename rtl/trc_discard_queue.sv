// Discard descriptors of abandoned messages, waiting for their link writes.
module trc_discard_queue (
  input  logic              clk,
  input  logic              reset,
  input  logic              push_valid,
  input  logic [7:0]        push_head,
  input  logic [2:0]        push_count,
  input  logic [3:0]        link_pending,   // link parts still to be written
  input  logic              link_done,
  input  logic              dd_accept,
  input  logic signed [7:0] room,
  input  logic [3:0]        offered_slots,
  output logic              dd_valid,
  output logic [7:0]        dd_head,
  output logic [2:0]        dd_count,
  output logic              ready_next,
  output logic              empty
);

  localparam int DEPTH = 64;

  logic [7:0] entry_head [DEPTH];
  logic [2:0] entry_count [DEPTH];
  logic [3:0] entry_fence [DEPTH];   // older link parts that the walk must wait for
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

  // The walk follows the slot links, so every link part written before the
  // message was abandoned must be in the bank first
  logic [3:0] entry_fence_next [DEPTH];

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (link_done && entry_fence[entry] != 4'd0) begin
        entry_fence_next[entry] = entry_fence[entry] - 4'd1;
      end else begin
        entry_fence_next[entry] = entry_fence[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push_valid && write_pointer[5:0] == 6'(entry)) begin
        entry_head[entry] <= push_head;
        entry_count[entry] <= push_count;
        entry_fence[entry] <= link_pending - 4'(link_done);
      end else begin
        entry_fence[entry] <= entry_fence_next[entry];
      end
    end
  end

  // OFFER

  logic [5:0] read_index_next;
  logic [3:0] walk_slots;

  assign read_index_next = read_pointer[5:0] + 6'(taken);
  assign ready_next = (count != 7'(taken)) & (entry_fence_next[read_index_next] == 4'd0);
  assign walk_slots = {1'b0, entry_count[read_index_next]} + 4'd1;

  // No message is offered while a walk is ready, so only last cycle's
  // message offer can meet this one at the banks
  always_ff @(posedge clk) begin
    if (reset) begin
      dd_valid <= 1'b0;
    end else begin
      dd_valid <= ready_next & ($signed({3'd0, 5'(offered_slots) + 5'(walk_slots)}) <= room);
    end
  end

  always_ff @(posedge clk) begin
    dd_head <= entry_head[read_index_next];
    dd_count <= entry_count[read_index_next];
  end

  assign empty = count == 7'd0;

endmodule
