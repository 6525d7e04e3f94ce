// Covers of the port pipeline cases P2 and P4, bound into the testbench for cover builds only.
`timescale 1ns/1ps

module trc_tb_port_watch (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  head_valid,
  input  logic [7:0]  lone,             // chain holds one message
  input  logic [7:0]  tail_pending,
  input  logic [2:0]  head_length [8],  // payload flits minus 1
  input  logic [3:0]  pop_turn,
  input  logic [7:0]  alone,
  input  logic        offers_held,
  input  logic        cq_pop,
  input  logic        link_parts,
  input  logic        lw_valid,
  input  logic        lw_accept,
  input  logic        lw_chain,
  input  logic        lw_cancel,
  input  logic        write_pending,
  input  logic        dd_valid,
  input  logic        dd_accept,
  input  logic [2:0]  dd_count,
  input  logic        discard_busy,
  input  logic        discard_cycle
);

  int lone_head_open;       // P4 window hits
  int lone_head_directed;   // of those, while the bench drives case P4
  int cancel_behind_walk;   // P2 bypass hits behind a long discard walk
  int walk_directed;        // of those, while the bench drives that case
  int cancels;

  // P4 EPISODES
  // An episode lasts while the chain in turn holds a lone message of two or more flits whose
  // closing entry is open. It counts once, when the head would pass every other offer condition
  // while a link part waits, after a bank read has held that part back in the same episode.
  bit [3:0] parts_held;
  bit [3:0] counted;

  always_ff @(posedge clk) begin
    if (reset) begin
      parts_held <= '0;
      counted <= '0;
    end else begin
      for (int class_index = 0; class_index < 4; class_index++) begin
        int chain;
        bit open_head;
        bit offer_possible;
        chain = 2 * class_index + int'(pop_turn[class_index]);
        open_head = head_valid[chain] && lone[chain] && tail_pending[chain] &&
                    head_length[chain] != 3'd0;
        offer_possible = !offers_held && !cq_pop && alone[head_length[chain]];
        if (!open_head) begin
          parts_held[class_index] <= 1'b0;
          counted[class_index] <= 1'b0;
        end else begin
          if (link_parts && lw_valid && !lw_chain && !lw_accept)
            parts_held[class_index] <= 1'b1;
          if (!counted[class_index] && offer_possible && link_parts &&
              (parts_held[class_index] || (lw_valid && !lw_accept))) begin
            counted[class_index] <= 1'b1;
            lone_head_open++;
            if (trc_tb.directed_case == "P4")
              lone_head_directed++;
          end
        end
      end
    end
  end

  // P2 BYPASS BEHIND A DISCARD WALK
  int  walk_slots;
  bit  write_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_slots <= 0;
      write_held <= 1'b0;
    end else begin
      if (dd_valid && dd_accept)
        walk_slots <= int'(dd_count) + 1;
      if (!write_pending)
        write_held <= 1'b0;
      else if (lw_chain && discard_cycle && walk_slots >= 3)
        write_held <= 1'b1;
      if (lw_cancel) begin
        cancels++;
        if (write_held || (lw_chain && discard_cycle && walk_slots >= 3)) begin
          cancel_behind_walk++;
          if (trc_tb.directed_case == "P2 walk")
            walk_directed++;
        end
      end
    end
  end

  initial begin
    lone_head_open = 0;
    lone_head_directed = 0;
    cancel_behind_walk = 0;
    walk_directed = 0;
    cancels = 0;
  end

endmodule

module trc_tb_port_cover;

  // WATCHERS
`define TRC_PORT_WATCH(N) \
  logic [7:0] lone_``N; \
  logic [7:0] head_valid_``N; \
  logic [7:0] tail_pending_``N; \
  logic [2:0] head_length_``N [8]; \
  for (genvar chain = 0; chain < 8; chain++) begin : g_chain_``N \
    assign lone_``N[chain] = trc_tb.dut.u_port``N.u_queues.chain_count[chain] == 8'd1; \
    assign head_valid_``N[chain] = trc_tb.dut.u_port``N.u_queues.head_valid[chain]; \
    assign tail_pending_``N[chain] = trc_tb.dut.u_port``N.u_queues.tail_pending[chain]; \
    assign head_length_``N[chain] = trc_tb.dut.u_port``N.u_queues.head_desc[chain][10:8]; \
  end \
  trc_tb_port_watch u_watch_``N ( \
    .clk           (trc_tb.dut.u_port``N.u_queues.clk), \
    .reset         (trc_tb.dut.u_port``N.u_queues.reset), \
    .head_valid    (head_valid_``N), \
    .lone          (lone_``N), \
    .tail_pending  (tail_pending_``N), \
    .head_length   (head_length_``N), \
    .pop_turn      (trc_tb.dut.u_port``N.u_queues.pop_turn), \
    .alone         (trc_tb.dut.u_port``N.u_queues.alone), \
    .offers_held   (trc_tb.dut.u_port``N.u_queues.offers_held), \
    .cq_pop        (trc_tb.dut.u_port``N.u_queues.cq_pop), \
    .link_parts    (trc_tb.dut.u_port``N.u_queues.link_parts), \
    .lw_valid      (trc_tb.dut.u_port``N.lw_valid), \
    .lw_accept     (trc_tb.dut.u_port``N.lw_accept), \
    .lw_chain      (trc_tb.dut.u_port``N.u_queues.lw_chain), \
    .lw_cancel     (trc_tb.dut.u_port``N.u_queues.lw_cancel), \
    .write_pending (trc_tb.dut.u_port``N.u_queues.write_pending), \
    .dd_valid      (trc_tb.dut.u_port``N.dd_valid), \
    .dd_accept     (trc_tb.dut.u_port``N.dd_accept), \
    .dd_count      (trc_tb.dut.u_port``N.dd_count), \
    .discard_busy  (trc_tb.dut.u_bank``N.discard_busy_q), \
    .discard_cycle (trc_tb.dut.u_bank``N.discard_cycle) \
  );

  `TRC_PORT_WATCH(0)
  `TRC_PORT_WATCH(1)
  `TRC_PORT_WATCH(2)
  `TRC_PORT_WATCH(3)

