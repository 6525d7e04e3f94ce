// Port partition: one debug link reassembled into slots of the top's banks.
module trc_port #(
  parameter int SOURCES = 16
) (
  input  logic         clk_dbg,
  input  logic         clk_aon,
  input  logic         clk_ring,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [1:0]   port_id,

  input  logic         mux_dbg_enable,
  input  logic         mux_aon_enable,
  output logic         mux_dbg_active,
  output logic         mux_aon_active,

  input  logic         link_valid,
  input  logic [15:0]  link_header,
  input  logic [127:0] link_payload,
  output logic [1:0]   link_credit,
  output logic         link_hold,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out,

  input  logic         hold_request,
  output logic         drained,

  output logic         pw_valid,
  output logic [7:0]   pw_slot,
  output logic [127:0] pw_data,
  input  logic         pw_accept,
  output logic         lw_valid,
  output logic [7:0]   lw_slot,
  output logic [31:0]  lw_data,
  input  logic         lw_accept,
  output logic         dd_valid,
  output logic [7:0]   dd_head,
  output logic [2:0]   dd_count,
  input  logic         dd_accept,
  input  logic         release_valid,
  input  logic [7:0]   release_slot,
  input  logic         refill_valid,
  input  logic [1:0]   refill_class,
  input  logic [31:0]  refill_entry,

  output logic [3:0]   cq_valid,
  output logic [91:0]  cq_desc,
  input  logic         cq_pop,
  input  logic [1:0]   cq_pop_class,
  output logic         cr_valid,
  output logic [5:0]   cr_source,
  output logic [7:0]   cr_overflows,
  output logic [7:0]   cr_losses,
  input  logic         cr_pop
);

  // CLOCKS AND RESETS

  logic clk_core;
  logic clk_ring_root;
  logic core_reset;
  logic ring_reset;

  trc_clock_mux u_clock_mux (
    .clk_dbg    (clk_dbg),
    .clk_aon    (clk_aon),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .power_on_n (rst_core_n | rst_ring_n),
    .dbg_enable (mux_dbg_enable),
    .aon_enable (mux_aon_enable),
    .clk_out    (clk_core),
    .dbg_active (mux_dbg_active),
    .aon_active (mux_aon_active)
  );

  // The top passes clk_ring through unmuxed, so the ring registers of the
  // port get scan_clk from a test mux of their own
  trc_clock_test_mux u_ring_test_mux (
    .clk       (clk_ring),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_ring_root)
  );

  trc_reset_sync u_reset_core (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  trc_reset_sync u_reset_ring (
    .clk        (clk_ring_root),
    .reset_in_n (rst_ring_n),
    .test_mode  (test_mode),
    .reset      (ring_reset)
  );

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  logic [1:0] unused_scan_in;
  assign unused_scan_in = scan_in;

  // LINK RECEIVER

  logic         accepting;
  logic         flit_valid;
  logic [5:0]   flit_source;
  logic [1:0]   flit_class;
  logic         flit_start;
  logic         flit_end;
  logic [5:0]   flit_sequence;
  logic         flit_header_error;
  logic [127:0] flit_payload;

  trc_link_receiver #(
    .SOURCES (SOURCES)
  ) u_receiver (
    .clk               (clk_core),
    .reset             (core_reset),
    .accepting         (accepting),
    .link_valid        (link_valid),
    .link_header       (link_header),
    .link_payload      (link_payload),
    .flit_valid        (flit_valid),
    .flit_source       (flit_source),
    .flit_class        (flit_class),
    .flit_start        (flit_start),
    .flit_end          (flit_end),
    .flit_sequence     (flit_sequence),
    .flit_header_error (flit_header_error),
    .flit_payload      (flit_payload)
  );

  // CONTEXT TABLE

  logic        slot_valid;
  logic [7:0]  slot;
  logic        slot_take;
  logic        push_valid;
  logic [7:0]  push_slot;
  logic        push_link_valid;
  logic [7:0]  push_link_slot;
  logic        push_end;
  logic [1:0]  push_class;
  logic [22:0] push_descriptor;
  logic        discard_valid;
  logic [7:0]  discard_head;
  logic [2:0]  discard_count;
  logic        judge_valid;
  logic [5:0]  judge_source;
  logic        count_overflow;
  logic [1:0]  count_loss;
  logic        count_header_error;
  logic        drop_credit;
  logic        context_busy;

  trc_context_table #(
    .SOURCES (SOURCES)
  ) u_context (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .flit_valid         (flit_valid),
    .flit_source        (flit_source),
    .flit_class         (flit_class),
    .flit_start         (flit_start),
    .flit_end           (flit_end),
    .flit_sequence      (flit_sequence),
    .flit_header_error  (flit_header_error),
    .slot_valid         (slot_valid),
    .slot               (slot),
    .slot_take          (slot_take),
    .push_valid         (push_valid),
    .push_slot          (push_slot),
    .push_link_valid    (push_link_valid),
    .push_link_slot     (push_link_slot),
    .push_end           (push_end),
    .push_class         (push_class),
    .push_descriptor    (push_descriptor),
    .discard_valid      (discard_valid),
    .discard_head       (discard_head),
    .discard_count      (discard_count),
    .judge_valid        (judge_valid),
    .judge_source       (judge_source),
    .count_overflow     (count_overflow),
    .count_loss         (count_loss),
    .count_header_error (count_header_error),
    .drop_credit        (drop_credit),
    .busy               (context_busy)
  );

  // SLOT ALLOCATOR

  logic [8:0] free_slots;

  trc_slot_allocator u_slots (
    .clk           (clk_core),
    .reset         (core_reset),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .take          (slot_take),
    .slot_valid    (slot_valid),
    .slot          (slot),
    .free_slots    (free_slots)
  );

  // WRITE BUFFER

  logic        chain_write_valid;
  logic [7:0]  chain_write_slot;
  logic [31:0] chain_write_data;
  logic        chain_write_done;
  logic        lw_free;
  logic        lw_cancel;
  logic        lw_chain;
  logic        link_parts;
  logic        append_valid;
  logic [1:0]  append_class;
  logic [22:0] append_descriptor;
  logic [7:0]  append_link;
  logic [7:0]  append_last;
  logic        append_pending;
  logic        append_take;
  logic [3:0]  buffer_count;
  logic        retire;
  logic        buffer_empty;

  trc_write_buffer u_write_buffer (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .capture_next      (link_valid & accepting),
    .flit_payload      (flit_payload),
    .push_valid        (push_valid),
    .push_slot         (push_slot),
    .push_link_valid   (push_link_valid),
    .push_link_slot    (push_link_slot),
    .push_end          (push_end),
    .push_class        (push_class),
    .push_descriptor   (push_descriptor),
    .pw_valid          (pw_valid),
    .pw_slot           (pw_slot),
    .pw_data           (pw_data),
    .pw_accept         (pw_accept),
    .lw_valid          (lw_valid),
    .lw_slot           (lw_slot),
    .lw_data           (lw_data),
    .lw_accept         (lw_accept),
    .chain_write_valid (chain_write_valid),
    .chain_write_slot  (chain_write_slot),
    .chain_write_data  (chain_write_data),
    .chain_write_done  (chain_write_done),
    .lw_free           (lw_free),
    .lw_cancel         (lw_cancel),
    .lw_chain          (lw_chain),
    .link_parts        (link_parts),
    .append_valid      (append_valid),
    .append_class      (append_class),
    .append_descriptor (append_descriptor),
    .append_link       (append_link),
    .append_last       (append_last),
    .append_pending    (append_pending),
    .append_take       (append_take),
    .count             (buffer_count),
    .retire            (retire),
    .empty             (buffer_empty)
  );

  // COMPLETION QUEUES

  logic discard_ready;
  logic discard_budget;
  logic queues_busy;

  logic [8:0] unused_refill_entry;
  assign unused_refill_entry = refill_entry[31:23];

  trc_completion_queues u_queues (
    .clk               (clk_core),
    .reset             (core_reset),
    .append_valid      (append_valid),
    .append_class      (append_class),
    .append_descriptor (append_descriptor),
    .append_link       (append_link),
    .append_last       (append_last),
    .append_pending    (append_pending),
    .append_take       (append_take),
    .chain_write_valid (chain_write_valid),
    .chain_write_slot  (chain_write_slot),
    .chain_write_data  (chain_write_data),
    .chain_write_done  (chain_write_done),
    .lw_free           (lw_free),
    .lw_chain          (lw_chain),
    .lw_accept         (lw_accept),
    .link_parts        (link_parts),
    .lw_cancel         (lw_cancel),
    .cq_valid          (cq_valid),
    .cq_desc           (cq_desc),
    .cq_pop            (cq_pop),
    .cq_pop_class      (cq_pop_class),
    .refill_valid      (refill_valid),
    .refill_class      (refill_class),
    .refill_descriptor (refill_entry[22:0]),
    .push              (push_valid),
    .retire            (retire),
    .release_valid     (release_valid),
    .dd_valid          (dd_valid),
    .dd_count          (dd_count),
    .dd_accept         (dd_accept),
    .discard_ready     (discard_ready),
    .discard_budget    (discard_budget),
    .busy              (queues_busy)
  );

  // DISCARD QUEUE

  logic discard_high;
  logic discard_empty;

  trc_discard_queue u_discard (
    .clk          (clk_core),
    .reset        (core_reset),
    .push_valid   (discard_valid),
    .push_head    (discard_head),
    .push_count   (discard_count),
    .buffer_count (buffer_count),
    .retire       (retire),
    .dd_accept    (dd_accept),
    .budget       (discard_budget),
    .dd_valid     (dd_valid),
    .dd_head      (dd_head),
    .dd_count     (dd_count),
    .ready_soon   (discard_ready),
    .high         (discard_high),
    .empty        (discard_empty)
  );

  // CREDIT RETURN

  logic credit_idle;

  trc_credit_return u_credits (
    .clk           (clk_core),
    .reset         (core_reset),
    .hold_request  (hold_request),
    .queue_hold    (discard_high),
    .release_valid (release_valid),
    .drop          (drop_credit),
    .link_credit   (link_credit),
    .link_hold     (link_hold),
    .accepting     (accepting),
    .idle          (credit_idle)
  );

  // SOURCE COUNTERS

  logic        report_enable;
  logic [15:0] header_errors;
  logic [15:0] overflows;
  logic [15:0] losses;

  trc_source_counters #(
    .SOURCES (SOURCES)
  ) u_counters (
    .clk                (clk_core),
    .reset              (core_reset),
    .judge_valid        (judge_valid),
    .judge_source       (judge_source),
    .count_overflow     (count_overflow),
    .count_loss         (count_loss),
    .count_header_error (count_header_error),
    .report_enable      (report_enable),
    .cr_valid           (cr_valid),
    .cr_source          (cr_source),
    .cr_overflows       (cr_overflows),
    .cr_losses          (cr_losses),
    .cr_pop             (cr_pop),
    .header_errors      (header_errors),
    .overflows          (overflows),
    .losses             (losses)
  );

  // REGISTERS

  trc_port_regs u_regs (
    .clk_ring       (clk_ring_root),
    .ring_reset     (ring_reset),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .port_id        (port_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in        (ring_in),
    .ring_out_valid (ring_out_valid),
    .ring_out       (ring_out),
    .report_enable  (report_enable),
    .header_errors  (header_errors),
    .free_slots     (free_slots),
    .overflows      (overflows),
    .losses         (losses)
  );

  // DRAINED

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      drained <= 1'b0;
    end else begin
      drained <= !flit_valid & !context_busy & buffer_empty & !queues_busy & discard_empty & !dd_valid
               & credit_idle;
    end
  end

endmodule
