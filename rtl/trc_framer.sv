// Egress framer that fills memory bursts or builds trace frames with a CRC-32.
module trc_framer (
  input  logic         clk,
  input  logic         reset,
  input  logic         sink_trace,          // taken at a message boundary
  input  logic [15:0]  flush_idle,
  output logic [15:0]  dropped,
  input  logic         egress_valid,
  input  logic [127:0] egress_data,
  input  logic         egress_last,
  output logic         egress_ready,
  output logic         mem_write_valid,
  output logic [1:0]   mem_write_offset,
  output logic [127:0] mem_write_data,
  output logic         mem_write_commit,
  input  logic         mem_write_space,
  input  logic         mem_sink_reset,
  input  logic         mem_write_rollback,
  output logic         trace_write_valid,
  output logic [4:0]   trace_write_offset,
  output logic [63:0]  trace_write_data,
  output logic         trace_write_commit,
  output logic [4:0]   trace_commit_size,
  input  logic         trace_write_space,
  input  logic         trace_sink_reset,
  input  logic         trace_write_rollback
);

  localparam logic [127:0] FILLER = 128'd2;   // count report with zero fields
  localparam logic [15:0]  FRAME_START = 16'hA55A;
  localparam logic [15:0]  FRAME_END = 16'h5AA5;

  typedef enum logic [2:0] {
    TRACE_IDLE,
    TRACE_LOW,
    TRACE_HIGH,
    TRACE_HEADER,
    TRACE_TRAILER,
    TRACE_DISCARD
  } trace_state_t;

  // INPUT BUFFER

  logic [1:0][128:0] entries;
  logic [1:0]        entry_count;
  logic [1:0]        count_next;
  logic              write_index;
  logic              read_index;
  logic [127:0]      head_data;
  logic              head_last;
  logic              head_valid;
  logic              push;
  logic              pop;

  // egress_ready is a register, so two entries keep one flit a cycle moving.
  // The entries stay where they were written and only the indices move, so
  // a pop never reaches the 128-bit registers.
  assign head_valid = entry_count != 2'd0;
  assign {head_last, head_data} = entries[read_index];
  assign push = egress_valid && egress_ready;
  assign count_next = entry_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_count <= '0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      egress_ready <= 1'b0;
    end else begin
      entry_count <= count_next;
      egress_ready <= count_next != 2'd2;
      if (push) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic [128:0] entry_q;

    always_ff @(posedge clk) begin
      if (push && write_index == 1'(entry)) begin
        entry_q <= {egress_last, egress_data};
      end
    end

    assign entries[entry] = entry_q;
  end

  // MESSAGE SINK

  logic         message_open;               // started, last flit still to come
  logic         message_trace;
  logic         head_trace;
  logic         trace_start;

  assign head_trace = message_open ? message_trace : sink_trace;

  // A trace message is tied to its sink by its first word, a cycle before
  // the flit leaves the buffer, so a change of sink_trace in between is
  // ignored.
  always_ff @(posedge clk) begin
    if (reset) begin
      message_open <= 1'b0;
      message_trace <= 1'b0;
    end else if (pop) begin
      message_open <= !head_last;
      message_trace <= head_trace;
    end else if (trace_start) begin
      message_open <= 1'b1;
      message_trace <= 1'b1;
    end
  end

  // MEMORY BURSTS

  logic [1:0]  mem_position;
  logic        mem_padding;
  logic [15:0] mem_idle;
  logic        mem_flush_due;
  logic        mem_fill;
  logic        mem_take;
  logic        mem_write;
  logic        mem_drop;
  logic        mem_open;
  logic        mem_repair;
  logic        mem_discard;                 // rest of a message cut by a sink reset
  logic        mem_discard_pop;
  logic [3:0]  mem_owed;                    // payload flits owed by the message written
  logic [3:0]  mem_owed_next;
  logic [3:0]  mem_owed_committed;          // as of the last committed burst

  // A core reset loses the open message but not its committed header, so
  // the flits it still owes are written as fillers before anything else.
  assign mem_open = message_open && !message_trace;
  assign mem_repair = mem_owed != 4'd0 && !mem_open;

  // Filler flits go in only between messages
  assign mem_fill = !mem_sink_reset
                    && (mem_position != 2'd0 || (mem_repair && mem_write_space))
                    && (mem_repair || mem_padding || (mem_flush_due && !mem_open));
  assign mem_take = head_valid && !head_trace && !mem_sink_reset && !mem_fill
                    && !mem_repair && !mem_discard
                    && (mem_position != 2'd0 || mem_write_space);
  assign mem_write = mem_take || mem_fill;
  assign mem_drop = mem_sink_reset && (mem_position != 2'd0 || mem_write_commit);
  assign mem_discard_pop = mem_discard && head_valid && !mem_sink_reset;

  always_comb begin
    mem_owed_next = mem_owed;
    if (mem_take) begin
      if (head_last) begin
        mem_owed_next = '0;
      end else if (message_open) begin
        mem_owed_next = mem_owed - 4'd1;
      end else begin
        mem_owed_next = {1'b0, head_data[16:14]} + 4'd1;
      end
    end else if (mem_fill && mem_repair) begin
      mem_owed_next = mem_owed - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || mem_sink_reset) begin
      mem_position <= '0;
      mem_padding <= 1'b0;
      mem_idle <= '0;
      mem_flush_due <= 1'b0;
      mem_write_valid <= 1'b0;
      mem_write_commit <= 1'b0;
    end else begin
      mem_write_valid <= mem_write;
      mem_write_commit <= mem_write && mem_position == 2'd3;
      if (mem_write) begin
        mem_position <= mem_position + 2'd1;
      end
      mem_padding <= mem_fill && !mem_repair && mem_position != 2'd3;
      // The compare is registered to keep it off the egress_ready path, so
      // padding starts one cycle after the idle count is reached.
      if (mem_take || mem_position == 2'd0) begin
        mem_idle <= '0;
        mem_flush_due <= 1'b0;
      end else begin
        if (mem_idle != 16'hFFFF) begin
          mem_idle <= mem_idle + 16'd1;
        end
        mem_flush_due <= mem_idle >= flush_idle;
      end
    end
  end

  // The committed count is taken when the FIFO accepts the commit, which it
  // refuses in a core reset cycle. mem_owed then already reflects the burst's
  // last flit. Like the write pointers, the count is cleared only by the
  // sink reset.
  always_ff @(posedge clk) begin
    if (mem_sink_reset) begin
      mem_owed <= '0;
      mem_owed_committed <= '0;
    end else begin
      if (reset) begin
        mem_owed <= mem_owed_committed;
      end else begin
        mem_owed <= mem_owed_next;
      end
      if (mem_write_valid && mem_write_commit && !reset) begin
        mem_owed_committed <= mem_owed;
      end
    end
  end

  // The FIFO pointers are cleared under the open message, so its remaining
  // flits are popped unwritten and the next burst starts with a header.
  always_ff @(posedge clk) begin
    if (reset) begin
      mem_discard <= 1'b0;
    end else if (mem_sink_reset) begin
      if (mem_open) begin
        mem_discard <= 1'b1;
      end
    end else if (mem_discard_pop && head_last) begin
      mem_discard <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_write) begin
      mem_write_offset <= mem_position;
      mem_write_data <= mem_fill ? FILLER : head_data;
    end
  end

  // TRACE FRAMES

  trace_state_t trace_state;
  logic [3:0]   trace_flits;
  logic [31:0]  trace_crc;
  logic [31:0]  crc_next;
  logic         crc_step;                   // trace_write_data holds a flit word not yet in the CRC
  logic         trace_low;
  logic         trace_high;
  logic         trace_header;
  logic         trace_trailer;
  logic         trace_discard_pop;
  logic         trace_drop;

  assign trace_start = trace_state == TRACE_IDLE && head_valid && head_trace
                       && trace_write_space && !trace_sink_reset;
  assign trace_low = trace_start || (trace_state == TRACE_LOW && head_valid && !trace_sink_reset);
  assign trace_high = trace_state == TRACE_HIGH && !trace_sink_reset;
  assign trace_header = trace_state == TRACE_HEADER && !trace_sink_reset;
  assign trace_trailer = trace_state == TRACE_TRAILER && !trace_sink_reset;
  assign trace_discard_pop = trace_state == TRACE_DISCARD && head_valid && !trace_sink_reset;
  assign trace_drop = trace_sink_reset
                      && (trace_write_commit || (trace_state != TRACE_IDLE && trace_state != TRACE_DISCARD));

  // The header word is written into the slot kept at offset 0 once the flit
  // count is known, and the trailer last. The commit on the trailer then
  // publishes the whole frame.
  always_ff @(posedge clk) begin
    if (reset) begin
      trace_state <= TRACE_IDLE;
      trace_flits <= '0;
      trace_write_valid <= 1'b0;
      trace_write_commit <= 1'b0;
    end else if (trace_sink_reset) begin
      if (trace_state == TRACE_LOW || trace_state == TRACE_HIGH || trace_state == TRACE_DISCARD) begin
        trace_state <= TRACE_DISCARD;
      end else begin
        trace_state <= TRACE_IDLE;
      end
      trace_flits <= '0;
      trace_write_valid <= 1'b0;
      trace_write_commit <= 1'b0;
    end else begin
      trace_write_valid <= trace_low || trace_high || trace_header || trace_trailer;
      trace_write_commit <= trace_trailer;
      case (trace_state)
        TRACE_IDLE, TRACE_LOW: begin
          if (trace_low) begin
            trace_state <= TRACE_HIGH;
          end
        end
        TRACE_HIGH: begin
          trace_flits <= trace_flits + 4'd1;
          if (head_last) begin
            trace_state <= TRACE_HEADER;
          end else begin
            trace_state <= TRACE_LOW;
          end
        end
        TRACE_HEADER: begin
          trace_state <= TRACE_TRAILER;
        end
        TRACE_TRAILER: begin
          trace_flits <= '0;
          trace_state <= TRACE_IDLE;
        end
        TRACE_DISCARD: begin
          if (trace_discard_pop && head_last) begin
            trace_state <= TRACE_IDLE;
          end
        end
        default: begin
          trace_state <= TRACE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (trace_low) begin
      trace_write_offset <= {trace_flits, 1'b1};
      trace_write_data <= head_data[63:0];
    end else if (trace_high) begin
      trace_write_offset <= {trace_flits + 4'd1, 1'b0};
      trace_write_data <= head_data[127:64];
    end else if (trace_header) begin
      trace_write_offset <= '0;
      trace_write_data <= {FRAME_START, 12'd0, trace_flits, 32'd0};
    end else if (trace_trailer) begin
      trace_write_offset <= {trace_flits, 1'b1};
      trace_write_data <= {FRAME_END, 16'd0, ~trace_crc};
      trace_commit_size <= {trace_flits + 4'd1, 1'b0};
    end
  end

  // FRAME CRC

  // Each flit word enters the CRC from trace_write_data in the cycle after it
  // is written, so the 64-bit step is the only logic in front of trace_crc.
  // The last word goes in while the header is written, in time for the
  // trailer, which also sets the register back to all ones.
  trc_crc32 u_crc (
    .crc_in  (trace_crc),
    .data    (trace_write_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_step <= 1'b0;
    end else begin
      crc_step <= trace_low || trace_high;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || trace_sink_reset || trace_state == TRACE_TRAILER) begin
      trace_crc <= '1;
    end else if (crc_step) begin
      trace_crc <= crc_next;
    end
  end

  assign pop = mem_take || mem_discard_pop || trace_high || trace_discard_pop;

  // DROPPED FRAMES AND BURSTS

  logic        reset_seen;
  logic        mem_cut;
  logic [2:0]  drop_count;                  // events of the previous cycle
  logic [16:0] dropped_sum;

  always_ff @(posedge clk) begin
    reset_seen <= reset;
  end

  // A core reset that cuts a memory message counts once, whether it rolled
  // back a partial burst, left fillers owed, or both.
  assign mem_cut = mem_write_rollback || (reset_seen && mem_repair && !mem_sink_reset);
  assign dropped_sum = {1'b0, dropped} + {14'd0, drop_count};

  // The events are summed a cycle ahead of the count to keep the sink
  // handshakes off the 16-bit adder.
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= '0;
      dropped <= '0;
    end else begin
      drop_count <= 3'(mem_drop) + 3'(trace_drop) + 3'(mem_cut) + 3'(trace_write_rollback);
      if (dropped_sum[16]) begin
        dropped <= '1;
      end else begin
        dropped <= dropped_sum[15:0];
      end
    end
  end

endmodule