`undef TRC_PORT_WATCH

  // REPORT
  // The review run drives both cases, so a cover that its directed stimulus never hits fails it.
  final begin
    int lone_total;
    int lone_directed;
    int walk_total;
    int walk_case;
    int cancel_total;
    lone_total = u_watch_0.lone_head_open + u_watch_1.lone_head_open + u_watch_2.lone_head_open +
                 u_watch_3.lone_head_open;
    lone_directed = u_watch_0.lone_head_directed + u_watch_1.lone_head_directed +
                    u_watch_2.lone_head_directed + u_watch_3.lone_head_directed;
    walk_total = u_watch_0.cancel_behind_walk + u_watch_1.cancel_behind_walk +
                 u_watch_2.cancel_behind_walk + u_watch_3.cancel_behind_walk;
    walk_case = u_watch_0.walk_directed + u_watch_1.walk_directed + u_watch_2.walk_directed +
                u_watch_3.walk_directed;
    cancel_total = u_watch_0.cancels + u_watch_1.cancels + u_watch_2.cancels + u_watch_3.cancels;
    $display("cover P4 lone head held with its closing entry open behind link parts: %0d, %0d in its case",
             lone_total, lone_directed);
    $display("cover P2 pop meets its queue write held by a walk of 3 or more slots: %0d, %0d in its case, of %0d bypasses",
             walk_total, walk_case, cancel_total);
    if (trc_tb.test == "review" && (lone_directed == 0 || walk_case == 0)) begin
      $display("cover missed in the review run");
      $display("BENCH FAIL");
    end
  end

endmodule

bind trc_tb trc_tb_port_cover u_port_cover ();
