// Interleaver that grants messages and count reports and sends the egress stream.
module trc_interleaver (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         freeze,
  output logic         idle,

  // Port queues, port p in field p
  input  logic [15:0]  cq_valid,       // class c of port p at bit 4p + c
  input  logic [367:0] cq_desc,        // port p at 92p, class c at 23c within it
  output logic [3:0]   cq_pop,
  output logic [7:0]   cq_pop_class,
  input  logic [3:0]   cr_valid,
  input  logic [23:0]  cr_source,
  input  logic [31:0]  cr_overflows,
  input  logic [31:0]  cr_losses,
  output logic [3:0]   cr_pop,

  // Bank controllers, port p in field p
  output logic [3:0]   start_valid,
  output logic [91:0]  start_desc,
  output logic [7:0]   start_class,
  input  logic [3:0]   read_valid,
  input  logic [511:0] read_data,
  input  logic [3:0]   read_last,
  output logic         read_stall,
  input  logic [3:0]   bank_idle,

  // Egress stream
  output logic         egress_valid,
  output logic [127:0] egress_data,
  output logic         egress_last,
  input  logic         egress_ready
);

  // Five entries hold the three flits between a bank read and the merge, the
  // one that a stall raised now can no longer stop, and one more so that the
  // stream keeps moving while the stall decision catches up.
  localparam int SKID_DEPTH = 5;
  localparam int ENTRY_BITS = 129;

  // Every flit takes one tick. The header tick is the cycle after its grant
  // and the payload ticks follow it. All four banks pause together one cycle
  // after read_stall rises, and every tick reaches the merge three cycles
  // later, so the merged stream carries at most one flit a cycle, in grant
  // order.

  // REQUESTS

  logic [3:0]  pop_message_q;
  logic [3:0]  pop_report_q;
  logic [19:0] request;        // level 0 count reports, level 1 + c class c
  logic [4:0]  level_any;
  logic [4:0]  level_select;

  // A report popped last cycle is still on the port's flops, so it is masked
  assign request[3:0] = cr_valid & ~pop_report_q;

  for (genvar class_index = 0; class_index < 4; class_index++) begin : g_request
    for (genvar port = 0; port < 4; port++) begin : g_port
      assign request[4 * (class_index + 1) + port] = cq_valid[4 * port + class_index];
    end
  end

  for (genvar level = 0; level < 5; level++) begin : g_level
    assign level_any[level] = |request[4 * level +: 4];
  end

  assign level_select[0] = level_any[0];
  assign level_select[1] = level_any[1] & !level_any[0];
  assign level_select[2] = level_any[2] & !(|level_any[1:0]);
  assign level_select[3] = level_any[3] & !(|level_any[2:0]);
  assign level_select[4] = level_any[4] & !(|level_any[3:0]);

  // ROUND ROBIN

  function automatic logic [3:0] round_robin(input logic [3:0] requests, input logic [1:0] last);
    logic [3:0] pick;
    logic [1:0] port;
    pick = 4'b0000;
    for (int step = 1; step <= 4; step++) begin
      port = last + 2'(step);
      if (pick == 4'b0000 && requests[port]) begin
        pick[port] = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    logic [1:0] code;
    code = 2'd0;
    for (int index = 0; index < 4; index++) begin
      if (one_hot[index]) begin
        code = code | 2'(index);
      end
    end
    return code;
  endfunction

  logic [9:0]  last_q;    // last port granted, two bits per level
  logic [19:0] winner;

  for (genvar level = 0; level < 5; level++) begin : g_winner
    assign winner[4 * level +: 4] = round_robin(request[4 * level +: 4], last_q[2 * level +: 2]);
  end

  // GRANT

  logic       slot_free_q;   // no tick is promised from the next cycle on
  logic       read_stall_q;
  logic       grant_enable;
  logic [3:0] grant;
  logic       grant_report;
  logic       grant_message;
  logic [1:0] grant_class;

  assign grant_enable = slot_free_q & !read_stall_q & !freeze;

  always_comb begin
    grant = 4'b0000;
    for (int level = 0; level < 5; level++) begin
      grant = grant | (winner[4 * level +: 4] & {4{level_select[level]}});
    end
    grant = grant & {4{grant_enable}};
  end

  assign grant_report = grant_enable & level_select[0];
  assign grant_message = grant_enable & |level_select[4:1];
  assign grant_class = encode(level_select[4:1]);

  // Each port's start descriptor comes from its own queue heads, so the port
  // selection is not in front of these flops
  logic [91:0] class_desc;

  always_comb begin
    class_desc = 92'd0;
    for (int port = 0; port < 4; port++) begin
      for (int class_index = 0; class_index < 4; class_index++) begin
        class_desc[23 * port +: 23] = class_desc[23 * port +: 23]
          | (cq_desc[92 * port + 23 * class_index +: 23] & {23{level_select[class_index + 1]}});
      end
    end
  end

  logic [1:0]  grant_class_q;
  logic [91:0] start_desc_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_message_q <= 4'b0000;
      pop_report_q <= 4'b0000;
      grant_class_q <= 2'd0;
      last_q <= 10'd0;
    end else begin
      pop_message_q <= grant & {4{grant_message}};
      pop_report_q <= grant & {4{grant_report}};
      if (grant_message) begin
        grant_class_q <= grant_class;
      end
      for (int level = 0; level < 5; level++) begin
        if (grant_enable & level_select[level]) begin
          last_q[2 * level +: 2] <= encode(winner[4 * level +: 4]);
        end
      end
    end
  end

  // All four ports load on a message grant, which keeps the round robin out
  // of the load enable. Only the granted port sees start_valid.
  always_ff @(posedge clk) begin
    if (grant_message) begin
      start_desc_q <= class_desc;
    end
  end

  assign cq_pop = pop_message_q;
  assign cr_pop = pop_report_q;
  assign start_valid = pop_message_q;
  assign start_desc = start_desc_q;
  assign cq_pop_class = {4{grant_class_q}};
  assign start_class = {4{grant_class_q}};

  // HEADER FLIT

  // The header is built in the cycle after the grant. A port changes its
  // count report only after it has seen cr_pop, so the counts read here are
  // the ones that the port clears.
  logic [3:0]  granted_port;
  logic [1:0]  granted_index;
  logic        header_report;
  logic [22:8] granted_desc;   // head slot not needed here
  logic [5:0]  report_source;
  logic [7:0]  report_overflows;
  logic [7:0]  report_losses;
  logic [38:0] header;

  assign granted_port = pop_message_q | pop_report_q;
  assign granted_index = encode(granted_port);
  assign header_report = |pop_report_q;
  assign granted_desc = start_desc_q[23 * granted_index + 8 +: 15];
  assign report_source = cr_source[6 * granted_index +: 6];
  assign report_overflows = cr_overflows[8 * granted_index +: 8];
  assign report_losses = cr_losses[8 * granted_index +: 8];

  always_comb begin
    header = 39'd0;
    header[5:4] = granted_index;
    if (header_report) begin
      header[3:0] = 4'd2;
      header[11:6] = report_source;
      header[30:23] = report_overflows;
      header[38:31] = report_losses;
    end else begin
      header[3:0] = 4'd1;
      header[11:6] = granted_desc[16:11];
      header[13:12] = grant_class_q;
      header[16:14] = granted_desc[10:8];
      header[22:17] = granted_desc[22:17];
    end
  end

  // Three stages bring the header to the merge with the payload ticks
  logic [2:0]   header_valid_q;
  logic [2:0]   header_last_q;
  logic [116:0] header_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid_q <= 3'b000;
      header_last_q <= 3'b000;
    end else begin
      header_valid_q <= {header_valid_q[1:0], |granted_port};
      header_last_q <= {header_last_q[1:0], header_report};
    end
  end

  always_ff @(posedge clk) begin
    header_q <= {header_q[77:0], header};
  end

  // TICK ACCOUNTING

  logic [3:0] slots_q;        // payload ticks promised after the next cycle
  logic [3:0] slot_base;
  logic       consume_next;
  logic [3:0] slots_next;
  logic       produce_q;      // this cycle is a header or payload tick
  logic       produce_next;

  // The length is loaded the cycle after the grant from the start descriptor
  // flops, to keep the port and class selection out of this counter
  always_comb begin
    if (|pop_message_q) begin
      slot_base = {1'b0, granted_desc[10:8]} + 4'd1;
    end else begin
      slot_base = slots_q;
    end
  end

  assign consume_next = !read_stall_q & (slot_base != 4'd0);
  assign slots_next = slot_base - {3'd0, consume_next};
  assign produce_next = |grant | consume_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_q <= 4'd0;
      slot_free_q <= 1'b1;
      produce_q <= 1'b0;
    end else begin
      slots_q <= slots_next;
      slot_free_q <= (slots_next == 4'd0) & !grant_message;
      produce_q <= produce_next;
    end
  end

  // INPUT REGISTERS

  logic [3:0]   input_valid_q;
  logic [3:0]   input_last_q;
  logic [511:0] input_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid_q <= 4'b0000;
      input_last_q <= 4'b0000;
    end else begin
      input_valid_q <= read_valid;
      input_last_q <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    input_data_q <= read_data;
  end

  // MERGE

  logic         merge_valid;
  logic         merge_last;
  logic [127:0] merge_data;

  always_comb begin
    merge_valid = header_valid_q[2] | |input_valid_q;
    merge_last = (header_valid_q[2] & header_last_q[2]) | |(input_valid_q & input_last_q);
    merge_data = {89'd0, header_q[116:78]} & {128{header_valid_q[2]}};
    for (int port = 0; port < 4; port++) begin
      merge_data = merge_data | (input_data_q[128 * port +: 128] & {128{input_valid_q[port]}});
    end
  end

  // SKID BUFFER

  logic                             egress_valid_q;
  logic                             egress_last_q;
  logic [127:0]                     egress_data_q;
  logic [2:0]                       skid_count_q;
  logic [2:0]                       write_pointer_q;
  logic [2:0]                       read_pointer_q;
  logic [SKID_DEPTH*ENTRY_BITS-1:0] skid_entries;
  logic [ENTRY_BITS-1:0]            skid_head;
  logic                             egress_free;
  logic                             skid_empty;
  logic                             push;
  logic                             pop;
  logic                             skid_read;

  assign egress_free = !egress_valid_q | egress_ready;
  assign skid_empty = skid_count_q == 3'd0;
  assign skid_read = egress_free & !skid_empty;
  assign push = merge_valid & !(egress_free & skid_empty);
  assign pop = egress_free & (!skid_empty | merge_valid);

  // Each entry loads only while the stream is backed up, so it has its own gate
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    trc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer_q == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {merge_last, merge_data};
    end

    assign skid_entries[ENTRY_BITS * entry +: ENTRY_BITS] = entry_q;
  end

  assign skid_head = skid_entries[ENTRY_BITS * read_pointer_q +: ENTRY_BITS];

  function automatic logic [2:0] next_entry(input logic [2:0] pointer);
    return (pointer == 3'(SKID_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count_q <= 3'd0;
      write_pointer_q <= 3'd0;
      read_pointer_q <= 3'd0;
    end else begin
      skid_count_q <= skid_count_q + {2'd0, push} - {2'd0, skid_read};
      if (push) begin
        write_pointer_q <= next_entry(write_pointer_q);
      end
      if (skid_read) begin
        read_pointer_q <= next_entry(read_pointer_q);
      end
    end
  end

  // EGRESS REGISTER

  logic egress_valid_next;

  assign egress_valid_next = egress_free ? (!skid_empty | merge_valid) : egress_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_valid_q <= 1'b0;
      egress_last_q <= 1'b0;
    end else begin
      egress_valid_q <= egress_valid_next;
      if (egress_free) begin
        egress_last_q <= skid_empty ? merge_last : skid_head[128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (egress_free) begin
      egress_data_q <= skid_empty ? merge_data : skid_head[127:0];
    end
  end

  assign egress_valid = egress_valid_q;
  assign egress_data = egress_data_q;
  assign egress_last = egress_last_q;

  // READ STALL

  // Credits count the skid entries that no tick has claimed yet. The stall is
  // raised when the tick after next could find none, assuming a grant
  // whenever one is allowed.
  logic [2:0] credits_q;
  logic [2:0] credits_next;
  logic       might_produce;

  assign credits_next = credits_q - {2'd0, produce_q} + {2'd0, pop};
  assign might_produce = consume_next | slot_free_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_q <= 3'(SKID_DEPTH);
      read_stall_q <= 1'b0;
    end else begin
      credits_q <= credits_next;
      read_stall_q <= (credits_next == 3'd0) | ((credits_next == 3'd1) & might_produce);
    end
  end

  assign read_stall = read_stall_q;

  // IDLE

  logic idle_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= !produce_next & (slots_next == 4'd0) & (credits_next == 3'(SKID_DEPTH))
                & !egress_valid_next & &bank_idle;
    end
  end

  assign idle = idle_q;

  // CHECKS

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(header_valid_q[2] && |input_valid_q));
      assert (!(input_valid_q[0] && |input_valid_q[3:1]));
      assert (!(input_valid_q[1] && |input_valid_q[3:2]));
      assert (!(input_valid_q[2] && input_valid_q[3]));
      assert (!(push && skid_count_q == 3'(SKID_DEPTH)));
      assert (!(produce_q && credits_q == 3'd0));
    end
  end

endmodule
