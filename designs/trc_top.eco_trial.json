{
  "top": "trc_top",
  "files": [
    "build/eco_trial/source/rtl/trc_sync.sv",
    "build/eco_trial/source/rtl/trc_reset_sync.sv",
    "build/eco_trial/source/rtl/trc_clock_gate.sv",
    "build/eco_trial/source/rtl/trc_clock_mux.sv",
    "build/eco_trial/source/rtl/trc_clock_test_mux.sv",
    "build/eco_trial/source/rtl/trc_ring_node.sv",
    "build/eco_trial/source/rtl/trc_reg_bridge.sv",
    "build/eco_trial/source/rtl/trc_port_regs.sv",
    "build/eco_trial/source/rtl/trc_link_receiver.sv",
    "build/eco_trial/source/rtl/trc_context_table.sv",
    "build/eco_trial/source/rtl/trc_open_order.sv",
    "build/eco_trial/source/rtl/trc_slot_allocator.sv",
    "build/eco_trial/source/rtl/trc_write_buffer.sv",
    "build/eco_trial/source/rtl/trc_completion_queues.sv",
    "build/eco_trial/source/rtl/trc_discard_queue.sv",
    "build/eco_trial/source/rtl/trc_credit_return.sv",
    "build/eco_trial/source/rtl/trc_source_counters.sv",
    "build/eco_trial/source/rtl/trc_port.sv",
    "build/eco_trial/source/rtl/trc_sram_256x128.sv",
    "build/eco_trial/source/rtl/trc_sram_256x32.sv",
    "build/eco_trial/source/rtl/trc_sram_128x64.sv",
    "build/eco_trial/source/rtl/trc_bank_ctrl.sv",
    "build/eco_trial/source/rtl/trc_interleaver.sv",
    "build/eco_trial/source/rtl/trc_crc32.sv",
    "build/eco_trial/source/rtl/trc_framer.sv",
    "build/eco_trial/source/rtl/trc_fifo_pointers.sv",
    "build/eco_trial/source/rtl/trc_read_buffer.sv",
    "build/eco_trial/source/rtl/trc_trace_fifo.sv",
    "build/eco_trial/source/rtl/trc_mem_fifo.sv",
    "build/eco_trial/source/rtl/trc_trace_sink.sv",
    "build/eco_trial/source/rtl/trc_axi_master.sv",
    "build/eco_trial/source/rtl/trc_fabric_pipe.sv",
    "build/eco_trial/source/rtl/trc_revision.sv",
    "build/eco_trial/source/rtl/trc_top_regs.sv",
    "build/eco_trial/source/rtl/trc_rate_ctrl.sv",
    "build/eco_trial/source/rtl/trc_rate_seq.sv",
    "build/eco_trial/source/rtl/trc_top_clocks.sv",
    "build/eco_trial/source/rtl/trc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dbg", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_aon", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "clk_fab", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_tp", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fab_n", "active": "low", "sync": false},
    {"port": "rst_tp_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "trc_tb",
    "files": [
      "build/eco_trial/source/tb/trc_tb_pkg.sv",
      "build/eco_trial/source/tb/trc_tb_scoreboard.sv",
      "build/eco_trial/source/tb/trc_tb_link_partner.sv",
      "build/eco_trial/source/tb/trc_tb_axi_memory.sv",
      "build/eco_trial/source/tb/trc_tb_trace_receiver.sv",
      "build/eco_trial/source/tb/trc_tb_ring_host.sv",
      "build/eco_trial/source/tb/trc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate_switch",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_tp",
      "+test=reset_ring",
      "+test=errors",
      "+test=review",
      "+test=trace",
      "+test=ring",
      "+test=test_mode",
      "+test=discard_flood"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trc_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64", "trc_port"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["sdc/trc_top.full.sdc", "sdc/trc_top.low.sdc", "sdc/trc_top.shift.sdc"]},
  "goal": {"figure": "bench_egress_flits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]}
}
