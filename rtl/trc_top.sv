// Top level of the trace concentrator, with its four port partitions.
module trc_top (
  input  logic         clk_dbg,
  input  logic         clk_aon,
  input  logic         clk_fab,
  input  logic         clk_tp,
  input  logic         clk_ring,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         rst_tp_n,
  input  logic         rst_ring_n,
  input  logic         link0_valid,
  input  logic [15:0]  link0_header,
  input  logic [127:0] link0_payload,
  output logic [1:0]   link0_credit,
  output logic         link0_hold,
  input  logic         link1_valid,
  input  logic [15:0]  link1_header,
  input  logic [127:0] link1_payload,
  output logic [1:0]   link1_credit,
  output logic         link1_hold,
  input  logic         link2_valid,
  input  logic [15:0]  link2_header,
  input  logic [127:0] link2_payload,
  output logic [1:0]   link2_credit,
  output logic         link2_hold,
  input  logic         link3_valid,
  input  logic [15:0]  link3_header,
  input  logic [127:0] link3_payload,
  output logic [1:0]   link3_credit,
  output logic         link3_hold,
  output logic         link_rate_low,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  output logic [63:0]  tp_data,
  output logic         tp_valid,
  input  logic         tp_ready,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out,
  input  logic [287:0] fab_in,
  output logic [287:0] fab_out,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,        // chains 0 to 3 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // CLOCKS AND RESETS

  logic clk_core;
  logic clk_aon_root;
  logic clk_fab_root;
  logic clk_tp_root;
  logic clk_ring_root;
  logic core_reset;
  logic fab_reset;
  logic tp_reset;
  logic ring_reset;
  logic aon_reset;
  logic power_on_reset;
  logic core_power_on_reset;
  logic mux_dbg_enable;
  logic mux_aon_enable;
  logic [4:0] mux_dbg_active;   // top mux, then ports 0 to 3
  logic [4:0] mux_aon_active;

  trc_top_clocks u_clocks (
    .clk_dbg             (clk_dbg),
    .clk_aon             (clk_aon),
    .clk_fab             (clk_fab),
    .clk_tp              (clk_tp),
    .clk_ring            (clk_ring),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .rst_core_n          (rst_core_n),
    .rst_fab_n           (rst_fab_n),
    .rst_tp_n            (rst_tp_n),
    .rst_ring_n          (rst_ring_n),
    .mux_dbg_enable      (mux_dbg_enable),
    .mux_aon_enable      (mux_aon_enable),
    .mux_dbg_active      (mux_dbg_active[0]),
    .mux_aon_active      (mux_aon_active[0]),
    .clk_core            (clk_core),
    .clk_aon_root        (clk_aon_root),
    .clk_fab_root        (clk_fab_root),
    .clk_tp_root         (clk_tp_root),
    .clk_ring_root       (clk_ring_root),
    .core_reset          (core_reset),
    .fab_reset           (fab_reset),
    .tp_reset            (tp_reset),
    .ring_reset          (ring_reset),
    .aon_reset           (aon_reset),
    .power_on_reset      (power_on_reset),
    .core_power_on_reset (core_power_on_reset)
  );

  // PORT SIGNALS

  // Port p of a bus of width w is at [p * w +: w]

  logic         hold_request;
  logic [3:0]   drained;
  logic [3:0]   pw_valid;
  logic [31:0]  pw_slot;
  logic [511:0] pw_data;
  logic [3:0]   pw_accept;
  logic [3:0]   lw_valid;
  logic [31:0]  lw_slot;
  logic [127:0] lw_data;
  logic [3:0]   lw_accept;
  logic [3:0]   dd_valid;
  logic [31:0]  dd_head;
  logic [11:0]  dd_count;
  logic [3:0]   dd_accept;
  logic [3:0]   release_valid;
  logic [31:0]  release_slot;
  logic [3:0]   refill_valid;
  logic [7:0]   refill_class;
  logic [127:0] refill_entry;
  logic [15:0]  cq_valid;
  logic [367:0] cq_desc;
  logic [3:0]   cq_pop;
  logic [7:0]   cq_pop_class;
  logic [3:0]   cr_valid;
  logic [23:0]  cr_source;
  logic [31:0]  cr_overflows;
  logic [31:0]  cr_losses;
  logic [3:0]   cr_pop;

  // Ring words after the top node (0) and after each port (1 to 4)
  logic [4:0]   ring_valid;
  logic [239:0] ring_word;

  // PORTS

  trc_port u_port0 (
    .clk_dbg        (clk_dbg),
    .clk_aon        (clk_aon),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .port_id        (2'd0),
    .mux_dbg_enable (mux_dbg_enable),
    .mux_aon_enable (mux_aon_enable),
    .mux_dbg_active (mux_dbg_active[1]),
    .mux_aon_active (mux_aon_active[1]),
    .link_valid     (link0_valid),
    .link_header    (link0_header),
    .link_payload   (link0_payload),
    .link_credit    (link0_credit),
    .link_hold      (link0_hold),
    .ring_in_valid  (ring_valid[0]),
    .ring_in        (ring_word[0*48 +: 48]),
    .ring_out_valid (ring_valid[1]),
    .ring_out       (ring_word[1*48 +: 48]),
    .hold_request   (hold_request),
    .drained        (drained[0]),
    .pw_valid       (pw_valid[0]),
    .pw_slot        (pw_slot[0*8 +: 8]),
    .pw_data        (pw_data[0*128 +: 128]),
    .pw_accept      (pw_accept[0]),
    .lw_valid       (lw_valid[0]),
    .lw_slot        (lw_slot[0*8 +: 8]),
    .lw_data        (lw_data[0*32 +: 32]),
    .lw_accept      (lw_accept[0]),
    .dd_valid       (dd_valid[0]),
    .dd_head        (dd_head[0*8 +: 8]),
    .dd_count       (dd_count[0*3 +: 3]),
    .dd_accept      (dd_accept[0]),
    .release_valid  (release_valid[0]),
    .release_slot   (release_slot[0*8 +: 8]),
    .refill_valid   (refill_valid[0]),
    .refill_class   (refill_class[0*2 +: 2]),
    .refill_entry   (refill_entry[0*32 +: 32]),
    .cq_valid       (cq_valid[0*4 +: 4]),
    .cq_desc        (cq_desc[0*92 +: 92]),
    .cq_pop         (cq_pop[0]),
    .cq_pop_class   (cq_pop_class[0*2 +: 2]),
    .cr_valid       (cr_valid[0]),
    .cr_source      (cr_source[0*6 +: 6]),
    .cr_overflows   (cr_overflows[0*8 +: 8]),
    .cr_losses      (cr_losses[0*8 +: 8]),
    .cr_pop         (cr_pop[0])
  );

  trc_port u_port1 (
    .clk_dbg        (clk_dbg),
    .clk_aon        (clk_aon),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .port_id        (2'd1),
    .mux_dbg_enable (mux_dbg_enable),
    .mux_aon_enable (mux_aon_enable),
    .mux_dbg_active (mux_dbg_active[2]),
    .mux_aon_active (mux_aon_active[2]),
    .link_valid     (link1_valid),
    .link_header    (link1_header),
    .link_payload   (link1_payload),
    .link_credit    (link1_credit),
    .link_hold      (link1_hold),
    .ring_in_valid  (ring_valid[1]),
    .ring_in        (ring_word[1*48 +: 48]),
    .ring_out_valid (ring_valid[2]),
    .ring_out       (ring_word[2*48 +: 48]),
    .hold_request   (hold_request),
    .drained        (drained[1]),
    .pw_valid       (pw_valid[1]),
    .pw_slot        (pw_slot[1*8 +: 8]),
    .pw_data        (pw_data[1*128 +: 128]),
    .pw_accept      (pw_accept[1]),
    .lw_valid       (lw_valid[1]),
    .lw_slot        (lw_slot[1*8 +: 8]),
    .lw_data        (lw_data[1*32 +: 32]),
    .lw_accept      (lw_accept[1]),
    .dd_valid       (dd_valid[1]),
    .dd_head        (dd_head[1*8 +: 8]),
    .dd_count       (dd_count[1*3 +: 3]),
    .dd_accept      (dd_accept[1]),
    .release_valid  (release_valid[1]),
    .release_slot   (release_slot[1*8 +: 8]),
    .refill_valid   (refill_valid[1]),
    .refill_class   (refill_class[1*2 +: 2]),
    .refill_entry   (refill_entry[1*32 +: 32]),
    .cq_valid       (cq_valid[1*4 +: 4]),
    .cq_desc        (cq_desc[1*92 +: 92]),
    .cq_pop         (cq_pop[1]),
    .cq_pop_class   (cq_pop_class[1*2 +: 2]),
    .cr_valid       (cr_valid[1]),
    .cr_source      (cr_source[1*6 +: 6]),
    .cr_overflows   (cr_overflows[1*8 +: 8]),
    .cr_losses      (cr_losses[1*8 +: 8]),
    .cr_pop         (cr_pop[1])
  );

  trc_port u_port2 (
    .clk_dbg        (clk_dbg),
    .clk_aon        (clk_aon),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .port_id        (2'd2),
    .mux_dbg_enable (mux_dbg_enable),
    .mux_aon_enable (mux_aon_enable),
    .mux_dbg_active (mux_dbg_active[3]),
    .mux_aon_active (mux_aon_active[3]),
    .link_valid     (link2_valid),
    .link_header    (link2_header),
    .link_payload   (link2_payload),
    .link_credit    (link2_credit),
    .link_hold      (link2_hold),
    .ring_in_valid  (ring_valid[2]),
    .ring_in        (ring_word[2*48 +: 48]),
    .ring_out_valid (ring_valid[3]),
    .ring_out       (ring_word[3*48 +: 48]),
    .hold_request   (hold_request),
    .drained        (drained[2]),
    .pw_valid       (pw_valid[2]),
    .pw_slot        (pw_slot[2*8 +: 8]),
    .pw_data        (pw_data[2*128 +: 128]),
    .pw_accept      (pw_accept[2]),
    .lw_valid       (lw_valid[2]),
    .lw_slot        (lw_slot[2*8 +: 8]),
    .lw_data        (lw_data[2*32 +: 32]),
    .lw_accept      (lw_accept[2]),
    .dd_valid       (dd_valid[2]),
    .dd_head        (dd_head[2*8 +: 8]),
    .dd_count       (dd_count[2*3 +: 3]),
    .dd_accept      (dd_accept[2]),
    .release_valid  (release_valid[2]),
    .release_slot   (release_slot[2*8 +: 8]),
    .refill_valid   (refill_valid[2]),
    .refill_class   (refill_class[2*2 +: 2]),
    .refill_entry   (refill_entry[2*32 +: 32]),
    .cq_valid       (cq_valid[2*4 +: 4]),
    .cq_desc        (cq_desc[2*92 +: 92]),
    .cq_pop         (cq_pop[2]),
    .cq_pop_class   (cq_pop_class[2*2 +: 2]),
    .cr_valid       (cr_valid[2]),
    .cr_source      (cr_source[2*6 +: 6]),
    .cr_overflows   (cr_overflows[2*8 +: 8]),
    .cr_losses      (cr_losses[2*8 +: 8]),
    .cr_pop         (cr_pop[2])
  );

  trc_port u_port3 (
    .clk_dbg        (clk_dbg),
    .clk_aon        (clk_aon),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10]),
    .port_id        (2'd3),
    .mux_dbg_enable (mux_dbg_enable),
    .mux_aon_enable (mux_aon_enable),
    .mux_dbg_active (mux_dbg_active[4]),
    .mux_aon_active (mux_aon_active[4]),
    .link_valid     (link3_valid),
    .link_header    (link3_header),
    .link_payload   (link3_payload),
    .link_credit    (link3_credit),
    .link_hold      (link3_hold),
    .ring_in_valid  (ring_valid[3]),
    .ring_in        (ring_word[3*48 +: 48]),
    .ring_out_valid (ring_valid[4]),
    .ring_out       (ring_word[4*48 +: 48]),
    .hold_request   (hold_request),
    .drained        (drained[3]),
    .pw_valid       (pw_valid[3]),
    .pw_slot        (pw_slot[3*8 +: 8]),
    .pw_data        (pw_data[3*128 +: 128]),
    .pw_accept      (pw_accept[3]),
    .lw_valid       (lw_valid[3]),
    .lw_slot        (lw_slot[3*8 +: 8]),
    .lw_data        (lw_data[3*32 +: 32]),
    .lw_accept      (lw_accept[3]),
    .dd_valid       (dd_valid[3]),
    .dd_head        (dd_head[3*8 +: 8]),
    .dd_count       (dd_count[3*3 +: 3]),
    .dd_accept      (dd_accept[3]),
    .release_valid  (release_valid[3]),
    .release_slot   (release_slot[3*8 +: 8]),
    .refill_valid   (refill_valid[3]),
    .refill_class   (refill_class[3*2 +: 2]),
    .refill_entry   (refill_entry[3*32 +: 32]),
    .cq_valid       (cq_valid[3*4 +: 4]),
    .cq_desc        (cq_desc[3*92 +: 92]),
    .cq_pop         (cq_pop[3]),
    .cq_pop_class   (cq_pop_class[3*2 +: 2]),
    .cr_valid       (cr_valid[3]),
    .cr_source      (cr_source[3*6 +: 6]),
    .cr_overflows   (cr_overflows[3*8 +: 8]),
    .cr_losses      (cr_losses[3*8 +: 8]),
    .cr_pop         (cr_pop[3])
  );

  assign scan_out[3:0] = 4'd0;

  // BANK CONTROLLERS

  logic [3:0]   start_valid;
  logic [91:0]  start_desc;
  logic [7:0]   start_class;
  logic [3:0]   read_valid;
  logic [511:0] read_data;
  logic [3:0]   read_last;
  logic         read_stall;      // one stall for all four walks
  logic [3:0]   bank_idle;

  trc_bank_ctrl u_bank0 (
    .clk           (clk_core),
    .reset         (core_reset),
    .pw_valid      (pw_valid[0]),
    .pw_slot       (pw_slot[0*8 +: 8]),
    .pw_data       (pw_data[0*128 +: 128]),
    .pw_accept     (pw_accept[0]),
    .lw_valid      (lw_valid[0]),
    .lw_slot       (lw_slot[0*8 +: 8]),
    .lw_data       (lw_data[0*32 +: 32]),
    .lw_accept     (lw_accept[0]),
    .dd_valid      (dd_valid[0]),
    .dd_head       (dd_head[0*8 +: 8]),
    .dd_count      (dd_count[0*3 +: 3]),
    .dd_accept     (dd_accept[0]),
    .release_valid (release_valid[0]),
    .release_slot  (release_slot[0*8 +: 8]),
    .refill_valid  (refill_valid[0]),
    .refill_class  (refill_class[0*2 +: 2]),
    .refill_entry  (refill_entry[0*32 +: 32]),
    .start_valid   (start_valid[0]),
    .start_desc    (start_desc[0*23 +: 23]),
    .start_class   (start_class[0*2 +: 2]),
    .read_stall    (read_stall),
    .read_valid    (read_valid[0]),
    .read_data     (read_data[0*128 +: 128]),
    .read_last     (read_last[0]),
    .idle          (bank_idle[0])
  );

  trc_bank_ctrl u_bank1 (
    .clk           (clk_core),
    .reset         (core_reset),
    .pw_valid      (pw_valid[1]),
    .pw_slot       (pw_slot[1*8 +: 8]),
    .pw_data       (pw_data[1*128 +: 128]),
    .pw_accept     (pw_accept[1]),
    .lw_valid      (lw_valid[1]),
    .lw_slot       (lw_slot[1*8 +: 8]),
    .lw_data       (lw_data[1*32 +: 32]),
    .lw_accept     (lw_accept[1]),
    .dd_valid      (dd_valid[1]),
    .dd_head       (dd_head[1*8 +: 8]),
    .dd_count      (dd_count[1*3 +: 3]),
    .dd_accept     (dd_accept[1]),
    .release_valid (release_valid[1]),
    .release_slot  (release_slot[1*8 +: 8]),
    .refill_valid  (refill_valid[1]),
    .refill_class  (refill_class[1*2 +: 2]),
    .refill_entry  (refill_entry[1*32 +: 32]),
    .start_valid   (start_valid[1]),
    .start_desc    (start_desc[1*23 +: 23]),
    .start_class   (start_class[1*2 +: 2]),
    .read_stall    (read_stall),
    .read_valid    (read_valid[1]),
    .read_data     (read_data[1*128 +: 128]),
    .read_last     (read_last[1]),
    .idle          (bank_idle[1])
  );

  trc_bank_ctrl u_bank2 (
    .clk           (clk_core),
    .reset         (core_reset),
    .pw_valid      (pw_valid[2]),
    .pw_slot       (pw_slot[2*8 +: 8]),
    .pw_data       (pw_data[2*128 +: 128]),
    .pw_accept     (pw_accept[2]),
    .lw_valid      (lw_valid[2]),
    .lw_slot       (lw_slot[2*8 +: 8]),
    .lw_data       (lw_data[2*32 +: 32]),
    .lw_accept     (lw_accept[2]),
    .dd_valid      (dd_valid[2]),
    .dd_head       (dd_head[2*8 +: 8]),
    .dd_count      (dd_count[2*3 +: 3]),
    .dd_accept     (dd_accept[2]),
    .release_valid (release_valid[2]),
    .release_slot  (release_slot[2*8 +: 8]),
    .refill_valid  (refill_valid[2]),
    .refill_class  (refill_class[2*2 +: 2]),
    .refill_entry  (refill_entry[2*32 +: 32]),
    .start_valid   (start_valid[2]),
    .start_desc    (start_desc[2*23 +: 23]),
    .start_class   (start_class[2*2 +: 2]),
    .read_stall    (read_stall),
    .read_valid    (read_valid[2]),
    .read_data     (read_data[2*128 +: 128]),
    .read_last     (read_last[2]),
    .idle          (bank_idle[2])
  );

  trc_bank_ctrl u_bank3 (
    .clk           (clk_core),
    .reset         (core_reset),
    .pw_valid      (pw_valid[3]),
    .pw_slot       (pw_slot[3*8 +: 8]),
    .pw_data       (pw_data[3*128 +: 128]),
    .pw_accept     (pw_accept[3]),
    .lw_valid      (lw_valid[3]),
    .lw_slot       (lw_slot[3*8 +: 8]),
    .lw_data       (lw_data[3*32 +: 32]),
    .lw_accept     (lw_accept[3]),
    .dd_valid      (dd_valid[3]),
    .dd_head       (dd_head[3*8 +: 8]),
    .dd_count      (dd_count[3*3 +: 3]),
    .dd_accept     (dd_accept[3]),
    .release_valid (release_valid[3]),
    .release_slot  (release_slot[3*8 +: 8]),
    .refill_valid  (refill_valid[3]),
    .refill_class  (refill_class[3*2 +: 2]),
    .refill_entry  (refill_entry[3*32 +: 32]),
    .start_valid   (start_valid[3]),
    .start_desc    (start_desc[3*23 +: 23]),
    .start_class   (start_class[3*2 +: 2]),
    .read_stall    (read_stall),
    .read_valid    (read_valid[3]),
    .read_data     (read_data[3*128 +: 128]),
    .read_last     (read_last[3]),
    .idle          (bank_idle[3])
  );

  // INTERLEAVER

  logic         freeze;
  logic         interleaver_idle;
  logic         egress_valid;
  logic [127:0] egress_data;
  logic         egress_last;
  logic         egress_ready;

  trc_interleaver u_interleaver (
    .clk          (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .freeze       (freeze),
    .idle         (interleaver_idle),
    .cq_valid     (cq_valid),
    .cq_desc      (cq_desc),
    .cq_pop       (cq_pop),
    .cq_pop_class (cq_pop_class),
    .cr_valid     (cr_valid),
    .cr_source    (cr_source),
    .cr_overflows (cr_overflows),
    .cr_losses    (cr_losses),
    .cr_pop       (cr_pop),
    .start_valid  (start_valid),
    .start_desc   (start_desc),
    .start_class  (start_class),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_last    (read_last),
    .read_stall   (read_stall),
    .bank_idle    (bank_idle),
    .egress_valid (egress_valid),
    .egress_data  (egress_data),
    .egress_last  (egress_last),
    .egress_ready (egress_ready)
  );

  // FRAMER

  logic         sink_trace;
  logic [15:0]  flush_idle;
  logic [15:0]  dropped;
  logic         mem_write_valid;
  logic [1:0]   mem_write_offset;
  logic [127:0] mem_write_data;
  logic         mem_write_commit;
  logic         mem_write_space;
  logic         mem_sink_reset;
  logic         mem_write_rollback;
  logic         trace_write_valid;
  logic [4:0]   trace_write_offset;
  logic [63:0]  trace_write_data;
  logic         trace_write_commit;
  logic [4:0]   trace_commit_size;
  logic         trace_write_space;
  logic         trace_sink_reset;
  logic         trace_write_rollback;

  trc_framer u_framer (
    .clk                  (clk_core),
    .reset                (core_reset),
    .sink_trace           (sink_trace),
    .flush_idle           (flush_idle),
    .dropped              (dropped),
    .egress_valid         (egress_valid),
    .egress_data          (egress_data),
    .egress_last          (egress_last),
    .egress_ready         (egress_ready),
    .mem_write_valid      (mem_write_valid),
    .mem_write_offset     (mem_write_offset),
    .mem_write_data       (mem_write_data),
    .mem_write_commit     (mem_write_commit),
    .mem_write_space      (mem_write_space),
    .mem_sink_reset       (mem_sink_reset),
    .mem_write_rollback   (mem_write_rollback),
    .trace_write_valid    (trace_write_valid),
    .trace_write_offset   (trace_write_offset),
    .trace_write_data     (trace_write_data),
    .trace_write_commit   (trace_write_commit),
    .trace_commit_size    (trace_commit_size),
    .trace_write_space    (trace_write_space),
    .trace_sink_reset     (trace_sink_reset),
    .trace_write_rollback (trace_write_rollback)
  );

  // TRACE SINK

  logic        trace_read_enable;
  logic [63:0] trace_read_data;
  logic [7:0]  trace_read_count;

  trc_trace_fifo u_trace_fifo (
    .write_clk      (clk_core),
    .write_reset    (core_reset),
    .write_valid    (trace_write_valid),
    .write_offset   (trace_write_offset),
    .write_data     (trace_write_data),
    .write_commit   (trace_write_commit),
    .commit_size    (trace_commit_size),
    .write_space    (trace_write_space),
    .sink_reset     (trace_sink_reset),
    .write_rollback (trace_write_rollback),
    .read_clk       (clk_tp_root),
    .read_reset     (tp_reset),
    .read_enable    (trace_read_enable),
    .read_data      (trace_read_data),
    .read_count     (trace_read_count)
  );

  trc_trace_sink u_trace_sink (
    .clk         (clk_tp_root),
    .reset       (tp_reset),
    .read_count  (trace_read_count),
    .read_enable (trace_read_enable),
    .read_data   (trace_read_data),
    .tp_data     (tp_data),
    .tp_valid    (tp_valid),
    .tp_ready    (tp_ready)
  );

  // MEMORY SINK

  logic         mem_read_enable;
  logic [127:0] mem_read_data;
  logic [7:0]   mem_read_count;
  logic [31:6]  buffer_base;
  logic [31:6]  buffer_size;
  logic [31:6]  buffer_offset;
  logic [15:0]  mem_errors;
  logic         ring_restoring;
  logic         mem_clear;

  trc_mem_fifo u_mem_fifo (
    .write_clk      (clk_core),
    .write_reset    (core_reset),
    .write_valid    (mem_write_valid),
    .write_offset   (mem_write_offset),
    .write_data     (mem_write_data),
    .write_commit   (mem_write_commit),
    .write_space    (mem_write_space),
    .sink_reset     (mem_sink_reset),
    .write_rollback (mem_write_rollback),
    .read_clk       (clk_fab_root),
    .read_reset     (fab_reset || mem_clear),
    .read_enable    (mem_read_enable),
    .read_data      (mem_read_data),
    .read_count     (mem_read_count)
  );

  trc_axi_master u_axi (
    .clk           (clk_fab_root),
    .reset         (fab_reset),
    .restoring     (ring_restoring),
    .fifo_clear    (mem_clear),
    .buffer_base   (buffer_base),
    .buffer_size   (buffer_size),
    .buffer_offset (buffer_offset),
    .mem_errors    (mem_errors),
    .read_count    (mem_read_count),
    .read_enable   (mem_read_enable),
    .read_data     (mem_read_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp)
  );

  // FABRIC BUS

  trc_fabric_pipe u_fabric (
    .clk     (clk_fab_root),
    .fab_in  (fab_in),
    .fab_out (fab_out)
  );

  // REGISTERS

  logic rate_target;
  logic rate_low;
  logic switch_request;
  logic quiet;

  trc_top_regs u_regs (
    .clk_ring       (clk_ring_root),
    .ring_reset     (ring_reset),
    .power_on_reset (power_on_reset),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .clk_aon        (clk_aon_root),
    .aon_reset      (aon_reset),
    .clk_fab        (clk_fab_root),
    .fab_reset      (fab_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in        (ring_in),
    .ring_out_valid (ring_valid[0]),
    .ring_out       (ring_word[0 +: 48]),
    .rate_target    (rate_target),
    .rate_low       (rate_low),
    .switch_request (switch_request),
    .sink_trace     (sink_trace),
    .flush_idle     (flush_idle),
    .dropped        ({16'd0, dropped}),
    .buf_base       (buffer_base),
    .buf_size       (buffer_size),
    .buf_offset     ({buffer_offset, 6'd0}),
    .mem_errors     ({16'd0, mem_errors}),
    .restoring      (ring_restoring)
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out = ring_word[4*48 +: 48];

  // RATE SWITCH

  trc_rate_ctrl u_rate_ctrl (
    .clk            (clk_aon_root),
    .reset          (aon_reset),
    .rate_target    (rate_target),
    .quiet          (quiet),
    .mux_dbg_active (mux_dbg_active),
    .mux_aon_active (mux_aon_active),
    .switch_request (switch_request),
    .rate_low       (rate_low),
    .mux_dbg_enable (mux_dbg_enable),
    .mux_aon_enable (mux_aon_enable)
  );

  trc_rate_seq u_rate_seq (
    .clk              (clk_core),
    .power_on_reset   (core_power_on_reset),
    .core_reset       (core_reset),
    .switch_request   (switch_request),
    .rate_low         (rate_low),
    .interleaver_idle (interleaver_idle),
    .bank_idle        (bank_idle),
    .port_drained     (drained),
    .hold_request     (hold_request),
    .freeze           (freeze),
    .quiet            (quiet),
    .link_rate_low    (link_rate_low)
  );

endmodule
