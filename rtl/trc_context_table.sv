// Per-source message context and the link message rules.
module trc_context_table #(
  parameter int SOURCES = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Flit in the pin register
  input  logic        flit_valid,
  input  logic [5:0]  flit_source,
  input  logic [1:0]  flit_class,
  input  logic        flit_start,
  input  logic        flit_end,
  input  logic [5:0]  flit_sequence,
  input  logic        flit_header_error,

  // Free slots
  input  logic        slot_valid,
  input  logic [7:0]  slot,
  output logic        slot_take,

  // Write buffer
  output logic        push_valid,
  output logic [7:0]  push_slot,
  output logic        push_link_valid,
  output logic [7:0]  push_link_slot,
  output logic        push_end,
  output logic [1:0]  push_class,
  output logic [22:0] push_descriptor,

  // Abandoned message
  output logic        discard_valid,
  output logic [7:0]  discard_head,
  output logic [2:0]  discard_count,

  // Counts of the source being judged
  output logic        judge_valid,
  output logic [5:0]  judge_source,
  output logic        count_overflow,
  output logic [1:0]  count_loss,
  output logic        count_header_error,

  output logic        drop_credit,
  output logic        busy
);

  localparam bit OLDEST_ABANDON = SOURCES > 36;

  // ENTRIES

  logic       entry_open [SOURCES];
  logic       entry_seen [SOURCES];
  logic       entry_discarding [SOURCES];
  logic [1:0] entry_class [SOURCES];
  logic [7:0] entry_head [SOURCES];
  logic [7:0] entry_last [SOURCES];
  logic [2:0] entry_length [SOURCES];     // flits held minus 1
  logic [5:0] entry_sequence [SOURCES];   // sequence of the last start

  // Write-back register, one cycle after the decision
  logic [SOURCES-1:0] write_select;
  logic               write_pending;
  logic [5:0]         write_source;
  logic               write_open;
  logic               write_seen;
  logic               write_discarding;
  logic [1:0]         write_class;
  logic [7:0]         write_head;
  logic [7:0]         write_last;
  logic [2:0]         write_length;
  logic [5:0]         write_sequence;

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (reset) begin
        entry_open[source] <= 1'b0;
        entry_seen[source] <= 1'b0;
        entry_discarding[source] <= 1'b0;
      end else if (write_select[source]) begin
        entry_open[source] <= write_open;
        entry_seen[source] <= write_seen;
        entry_discarding[source] <= write_discarding;
      end
    end
  end

  for (genvar source = 0; source < SOURCES; source++) begin : g_entry
    logic gated_clk;

    trc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[source]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [1:0] class_field;
    logic [7:0] head_field;
    logic [7:0] last_field;
    logic [2:0] length_field;
    logic [5:0] sequence_field;

    always_ff @(posedge gated_clk) begin
      class_field <= write_class;
      head_field <= write_head;
      last_field <= write_last;
      length_field <= write_length;
      sequence_field <= write_sequence;
    end

    assign entry_class[source] = class_field;
    assign entry_head[source] = head_field;
    assign entry_last[source] = last_field;
    assign entry_length[source] = length_field;
    assign entry_sequence[source] = sequence_field;
  end

  // OLDEST OPEN MESSAGE

  logic       order_valid;
  logic       order_append;
  logic       oldest_valid;
  logic [5:0] oldest_source;
  logic       order_pending;
  logic [8:0] open_slots;
  logic [8:0] open_slots_next;
  logic       r1_valid;
  logic       inject;

  if (OLDEST_ABANDON) begin : g_oldest
    trc_open_order #(
      .SOURCES (SOURCES)
    ) u_order (
      .clk           (clk),
      .reset         (reset),
      .update_valid  (order_valid),
      .update_source (judge_source),
      .update_append (order_append),
      .oldest_valid  (oldest_valid),
      .oldest_source (oldest_source),
      .pending       (order_pending)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        open_slots <= 9'd0;
      end else begin
        open_slots <= open_slots_next;
      end
    end

    // Every slot held by an open message: nothing else can free one, so the
    // oldest message is abandoned. The link is silent then, because the
    // partner holds no credit.
    assign inject = !flit_valid & !r1_valid & !order_pending & oldest_valid
                  & (open_slots == 9'd256);
  end else begin : g_no_oldest
    assign oldest_valid = 1'b0;
    assign oldest_source = 6'd0;
    assign order_pending = 1'b0;
    assign open_slots = 9'd0;
    assign inject = 1'b0;

    logic unused_order;
    assign unused_order = order_valid ^ order_append ^ oldest_valid ^ (^open_slots_next);
  end

  // READ

  logic [5:0] read_source;
  logic       read_bypass;
  logic       read_open;
  logic       read_seen;
  logic       read_discarding;
  logic [1:0] read_class;
  logic [7:0] read_head;
  logic [7:0] read_last;
  logic [2:0] read_length;
  logic [5:0] read_sequence;

  assign read_source = flit_valid ? flit_source : oldest_source;
  assign read_bypass = write_pending & (write_source == read_source);

  // The entry written back this cycle is taken from the write-back register
  always_comb begin
    read_open = 1'b0;
    read_seen = 1'b0;
    read_discarding = 1'b0;
    read_class = 2'd0;
    read_head = 8'd0;
    read_last = 8'd0;
    read_length = 3'd0;
    read_sequence = 6'd0;
    if (read_bypass) begin
      read_open = write_open;
      read_seen = write_seen;
      read_discarding = write_discarding;
      read_class = write_class;
      read_head = write_head;
      read_last = write_last;
      read_length = write_length;
      read_sequence = write_sequence;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (read_source == 6'(source)) begin
          read_open = entry_open[source];
          read_seen = entry_seen[source];
          read_discarding = entry_discarding[source];
          read_class = entry_class[source];
          read_head = entry_head[source];
          read_last = entry_last[source];
          read_length = entry_length[source];
          read_sequence = entry_sequence[source];
        end
      end
    end
  end

  // JUDGE STAGE REGISTERS

  logic       r1_oldest;    // abandon of the oldest open message, no flit
  logic [5:0] r1_source;
  logic [1:0] r1_class;
  logic       r1_start;
  logic       r1_end;
  logic [5:0] r1_sequence;
  logic       r1_header_error;
  logic       r1_open;
  logic       r1_seen;
  logic       r1_discarding;
  logic [1:0] r1_context_class;
  logic [7:0] r1_head;
  logic [7:0] r1_last;
  logic [2:0] r1_length;
  logic [5:0] r1_context_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
      r1_oldest <= 1'b0;
      r1_header_error <= 1'b0;
    end else begin
      r1_valid <= flit_valid | inject;
      r1_oldest <= !flit_valid;
      r1_header_error <= flit_valid & flit_header_error;
    end
  end

  always_ff @(posedge clk) begin
    r1_source <= read_source;
    r1_class <= flit_class;
    r1_start <= flit_start;
    r1_end <= flit_end;
    r1_sequence <= flit_sequence;
    r1_open <= read_open;
    r1_seen <= read_seen;
    r1_discarding <= read_discarding;
    r1_context_class <= read_class;
    r1_head <= read_head;
    r1_last <= read_last;
    r1_length <= read_length;
    r1_context_sequence <= read_sequence;
  end

  // MESSAGE RULES

  logic good;
  logic start_flit;
  logic abandon_open;
  logic sequence_gap;
  logic orphan;
  logic orphan_loss;
  logic overflow;
  logic extend;
  logic oldest_abandon;
  logic admit;
  logic complete;
  logic abandon;

  assign good = r1_valid & !r1_oldest & !r1_header_error;
  assign start_flit = good & r1_start;
  assign abandon_open = start_flit & r1_open;                                         // rule 2
  assign sequence_gap = start_flit & r1_seen & (r1_sequence != r1_context_sequence + 6'd1);   // rule 3
  assign orphan = good & !r1_start & !r1_open;                                        // rule 4
  assign orphan_loss = orphan & !r1_discarding;
  assign overflow = good & !r1_start & r1_open & (r1_length == 3'd6) & !r1_end;        // rule 5
  assign extend = good & !r1_start & r1_open & !overflow;
  assign oldest_abandon = r1_valid & r1_oldest;                                       // rule 7
  assign admit = (start_flit | extend) & slot_valid;
  assign complete = admit & r1_end;                                                   // rule 6
  assign abandon = abandon_open | overflow | oldest_abandon;

  // NEW CONTEXT

  logic       new_open;
  logic       new_seen;
  logic       new_discarding;
  logic [1:0] new_class;
  logic [7:0] new_head;
  logic [7:0] new_last;
  logic [2:0] new_length;
  logic [5:0] new_sequence;

  always_comb begin
    if (admit) begin
      new_open = !r1_end;
    end else if (abandon) begin
      new_open = 1'b0;
    end else begin
      new_open = r1_open;
    end
    new_seen = r1_seen | start_flit;
    new_discarding = !start_flit & (r1_discarding | orphan | overflow | oldest_abandon);
    new_class = start_flit ? r1_class : r1_context_class;
    new_sequence = start_flit ? r1_sequence : r1_context_sequence;
    new_head = start_flit ? slot : r1_head;
    new_last = admit ? slot : r1_last;
    if (start_flit) begin
      new_length = 3'd0;
    end else if (admit) begin
      new_length = r1_length + 3'd1;
    end else begin
      new_length = r1_length;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      write_select <= '0;
    end else begin
      write_pending <= r1_valid & !r1_header_error;
      for (int source = 0; source < SOURCES; source++) begin
        write_select[source] <= r1_valid & !r1_header_error & (r1_source == 6'(source));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_source <= r1_source;
    write_open <= new_open;
    write_seen <= new_seen;
    write_discarding <= new_discarding;
    write_class <= new_class;
    write_head <= new_head;
    write_last <= new_last;
    write_length <= new_length;
    write_sequence <= new_sequence;
  end

  // OUTPUTS OF THE DECISION

  assign slot_take = admit;

  assign push_valid = admit;
  assign push_slot = slot;
  assign push_link_valid = !r1_start;
  assign push_link_slot = r1_last;
  assign push_end = r1_end;
  assign push_class = new_class;
  assign push_descriptor = {new_sequence, r1_source, new_length, new_head};

  assign discard_valid = abandon;
  assign discard_head = r1_head;
  assign discard_count = r1_length;

  assign judge_valid = r1_valid & !r1_header_error;
  assign judge_source = r1_source;
  assign count_overflow = overflow | oldest_abandon;
  assign count_loss = 2'(abandon_open) + 2'(sequence_gap) + 2'(orphan_loss);
  assign count_header_error = r1_valid & r1_header_error;

  assign drop_credit = (r1_valid & r1_header_error) | orphan | overflow;

  // Open message bookkeeping for the oldest abandon
  assign order_append = start_flit & admit & !r1_end;
  assign order_valid = abandon | complete | order_append;

  always_comb begin
    open_slots_next = open_slots + 9'(admit);
    if (abandon) begin
      open_slots_next = open_slots_next - ({6'd0, r1_length} + 9'd1);
    end
    if (complete) begin
      open_slots_next = open_slots_next - ({6'd0, new_length} + 9'd1);
    end
  end

  assign busy = r1_valid | write_pending | order_pending;

endmodule
