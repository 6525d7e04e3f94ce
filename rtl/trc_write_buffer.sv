// Eight-flit write buffer in front of the payload and link bank write ports.
module trc_write_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         capture_next,       // a flit is at the link pins
  input  logic [127:0] flit_payload,

  input  logic         push_valid,
  input  logic [7:0]   push_slot,
  input  logic         push_link_valid,
  input  logic [7:0]   push_link_slot,
  input  logic         push_end,
  input  logic [1:0]   push_class,
  input  logic [22:0]  push_descriptor,

  output logic         pw_valid,
  output logic [7:0]   pw_slot,
  output logic [127:0] pw_data,
  input  logic         pw_accept,
  output logic         lw_valid,
  output logic [7:0]   lw_slot,
  output logic [31:0]  lw_data,
  input  logic         lw_accept,

  // Queue link writes, ahead of the link parts
  input  logic         chain_write_valid,
  input  logic [7:0]   chain_write_slot,
  input  logic [31:0]  chain_write_data,
  output logic         chain_write_done,
  output logic         lw_free,            // the port can load a write
  input  logic         lw_cancel,
  output logic         lw_chain,
  output logic         link_parts,         // link parts wait for the port

  // Append queue, loaded when a message's last flit retires
  output logic         append_valid,
  output logic [1:0]   append_class,
  output logic [22:0]  append_descriptor,
  output logic [7:0]   append_link,        // slot whose link entry ends the message
  output logic [7:0]   append_last,
  output logic         append_pending,     // that entry is still to be written
  input  logic         append_take,

  output logic [3:0]   count,
  output logic         retire,
  output logic         empty
);

  localparam int DEPTH = 8;

  // ENTRIES

  logic [3:0]   write_pointer;
  logic [3:0]   head_pointer;
  logic [3:0]   payload_pointer;   // next entry for the payload write port
  logic [2:0]   head_index;

  logic [127:0] entry_payload [DEPTH];
  logic [7:0]   entry_slot [DEPTH];
  logic [7:0]   entry_link_slot [DEPTH];
  logic         entry_linked [DEPTH];   // not the first flit of its message
  logic         entry_end [DEPTH];
  logic [1:0]   entry_class [DEPTH];
  logic [22:0]  entry_descriptor [DEPTH];
  logic [DEPTH-1:0] payload_waiting;
  logic [DEPTH-1:0] link_waiting;
  logic [DEPTH-1:0] payload_load;   // clock-gate enables

  assign count = write_pointer - head_pointer;
  assign head_index = head_pointer[2:0];

  // The last flit of a message leaves its link part to the queue append, which
  // writes it together with the link to the next message of the chain
  logic push_link_part;

  assign push_link_part = push_link_valid & !push_end;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry_slot[write_pointer[2:0]] <= push_slot;
      entry_link_slot[write_pointer[2:0]] <= push_link_slot;
      entry_linked[write_pointer[2:0]] <= push_link_valid;
      entry_end[write_pointer[2:0]] <= push_end;
      entry_class[write_pointer[2:0]] <= push_class;
      entry_descriptor[write_pointer[2:0]] <= push_descriptor;
    end
  end

  // Link parts, in entry order
  logic [3:0] link_write_pointer;
  logic [3:0] link_read_pointer;
  logic [2:0] link_entry [DEPTH];
  logic [7:0] link_slot [DEPTH];
  logic [7:0] link_next [DEPTH];

  // WRITE PORT STATE

  logic [2:0] pw_entry;
  logic [2:0] lw_entry;
  logic       lw_is_chain;

  logic pw_done;
  logic lw_part_done;
  logic pw_free;

  assign pw_done = pw_valid & pw_accept;
  assign lw_part_done = lw_valid & !lw_is_chain & lw_accept;
  assign pw_free = !pw_valid | pw_accept;
  assign lw_free = !lw_valid | lw_accept;

  // RETIREMENT

  // Each write of the head entry is either done already or done in this
  // cycle. Both cases are formed first and kept as nets, so that mapping
  // leaves the accepts, which arrive late from the bank controller, as the
  // last selects.
  logic head_payload_written;
  logic head_payload_at_port;
  logic head_link_written;
  logic head_link_at_port;
  logic head_end;
  logic append_full;

  assign head_payload_written = !payload_waiting[head_index];
  assign head_payload_at_port = pw_valid & (pw_entry == head_index);
  assign head_link_written = !link_waiting[head_index];
  assign head_link_at_port = lw_valid & !lw_is_chain & (lw_entry == head_index);
  assign head_end = entry_end[head_index];

  (* keep *) logic head_open;
  (* keep *) logic payload_ok [2];   // by pw_accept
  (* keep *) logic link_ok [2];      // by lw_accept

  assign head_open = (count != 4'd0) & !(head_end & append_full);
  assign payload_ok[0] = head_payload_written;
  assign payload_ok[1] = head_payload_written | head_payload_at_port;
  assign link_ok[0] = head_link_written;
  assign link_ok[1] = head_link_written | head_link_at_port;
  assign retire = head_open & payload_ok[pw_accept] & link_ok[lw_accept];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      head_pointer <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 4'(push_valid);
      head_pointer <= head_pointer + 4'(retire);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      payload_waiting <= '0;
      link_waiting <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push_valid && write_pointer[2:0] == 3'(entry)) begin
          payload_waiting[entry] <= 1'b1;
          link_waiting[entry] <= push_link_part;
        end else begin
          if (pw_done && pw_entry == 3'(entry)) begin
            payload_waiting[entry] <= 1'b0;
          end
          if (lw_part_done && lw_entry == 3'(entry)) begin
            link_waiting[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // APPEND QUEUE

  // A spare register behind the append register lets a last flit retire
  // while the append ahead of it waits for the link port, so the retirement
  // never waits on the accept of that port
  logic        spare_valid;
  logic [1:0]  spare_class;
  logic [22:0] spare_descriptor;
  logic [7:0]  spare_link;
  logic [7:0]  spare_last;
  logic        spare_pending;
  logic        append_in;
  logic        append_move;
  logic [7:0]  head_link;

  assign head_link = entry_linked[head_index] ? entry_link_slot[head_index] : entry_slot[head_index];
  assign append_full = spare_valid;
  assign append_in = retire & head_end;
  assign append_move = !append_valid | append_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      append_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (append_move) begin
      append_valid <= spare_valid | append_in;
      spare_valid <= spare_valid & append_in;
    end else begin
      spare_valid <= spare_valid | append_in;
    end
  end

  // The spare follows the head entry of the buffer while it is free or being
  // emptied, which keeps the retirement out of its load enable
  always_ff @(posedge clk) begin
    if (!spare_valid || append_move) begin
      spare_class <= entry_class[head_index];
      spare_descriptor <= entry_descriptor[head_index];
      spare_link <= head_link;
      spare_last <= entry_slot[head_index];
      spare_pending <= entry_linked[head_index];
    end
  end

  always_ff @(posedge clk) begin
    if (append_move) begin
      if (spare_valid) begin
        append_class <= spare_class;
        append_descriptor <= spare_descriptor;
        append_link <= spare_link;
        append_last <= spare_last;
        append_pending <= spare_pending;
      end else begin
        append_class <= entry_class[head_index];
        append_descriptor <= entry_descriptor[head_index];
        append_link <= head_link;
        append_last <= entry_slot[head_index];
        append_pending <= entry_linked[head_index];
      end
    end
  end

  // PAYLOAD STORE

  // The payload is copied from the pin register into the next free entry one
  // cycle before the flit is judged. A dropped flit leaves the entry unused.
  logic [2:0] write_index_next;
  logic       room_next;
  (* keep *) logic room_kept;    // kept so that the retirement is the last select
  (* keep *) logic room_freed;

  assign write_index_next = write_pointer[2:0] + 3'(push_valid);
  assign room_kept = (count + 4'(push_valid)) < 4'(DEPTH);
  assign room_freed = count + 4'(push_valid) <= 4'(DEPTH);
  assign room_next = retire ? room_freed : room_kept;

  always_ff @(posedge clk) begin
    if (reset) begin
      payload_load <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        payload_load[entry] <= capture_next & room_next & (write_index_next == 3'(entry));
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_payload
    logic gated_clk;

    trc_clock_gate u_gate (
      .clk         (clk),
      .enable      (payload_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [127:0] payload_field;

    always_ff @(posedge gated_clk) begin
      payload_field <= flit_payload;
    end

    assign entry_payload[entry] = payload_field;
  end

  // LINK PART QUEUE

  logic link_available;
  logic link_load;

  assign link_available = link_read_pointer != link_write_pointer;
  assign link_parts = link_available;
  assign link_load = lw_free & !chain_write_valid & link_available;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_write_pointer <= 4'd0;
      link_read_pointer <= 4'd0;
    end else begin
      link_write_pointer <= link_write_pointer + 4'(push_valid & push_link_part);
      link_read_pointer <= link_read_pointer + 4'(link_load);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid && push_link_part) begin
      link_entry[link_write_pointer[2:0]] <= write_pointer[2:0];
      link_slot[link_write_pointer[2:0]] <= push_link_slot;
      link_next[link_write_pointer[2:0]] <= push_slot;
    end
  end

  // PAYLOAD WRITE PORT

  logic payload_available;

  assign payload_available = payload_pointer != write_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      pw_valid <= 1'b0;
      payload_pointer <= 4'd0;
      pw_entry <= 3'd0;
      pw_slot <= 8'd0;
    end else if (pw_free) begin
      pw_valid <= payload_available;
      if (payload_available) begin
        payload_pointer <= payload_pointer + 4'd1;
        pw_entry <= payload_pointer[2:0];
        pw_slot <= entry_slot[payload_pointer[2:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pw_free && payload_available) begin
      pw_data <= entry_payload[payload_pointer[2:0]];
    end
  end

  // LINK WRITE PORT

  // Queue writes go ahead of link parts, because an offer waits for them
  assign chain_write_done = chain_write_valid & lw_free;

  // A cancelled queue write only empties the port, so the pop stays out of
  // the port's load decision
  always_ff @(posedge clk) begin
    if (reset) begin
      lw_valid <= 1'b0;
      lw_is_chain <= 1'b0;
      lw_entry <= 3'd0;
      lw_slot <= 8'd0;
      lw_data <= 32'd0;
    end else if (!lw_free) begin
      lw_valid <= !lw_cancel;
    end else begin
      if (chain_write_valid) begin
        lw_valid <= 1'b1;
        lw_is_chain <= 1'b1;
        lw_slot <= chain_write_slot;
        lw_data <= chain_write_data;
      end else begin
        lw_valid <= link_available;
        lw_is_chain <= 1'b0;
        lw_entry <= link_entry[link_read_pointer[2:0]];
        lw_slot <= link_slot[link_read_pointer[2:0]];
        lw_data <= {link_next[link_read_pointer[2:0]], 24'd0};
      end
    end
  end

  assign lw_chain = lw_valid & lw_is_chain;

  // STATUS

  assign empty = (count == 4'd0) & !lw_valid & !append_valid;

endmodule
