// Bank controller for one port's payload and link banks.
module trc_bank_ctrl (
  input  logic         clk,
  input  logic         reset,

  // Port write requests
  input  logic         pw_valid,
  input  logic [7:0]   pw_slot,
  input  logic [127:0] pw_data,
  output logic         pw_accept,
  input  logic         lw_valid,
  input  logic [7:0]   lw_slot,
  input  logic [31:0]  lw_data,
  output logic         lw_accept,

  // Discard descriptors
  input  logic         dd_valid,
  input  logic [7:0]   dd_head,
  input  logic [2:0]   dd_count,
  output logic         dd_accept,

  // Slot release and queue refill
  output logic         release_valid,
  output logic [7:0]   release_slot,
  output logic         refill_valid,
  output logic [1:0]   refill_class,
  output logic [31:0]  refill_entry,

  // Interleaver
  input  logic         start_valid,
  input  logic [22:0]  start_desc,
  input  logic [1:0]   start_class,
  input  logic         read_stall,
  output logic         read_valid,
  output logic [127:0] read_data,
  output logic         read_last,
  output logic         idle
);

  // DESCRIPTOR FIELDS

  logic [7:0]  start_head;
  logic [2:0]  start_length;   // payload flits minus 1
  logic [11:0] start_unused;   // source and sequence, used by the header only

  assign start_head = start_desc[7:0];
  assign start_length = start_desc[10:8];
  assign start_unused = start_desc[22:11];

  // WALK STATE

  logic       run_q;           // read_stall of the last cycle, inverted
  logic       read_busy_q;     // a message read has reads left
  logic       read_follow_q;   // the link bank output belongs to the message read
  logic       head_read_q;     // next message read is its head slot
  logic [7:0] walk_slot_q;
  logic [2:0] read_left_q;
  logic [1:0] class_q;

  logic       discard_busy_q;
  logic       discard_follow_q;   // the link bank output belongs to the discard walk
  logic [7:0] discard_slot_q;
  logic [2:0] discard_left_q;

  // BANK ACCESS

  logic         read_cycle;
  logic         discard_cycle;
  logic         link_read;
  logic         link_follow;
  logic [7:0]   link_next_slot;
  logic [7:0]   link_register_slot;
  logic [7:0]   link_address;
  logic [7:0]   payload_address;
  logic [31:0]  link_read_data;
  logic [127:0] payload_read_data;

  // Reads take the banks ahead of the port's writes. Both accepts are decoded
  // from this block's own flops in at most two gates, because the port uses
  // them in the same cycle.
  assign read_cycle = read_busy_q & run_q;
  assign discard_cycle = discard_busy_q & !read_cycle;
  assign link_read = read_cycle | discard_cycle;

  assign pw_accept = !read_cycle;
  assign lw_accept = !link_read;
  assign dd_accept = !discard_busy_q;

  // The next slot comes straight from the link bank output into both address
  // pins, so that a walk reads one slot every cycle. After a pause the slot
  // is taken from the flop that saved it.
  assign link_next_slot = link_read_data[31:24];
  assign link_follow = (read_cycle & read_follow_q) | (discard_cycle & discard_follow_q);

  always_comb begin
    if (read_cycle) begin
      link_register_slot = walk_slot_q;
    end else if (discard_cycle) begin
      link_register_slot = discard_slot_q;
    end else begin
      link_register_slot = lw_slot;
    end
  end

  assign link_address = link_follow ? link_next_slot : link_register_slot;

  always_comb begin
    if (read_cycle & read_follow_q) begin
      payload_address = link_next_slot;
    end else if (read_cycle) begin
      payload_address = walk_slot_q;
    end else begin
      payload_address = pw_slot;
    end
  end

  trc_sram_256x128 u_payload (
    .clk        (clk),
    .enable     (read_cycle | pw_valid),
    .write      (pw_valid & pw_accept),
    .address    (payload_address),
    .write_data (pw_data),
    .read_data  (payload_read_data)
  );

  trc_sram_256x32 u_link (
    .clk        (clk),
    .enable     (link_read | lw_valid),
    .write      (lw_valid & lw_accept),
    .address    (link_address),
    .write_data (lw_data),
    .read_data  (link_read_data)
  );

  // MESSAGE READ

  always_ff @(posedge clk) begin
    if (reset) begin
      run_q <= 1'b1;
      read_busy_q <= 1'b0;
      read_follow_q <= 1'b0;
      head_read_q <= 1'b0;
      walk_slot_q <= 8'd0;
      read_left_q <= 3'd0;
      class_q <= 2'd0;
    end else begin
      run_q <= !read_stall;
      if (start_valid) begin
        read_busy_q <= 1'b1;
        read_follow_q <= 1'b0;
        head_read_q <= 1'b1;
        walk_slot_q <= start_head;
        read_left_q <= start_length;
        class_q <= start_class;
      end else if (read_cycle) begin
        read_busy_q <= read_left_q != 3'd0;
        read_follow_q <= 1'b1;
        head_read_q <= 1'b0;
        read_left_q <= read_left_q - 3'd1;
      end else begin
        if (read_follow_q) begin
          walk_slot_q <= link_next_slot;
        end
        read_follow_q <= 1'b0;
      end
    end
  end

  // DISCARD WALK

  always_ff @(posedge clk) begin
    if (reset) begin
      discard_busy_q <= 1'b0;
      discard_follow_q <= 1'b0;
      discard_slot_q <= 8'd0;
      discard_left_q <= 3'd0;
    end else begin
      if (dd_valid & dd_accept) begin
        discard_busy_q <= 1'b1;
        discard_follow_q <= 1'b0;
        discard_slot_q <= dd_head;
        discard_left_q <= dd_count;
      end else if (discard_cycle) begin
        discard_busy_q <= discard_left_q != 3'd0;
        discard_follow_q <= 1'b1;
        discard_left_q <= discard_left_q - 3'd1;
      end else begin
        if (discard_follow_q) begin
          discard_slot_q <= link_next_slot;
        end
        discard_follow_q <= 1'b0;
      end
    end
  end

  // PAYLOAD OUTPUT

  logic         capture_q;
  logic         capture_last_q;
  logic         read_valid_q;
  logic         read_last_q;
  logic [127:0] read_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_q <= 1'b0;
      capture_last_q <= 1'b0;
      read_valid_q <= 1'b0;
      read_last_q <= 1'b0;
    end else begin
      capture_q <= read_cycle;
      capture_last_q <= read_cycle & (read_left_q == 3'd0);
      read_valid_q <= capture_q;
      read_last_q <= capture_last_q;
    end
  end

  always_ff @(posedge clk) begin
    read_data_q <= payload_read_data;
  end

  assign read_valid = read_valid_q;
  assign read_data = read_data_q;
  assign read_last = read_last_q;

  // RELEASE AND REFILL

  logic       release_valid_q;
  logic [7:0] release_slot_q;
  logic       refill_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid_q <= 1'b0;
      release_slot_q <= 8'd0;
      refill_valid_q <= 1'b0;
    end else begin
      release_valid_q <= link_read;
      if (link_read) begin
        release_slot_q <= link_address;
      end
      refill_valid_q <= read_cycle & ((read_left_q == 3'd1) | (head_read_q & (read_left_q == 3'd0)));
    end
  end

  assign release_valid = release_valid_q;
  assign release_slot = release_slot_q;

  // The queue link of a message is in the entry of its last slot but one, or
  // of its only slot. That entry is passed on straight from the macro output
  // in the cycle after its read, so that the port can load the next chain
  // head of a one-flit message in time for a pop two cycles after the last.
  assign refill_valid = refill_valid_q;
  assign refill_class = class_q;
  assign refill_entry = link_read_data;

  // IDLE

  logic idle_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= !(start_valid | read_busy_q | capture_q | read_valid_q
                  | (dd_valid & dd_accept) | discard_busy_q | release_valid_q | refill_valid_q);
    end
  end

  assign idle = idle_q;

  // CHECKS

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(start_valid && read_busy_q));
    end
  end

endmodule
