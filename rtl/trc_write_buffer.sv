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
  input  logic [7:0]   push_second,

  output logic         pw_valid,
  output logic [7:0]   pw_slot,
  output logic [127:0] pw_data,
  input  logic         pw_accept,
  output logic         lw_valid,
  output logic [7:0]   lw_slot,
  output logic [31:0]  lw_data,
  input  logic         lw_accept,

  output logic [1:0]   append_class,
  output logic [22:0]  append_descriptor,
  output logic [7:0]   append_second,
  input  logic         append_write_needed,
  input  logic [7:0]   append_write_slot,
  input  logic [31:0]  append_write_data,
  output logic         append_fire,
  output logic         lw_append_pending,
  input  logic         lw_cancel,

  output logic [3:0]   count,
  output logic [3:0]   link_pending,
  output logic         link_done,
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
  logic         entry_end [DEPTH];
  logic [1:0]   entry_class [DEPTH];
  logic [22:0]  entry_descriptor [DEPTH];
  logic [7:0]   entry_second [DEPTH];
  logic [DEPTH-1:0] payload_waiting;
  logic [DEPTH-1:0] link_waiting;
  logic [DEPTH-1:0] payload_load;   // clock-gate enables

  assign count = write_pointer - head_pointer;
  assign head_index = head_pointer[2:0];

  // Link parts, in entry order
  logic [3:0] link_write_pointer;
  logic [3:0] link_read_pointer;
  logic [2:0] link_entry [DEPTH];
  logic [7:0] link_slot [DEPTH];
  logic [7:0] link_next [DEPTH];

  // WRITE PORT STATE

  logic [2:0] pw_entry;
  logic [2:0] lw_entry;
  logic       lw_is_append;

  logic pw_done;
  logic lw_part_done;
  logic pw_free;
  logic lw_free;

  assign pw_done = pw_valid & pw_accept;
  assign lw_part_done = lw_valid & lw_accept & !lw_is_append;
  assign pw_free = !pw_valid | pw_accept;
  assign lw_free = !lw_valid | lw_accept | lw_cancel;

  // RETIREMENT

  logic payload_ok;
  logic link_ok;
  logic head_done;
  logic retire;
  logic append_load;

  assign payload_ok = !payload_waiting[head_index] | (pw_done & (pw_entry == head_index));
  assign link_ok = !link_waiting[head_index] | (lw_part_done & (lw_entry == head_index));
  assign head_done = (count != 4'd0) & payload_ok & link_ok;

  assign append_class = entry_class[head_index];
  assign append_descriptor = entry_descriptor[head_index];
  assign append_second = entry_second[head_index];

  // An end flit retires together with its queue append, which may need the
  // link write port in the same cycle
  assign retire = head_done & (!entry_end[head_index] | !append_write_needed | lw_free);
  assign append_fire = retire & entry_end[head_index];
  assign append_load = append_fire & append_write_needed;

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
    if (push_valid) begin
      entry_slot[write_pointer[2:0]] <= push_slot;
      entry_end[write_pointer[2:0]] <= push_end;
      entry_class[write_pointer[2:0]] <= push_class;
      entry_descriptor[write_pointer[2:0]] <= push_descriptor;
      entry_second[write_pointer[2:0]] <= push_second;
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
          link_waiting[entry] <= push_link_valid;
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

  // PAYLOAD STORE

  // The payload is copied from the pin register into the next free entry one
  // cycle before the flit is judged. A dropped flit leaves the entry unused.
  logic [2:0] write_index_next;
  logic       room_next;

  assign write_index_next = write_pointer[2:0] + 3'(push_valid);
  assign room_next = (count + 4'(push_valid) - 4'(retire)) < 4'(DEPTH);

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
  assign link_load = lw_free & !append_load & link_available;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_write_pointer <= 4'd0;
      link_read_pointer <= 4'd0;
    end else begin
      link_write_pointer <= link_write_pointer + 4'(push_valid & push_link_valid);
      link_read_pointer <= link_read_pointer + 4'(link_load);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid && push_link_valid) begin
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

  // Queue appends go ahead of link parts, because the retiring entry waits
  // for them
  always_ff @(posedge clk) begin
    if (reset) begin
      lw_valid <= 1'b0;
      lw_is_append <= 1'b0;
      lw_entry <= 3'd0;
      lw_slot <= 8'd0;
      lw_data <= 32'd0;
    end else if (append_load) begin
      lw_valid <= 1'b1;
      lw_is_append <= 1'b1;
      lw_slot <= append_write_slot;
      lw_data <= append_write_data;
    end else if (lw_free) begin
      lw_valid <= link_available;
      if (link_available) begin
        lw_is_append <= 1'b0;
        lw_entry <= link_entry[link_read_pointer[2:0]];
        lw_slot <= link_slot[link_read_pointer[2:0]];
        lw_data <= {link_next[link_read_pointer[2:0]], 24'd0};
      end
    end
  end

  assign lw_append_pending = lw_valid & lw_is_append;

  // STATUS

  assign link_pending = (link_write_pointer - link_read_pointer) + 4'(lw_valid & !lw_is_append);
  assign link_done = lw_part_done;
  assign empty = (count == 4'd0) & !lw_valid;

endmodule
