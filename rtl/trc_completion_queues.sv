// Completion queue of each class as two chains threaded through the link bank.
module trc_completion_queues (
  input  logic        clk,
  input  logic        reset,

  // Retiring end flit
  input  logic [1:0]  append_class,
  input  logic [22:0] append_descriptor,
  input  logic [7:0]  append_second,
  input  logic        append_fire,
  output logic        append_write_needed,
  output logic [7:0]  append_write_slot,
  output logic [31:0] append_write_data,

  // Append write held at the link write port
  input  logic        lw_append_pending,
  input  logic [7:0]  lw_slot,
  input  logic [22:0] lw_descriptor,
  output logic        lw_cancel,

  // Interleaver and bank controller
  output logic [3:0]  cq_valid,
  output logic [91:0] cq_desc,
  input  logic        cq_pop,
  input  logic [1:0]  cq_pop_class,
  input  logic        refill_valid,
  input  logic [1:0]  refill_class,
  input  logic [22:0] refill_descriptor,

  // Bank budget
  input  logic [3:0]  buffer_count,
  input  logic        dd_valid,
  input  logic [2:0]  dd_count,
  input  logic        dd_accept,
  input  logic        release_valid,
  input  logic        discard_ready_next,
  output logic signed [7:0] room,
  output logic [3:0]  offered_slots
);

  localparam int CHAINS = 8;   // chain index {class, chain}

  // CHAIN STATE

  logic [7:0]  chain_count [CHAINS];
  logic        head_valid [CHAINS];
  logic [22:0] head_desc [CHAINS];
  logic [7:0]  tail_head [CHAINS];
  logic [7:0]  tail_second [CHAINS];
  logic        refill_wait [CHAINS];
  logic [1:0]  refill_skip [CHAINS];   // refills of pops that took their next head from flops
  logic [3:0]  append_turn;
  logic [3:0]  pop_turn;
  logic [3:0]  refill_turn;

  logic [2:0] append_chain;
  logic [2:0] pop_chain;
  logic [2:0] refill_chain;
  logic       pop_with_append;
  logic       pop_capture;

  assign append_chain = {append_class, append_turn[append_class]};
  assign pop_chain = {cq_pop_class, pop_turn[cq_pop_class]};
  assign refill_chain = {refill_class, refill_turn[refill_class]};

  // A pop and an append on a chain of one message hand the new message
  // straight to the head, without a link write
  assign pop_with_append = cq_pop & (pop_chain == append_chain) & (chain_count[pop_chain] == 8'd1);

  assign append_write_needed = (chain_count[append_chain] != 8'd0) & !pop_with_append;
  assign append_write_slot = tail_head[append_chain];
  assign append_write_data = {tail_second[append_chain], 1'b1, append_descriptor};

  // The interleaver pops from the cq_valid of the cycle before, so a head can
  // be popped while the append write into its slot still waits at the link
  // port. The next head is then taken from that write, which is dropped.
  assign pop_capture = lw_append_pending & (lw_slot == head_desc[pop_chain][7:0])
                     & (chain_count[pop_chain] > 8'd1);
  assign lw_cancel = cq_pop & pop_capture;

  // CHAIN UPDATE

  logic [7:0]  chain_count_next [CHAINS];
  logic        head_valid_next [CHAINS];
  logic [22:0] head_desc_next [CHAINS];
  logic        refill_wait_next [CHAINS];
  logic [1:0]  refill_skip_next [CHAINS];

  always_comb begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic appended;
      logic popped;
      logic refilled;
      logic skipped;
      appended = append_fire & (append_chain == 3'(chain));
      popped = cq_pop & (pop_chain == 3'(chain));
      refilled = refill_valid & (refill_chain == 3'(chain));
      skipped = refilled & (refill_skip[chain] != 2'd0);

      chain_count_next[chain] = chain_count[chain] + 8'(appended) - 8'(popped);
      head_valid_next[chain] = head_valid[chain];
      head_desc_next[chain] = head_desc[chain];
      refill_wait_next[chain] = refill_wait[chain];
      refill_skip_next[chain] = refill_skip[chain] - 2'(skipped);

      if (popped) begin
        if (chain_count[chain] == 8'd1) begin
          head_valid_next[chain] = appended;
          head_desc_next[chain] = append_descriptor;
          refill_skip_next[chain] = refill_skip[chain] - 2'(skipped) + 2'd1;
        end else if (pop_capture) begin
          head_desc_next[chain] = lw_descriptor;
          refill_skip_next[chain] = refill_skip[chain] - 2'(skipped) + 2'd1;
        end else begin
          head_valid_next[chain] = 1'b0;
          refill_wait_next[chain] = 1'b1;
        end
      end else if (appended && chain_count[chain] == 8'd0) begin
        head_valid_next[chain] = 1'b1;
        head_desc_next[chain] = append_descriptor;
      end

      if (refilled && refill_skip[chain] == 2'd0 && refill_wait[chain]) begin
        head_valid_next[chain] = 1'b1;
        head_desc_next[chain] = refill_descriptor;
        refill_wait_next[chain] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_count[chain] <= 8'd0;
        head_valid[chain] <= 1'b0;
        refill_wait[chain] <= 1'b0;
        refill_skip[chain] <= 2'd0;
      end
      append_turn <= 4'd0;
      pop_turn <= 4'd0;
      refill_turn <= 4'd0;
    end else begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_count[chain] <= chain_count_next[chain];
        head_valid[chain] <= head_valid_next[chain];
        refill_wait[chain] <= refill_wait_next[chain];
        refill_skip[chain] <= refill_skip_next[chain];
      end
      for (int class_index = 0; class_index < 4; class_index++) begin
        append_turn[class_index] <= append_turn[class_index]
                                  ^ (append_fire & (append_class == 2'(class_index)));
        pop_turn[class_index] <= pop_turn[class_index]
                               ^ (cq_pop & (cq_pop_class == 2'(class_index)));
        refill_turn[class_index] <= refill_turn[class_index]
                                  ^ (refill_valid & (refill_class == 2'(class_index)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      head_desc[chain] <= head_desc_next[chain];
      if (append_fire && append_chain == 3'(chain)) begin
        tail_head[chain] <= append_descriptor[7:0];
        tail_second[chain] <= append_second;
      end
    end
  end

  // BANK BUDGET

  // Flits keep arriving, one every two cycles, while the banks are read, so
  // a read or discard walk of n slots is offered only while the buffer can
  // take n / 2 more flits. Slots already granted (busy), a pop that may arrive
  // from last cycle's offer and the discard offered now count as read.
  logic [5:0] busy;
  logic [3:0] pop_reserve;
  logic [3:0] pop_slots;
  logic [3:0] accept_slots;
  logic [3:0] discard_slots;

  assign pop_slots = cq_pop ? {1'b0, cq_desc[23 * cq_pop_class + 8 +: 3]} + 4'd1 : 4'd0;
  assign accept_slots = (dd_valid & dd_accept) ? {1'b0, dd_count} + 4'd1 : 4'd0;
  assign discard_slots = dd_valid ? {1'b0, dd_count} + 4'd1 : 4'd0;

  // The interleaver never pops a port in two cycles running, so after a pop
  // the offer still shown this cycle cannot turn into a pop
  always_comb begin
    offered_slots = 4'd0;
    for (int class_index = 0; class_index < 4; class_index++) begin
      logic [3:0] slots;
      slots = {1'b0, cq_desc[23 * class_index + 8 +: 3]} + 4'd1;
      if (cq_valid[class_index] && !cq_pop && slots > offered_slots) begin
        offered_slots = slots;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 6'd0;
      pop_reserve <= 4'd0;
    end else begin
      busy <= busy + 6'(pop_slots) + 6'(accept_slots) - 6'(release_valid);
      pop_reserve <= offered_slots;
    end
  end

  assign room = 8'sd12 - $signed({3'd0, buffer_count, 1'b0}) - $signed({2'd0, busy})
              - $signed({4'd0, discard_slots}) - $signed({4'd0, pop_reserve});

  // OFFERS

  logic [3:0] pop_turn_next;

  always_comb begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      pop_turn_next[class_index] = pop_turn[class_index]
                                 ^ (cq_pop & (cq_pop_class == 2'(class_index)));
    end
  end

  // A ready discard walk goes first. A message offer is taken two cycles
  // later at the earliest, so it and last cycle's offer never both turn into
  // pops, and only the larger of the two is counted.
  always_ff @(posedge clk) begin
    if (reset) begin
      cq_valid <= 4'd0;
    end else begin
      for (int class_index = 0; class_index < 4; class_index++) begin
        logic [2:0]  chain;
        logic [3:0]  slots;
        logic [3:0]  largest;
        logic        writing;
        chain = {2'(class_index), pop_turn_next[class_index]};
        slots = {1'b0, head_desc_next[chain][10:8]} + 4'd1;
        largest = (slots > offered_slots) ? slots : offered_slots;
        writing = lw_append_pending & (lw_slot == head_desc_next[chain][7:0]);
        cq_valid[class_index] <= head_valid_next[chain] & !writing & !discard_ready_next
                               & ($signed({4'd0, largest}) <= room);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      cq_desc[23 * class_index +: 23] <= head_desc_next[{2'(class_index), pop_turn_next[class_index]}];
    end
  end

endmodule
