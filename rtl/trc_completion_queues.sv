// Completion queue of each class as two chains threaded through the link bank.
module trc_completion_queues (
  input  logic        clk,
  input  logic        reset,

  // Append register of the write buffer, with the link entry that ends the message
  input  logic        append_valid,
  input  logic [1:0]  append_class,
  input  logic [22:0] append_descriptor,
  input  logic [7:0]  append_link,
  input  logic [7:0]  append_last,
  input  logic        append_pending,
  output logic        append_take,

  // Queue link writes through the link write port
  output logic        chain_write_valid,
  output logic [7:0]  chain_write_slot,
  output logic [31:0] chain_write_data,
  input  logic        chain_write_done,
  input  logic        lw_free,
  input  logic        lw_chain,
  input  logic        lw_accept,
  input  logic        link_parts,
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
  input  logic        push,
  input  logic        retire,
  input  logic        release_valid,
  input  logic        dd_valid,
  input  logic [2:0]  dd_count,
  input  logic        dd_accept,
  input  logic        discard_ready,   // a discard walk may be offered in the next cycle
  output logic        discard_budget,
  output logic        busy
);

  localparam int CHAINS = 8;       // chain index {class, chain}
  localparam int BUDGET = 12;      // twice the buffer entries, less the grant latency

  // CHAIN STATE

  logic [7:0]  chain_count [CHAINS];
  logic        chain_filled [CHAINS];   // count is not zero
  logic        head_valid [CHAINS];
  logic [22:0] head_desc [CHAINS];
  logic [7:0]  tail_link [CHAINS];     // link entry that ends the tail message
  logic [7:0]  tail_last [CHAINS];
  logic        tail_pending [CHAINS];  // that entry is not written yet
  logic        refill_wait [CHAINS];
  logic [1:0]  refill_skip [CHAINS];   // refills of pops that took their next head elsewhere
  logic [3:0]  append_turn;
  logic [3:0]  pop_turn;
  logic [3:0]  refill_turn;

  // Queue write at the link port: target chain, and messages ahead of the target
  logic        write_pending;
  logic [2:0]  write_chain;
  logic [7:0]  write_depth;
  logic        write_has_desc;
  logic [22:0] write_desc;

  // EVENTS

  logic [2:0]         append_chain;
  logic [CHAINS-1:0]  popped;
  logic [CHAINS-1:0]  refilled;
  logic [CHAINS-1:0]  appended;
  logic [CHAINS-1:0]  append_direct;   // to an empty chain, without a link write
  (* keep *) logic [CHAINS-1:0] append_target;   // kept so that the pop and the accept come last
  logic [CHAINS-1:0]  captured;
  logic [3:0]         class_popped;
  logic [3:0]         capture_class;

  assign append_chain = {append_class, append_turn[append_class]};

  for (genvar class_index = 0; class_index < 4; class_index++) begin : g_class_events
    assign class_popped[class_index] = cq_pop & (cq_pop_class == 2'(class_index));
    assign capture_class[class_index] = write_pending & write_has_desc & (write_depth == 8'd0)
                                      & (write_chain == {2'(class_index), pop_turn[class_index]});
  end

  logic [CHAINS-1:0] refill_used;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain_events
    assign refill_used[chain] = refilled[chain] & (refill_skip[chain] == 2'd0) & refill_wait[chain];
    assign popped[chain] = class_popped[chain / 2] & (pop_turn[chain / 2] == 1'(chain % 2));
    assign refilled[chain] = refill_valid & (refill_class == 2'(chain / 2))
                           & (refill_turn[chain / 2] == 1'(chain % 2));
    assign append_target[chain] = append_valid & (append_chain == 3'(chain));
    assign appended[chain] = append_target[chain] & !cq_pop & (!chain_filled[chain] | lw_free);
    assign append_direct[chain] = append_target[chain] & !cq_pop & !chain_filled[chain];
    assign captured[chain] = popped[chain] & capture_class[chain / 2];
  end

  // A popped head whose link entry is still waiting for the queue write takes
  // its next head from that write, which is dropped
  assign lw_cancel = cq_pop & capture_class[cq_pop_class];

  // APPENDS AND CLOSING WRITES

  // An append to a non-empty chain writes the tail's closing link entry with
  // the new descriptor. An append waits a cycle when the port is popped, so
  // that it sees its chain as the pop leaves it.
  logic append_nonempty;
  logic append_write;

  assign append_nonempty = chain_filled[append_chain];
  assign append_write = append_valid & append_nonempty;
  assign append_take = append_valid & !cq_pop & (!append_nonempty | chain_write_done);

  // A lone message whose last link entry is still open gets it written alone
  logic [CHAINS-1:0] close_request;
  logic [2:0]        close_chain;
  logic              close_any;

  always_comb begin
    close_chain = 3'd0;
    close_any = 1'b0;
    for (int chain = CHAINS - 1; chain >= 0; chain--) begin
      close_request[chain] = (chain_count[chain] == 8'd1) & tail_pending[chain]
                           & !(append_valid & (append_chain == 3'(chain)));
      if (close_request[chain]) begin
        close_chain = 3'(chain);
        close_any = 1'b1;
      end
    end
  end

  // Closing writes take the link port only when no link part waits, since
  // the parts retire buffer entries and the closings only release offers
  logic close_write;

  assign close_write = close_any & !link_parts & !append_write;
  assign chain_write_valid = (append_write & !cq_pop) | close_write;
  assign chain_write_slot = append_write ? tail_link[append_chain] : tail_link[close_chain];
  assign chain_write_data = append_write ? {tail_last[append_chain], 1'b1, append_descriptor}
                                         : {tail_last[close_chain], 24'd0};

  logic close_done;

  assign close_done = close_write & chain_write_done;

  // QUEUE WRITE TRACKING

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else if (chain_write_done) begin
      write_pending <= 1'b1;
    end else if (lw_cancel || (lw_chain && lw_accept)) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_write_done) begin
      write_chain <= append_write ? append_chain : close_chain;
      write_depth <= append_write ? chain_count[append_chain] - 8'd1 : 8'd0;
      write_has_desc <= append_write;
      write_desc <= append_descriptor;
    end else if (popped[write_chain] && write_depth != 8'd0) begin
      write_depth <= write_depth - 8'd1;
    end
  end

  // CHAIN UPDATE

  // Sums and conditions are formed ahead, so that the pop and the refill
  // only select
  logic [7:0] count_up [CHAINS];
  logic [7:0] count_down [CHAINS];
  logic [1:0] skip_up [CHAINS];
  logic [1:0] skip_down [CHAINS];
  (* keep *) logic [CHAINS-1:0] skip_next_refill;   // a pop now takes its next head elsewhere

  always_comb begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      count_up[chain] = chain_count[chain] + 8'd1;
      count_down[chain] = chain_count[chain] - 8'd1;
      skip_up[chain] = refill_skip[chain] + 2'd1;
      skip_down[chain] = refill_skip[chain] - 2'd1;
      skip_next_refill[chain] = (chain_count[chain] == 8'd1) | capture_class[chain / 2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_count[chain] <= 8'd0;
        chain_filled[chain] <= 1'b0;
        head_valid[chain] <= 1'b0;
        tail_pending[chain] <= 1'b0;
        refill_wait[chain] <= 1'b0;
        refill_skip[chain] <= 2'd0;
      end
    end else begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic skipped;
        skipped = refilled[chain] & (refill_skip[chain] != 2'd0);

        if (appended[chain]) begin
          chain_count[chain] <= count_up[chain];
          chain_filled[chain] <= 1'b1;
        end else if (popped[chain]) begin
          chain_count[chain] <= count_down[chain];
          chain_filled[chain] <= chain_count[chain] != 8'd1;
        end

        if (popped[chain] && skip_next_refill[chain]) begin
          refill_skip[chain] <= skipped ? refill_skip[chain] : skip_up[chain];
        end else if (skipped) begin
          refill_skip[chain] <= skip_down[chain];
        end

        if (refill_used[chain]) begin
          head_valid[chain] <= 1'b1;
          refill_wait[chain] <= 1'b0;
        end else if (popped[chain]) begin
          head_valid[chain] <= captured[chain];
          refill_wait[chain] <= (chain_count[chain] != 8'd1) & !captured[chain];
        end else if (append_direct[chain]) begin
          head_valid[chain] <= 1'b1;
        end

        if (appended[chain]) begin
          tail_pending[chain] <= append_pending;
        end else if (close_done && close_chain == 3'(chain)) begin
          tail_pending[chain] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (refill_used[chain]) begin
        head_desc[chain] <= refill_descriptor;
      end else if (captured[chain]) begin
        head_desc[chain] <= write_desc;
      end else if (append_direct[chain]) begin
        head_desc[chain] <= append_descriptor;
      end
      if (appended[chain]) begin
        tail_link[chain] <= append_link;
        tail_last[chain] <= append_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      append_turn <= 4'd0;
      pop_turn <= 4'd0;
      refill_turn <= 4'd0;
    end else begin
      for (int class_index = 0; class_index < 4; class_index++) begin
        append_turn[class_index] <= append_turn[class_index]
                                  ^ (append_take & (append_class == 2'(class_index)));
        pop_turn[class_index] <= pop_turn[class_index] ^ class_popped[class_index];
        refill_turn[class_index] <= refill_turn[class_index]
                                  ^ (refill_valid & (refill_class == 2'(class_index)));
      end
    end
  end

  // BANK BUDGET

  // Flits keep arriving, one every two cycles, while the banks are read, so a
  // walk of n slots is offered only while twice the buffered flits, the read
  // cycles owed and n stay within the budget. The owed reads take a pop or
  // an accepted discard one cycle late, and no offer is made in that cycle.
  logic [5:0] load;            // twice the buffered flits and the owed reads
  logic [4:0] pending_slots;   // reads granted in the last cycle
  logic [3:0] pop_slots [4];
  logic [3:0] discard_slots;
  logic       discard_taken;
  logic       hold;

  assign discard_slots = {1'b0, dd_count} + 4'd1;
  assign discard_taken = dd_valid & dd_accept;
  assign hold = pending_slots != 5'd0;

  for (genvar class_index = 0; class_index < 4; class_index++) begin : g_pop_slots
    assign pop_slots[class_index] = {1'b0, cq_desc[23 * class_index + 8 +: 3]} + 4'd1;
  end

  // Both sums are formed ahead, so the pop and the accept only select
  logic [4:0] pop_and_discard [4];
  logic [4:0] pending_next;
  logic [5:0] load_base;

  for (genvar class_index = 0; class_index < 4; class_index++) begin : g_pop_and_discard
    assign pop_and_discard[class_index] = {1'b0, pop_slots[class_index]} + {1'b0, discard_slots};
  end

  always_comb begin
    if (cq_pop) begin
      pending_next = discard_taken ? pop_and_discard[cq_pop_class] : {1'b0, pop_slots[cq_pop_class]};
    end else begin
      pending_next = discard_taken ? {1'b0, discard_slots} : 5'd0;
    end
  end

  // The retirement and the release only select one of the four results
  logic [5:0] load_less [4];

  assign load_base = load + 6'(pending_slots) + {4'd0, push, 1'b0};

  always_comb begin
    for (int less = 0; less < 4; less++) begin
      load_less[less] = load_base - 6'(less);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load <= 6'd0;
      pending_slots <= 5'd0;
    end else begin
      load <= load_less[{retire, release_valid}];
      pending_slots <= pending_next;
    end
  end

  // Thresholds of the load: at_most[t] is 1 when the load is t or less
  logic [BUDGET-1:0] at_most;

  always_comb begin
    for (int threshold = 0; threshold < BUDGET; threshold++) begin
      at_most[threshold] = load <= 6'(threshold);
    end
  end

  function automatic logic fits(input logic [BUDGET-1:0] thresholds, input int slots);
    return (slots <= BUDGET) ? thresholds[BUDGET - slots] : 1'b0;
  endfunction

  // Room for a walk of length l + 1 with no pop now (alone), and after a pop
  // of class p now (after_pop[p]). The offer still shown is counted only
  // without a pop, since the interleaver never pops a port in two cycles
  // running.
  logic [7:0] alone;
  logic [7:0] after_pop [4];
  logic       offered_fits;

  always_comb begin
    offered_fits = 1'b1;
    for (int class_index = 0; class_index < 4; class_index++) begin
      if (cq_valid[class_index] && !fits(at_most, int'(pop_slots[class_index]))) begin
        offered_fits = 1'b0;
      end
    end
    for (int length = 0; length < 8; length++) begin
      alone[length] = fits(at_most, length + 1) & offered_fits;
      for (int class_index = 0; class_index < 4; class_index++) begin
        after_pop[class_index][length] = fits(at_most, length + 1 + int'(pop_slots[class_index]));
      end
    end
  end

  // A discard walk and a message offered now can both be taken in the next
  // cycle, so their lengths add
  logic discard_alone;

  always_comb begin
    discard_alone = fits(at_most, int'(discard_slots));
    for (int class_index = 0; class_index < 4; class_index++) begin
      if (cq_valid[class_index] && !after_pop[class_index][dd_count]) begin
        discard_alone = 1'b0;
      end
    end
  end

  assign discard_budget = !hold & (cq_pop ? after_pop[cq_pop_class][dd_count] : discard_alone);

  // OFFERS

  // A chain head is not offered while the link entry that ends it is open or
  // waits at the link port
  logic [CHAINS-1:0] head_blocked;
  logic [CHAINS-1:0] head_ready;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_ready
    assign head_blocked[chain] = ((chain_count[chain] == 8'd1) & tail_pending[chain])
                               | (write_pending & (write_chain == 3'(chain)) & (write_depth == 8'd0));
    assign head_ready[chain] = head_valid[chain] & !head_blocked[chain];
  end

  // After a pop of its own class a queue offers its other chain. A new head
  // from an append is offered one cycle later. The offers of the heads in
  // flops are formed for each outcome of the pop and kept as nets, so that
  // mapping leaves the pop and the refill, which arrive late, as the last
  // selects.
  (* keep *) logic [3:0] head_alone;
  (* keep *) logic [3:0] head_popped [4];   // by popped class
  (* keep *) logic [7:0] refill_alone;
  (* keep *) logic [7:0] refill_popped [4];
  logic [3:0] offer_next;
  logic       offers_held;

  assign offers_held = hold | dd_valid | discard_ready;

  always_comb begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      logic [2:0] stay;
      logic [2:0] flip;
      stay = {2'(class_index), pop_turn[class_index]};
      flip = {2'(class_index), !pop_turn[class_index]};
      head_alone[class_index] = head_ready[stay] & alone[head_desc[stay][10:8]];
      for (int popped_class = 0; popped_class < 4; popped_class++) begin
        logic [2:0] chain;
        chain = (popped_class == class_index) ? flip : stay;
        head_popped[popped_class][class_index] = head_ready[chain]
                                               & after_pop[popped_class][head_desc[chain][10:8]];
      end
    end
  end

  // A refill that a blocked chain waits for is not offered
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_refill_offer
    logic refill_open;
    assign refill_open = (refill_skip[chain] == 2'd0) & refill_wait[chain] & !head_blocked[chain];
    assign refill_alone[chain] = refill_open & alone[refill_descriptor[10:8]];
    for (genvar popped_class = 0; popped_class < 4; popped_class++) begin : g_popped
      assign refill_popped[popped_class][chain] = refill_open
                                                & after_pop[popped_class][refill_descriptor[10:8]];
    end
  end

  always_comb begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      logic [2:0] chain;
      logic       head_fits;
      logic       refill_fits;
      chain = {2'(class_index), pop_turn[class_index] ^ class_popped[class_index]};
      if (!cq_pop) begin
        head_fits = head_alone[class_index];
        refill_fits = refill_alone[chain];
      end else begin
        head_fits = head_popped[cq_pop_class][class_index];
        refill_fits = refill_popped[cq_pop_class][chain];
      end
      offer_next[class_index] = !offers_held & (head_fits | (refilled[chain] & refill_fits));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cq_valid <= 4'd0;
    end else begin
      cq_valid <= offer_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      logic [2:0] chain;
      chain = {2'(class_index), pop_turn[class_index] ^ class_popped[class_index]};
      cq_desc[23 * class_index +: 23] <= refill_used[chain] ? refill_descriptor : head_desc[chain];
    end
  end

  assign busy = close_any | write_pending;

  // CHECKS

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(cq_pop && !head_valid[{cq_pop_class, pop_turn[cq_pop_class]}]));
      assert (load <= 6'd40);
      for (int chain = 0; chain < CHAINS; chain++) begin
        assert (!(popped[chain] && refill_used[chain]));
      end
    end
  end

endmodule
