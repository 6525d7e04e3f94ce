{
  "top": "trc_port",
  "files": [
    "rtl/trc_sync.sv",
    "rtl/trc_reset_sync.sv",
    "rtl/trc_clock_gate.sv",
    "rtl/trc_clock_mux.sv",
    "rtl/trc_clock_test_mux.sv",
    "rtl/trc_ring_node.sv",
    "rtl/trc_reg_bridge.sv",
    "rtl/trc_port_regs.sv",
    "rtl/trc_link_receiver.sv",
    "rtl/trc_context_table.sv",
    "rtl/trc_open_order.sv",
    "rtl/trc_slot_allocator.sv",
    "rtl/trc_write_buffer.sv",
    "rtl/trc_completion_queues.sv",
    "rtl/trc_discard_queue.sv",
    "rtl/trc_credit_return.sv",
    "rtl/trc_source_counters.sv",
    "rtl/trc_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dbg",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_aon",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trc_tb",
    "files": [
      "rtl/trc_sram_256x128.sv",
      "rtl/trc_sram_256x32.sv",
      "rtl/trc_sram_128x64.sv",
      "rtl/trc_bank_ctrl.sv",
      "rtl/trc_interleaver.sv",
      "rtl/trc_crc32.sv",
      "rtl/trc_framer.sv",
      "rtl/trc_fifo_pointers.sv",
      "rtl/trc_read_buffer.sv",
      "rtl/trc_trace_fifo.sv",
      "rtl/trc_mem_fifo.sv",
      "rtl/trc_trace_sink.sv",
      "rtl/trc_axi_master.sv",
      "rtl/trc_fabric_pipe.sv",
      "rtl/trc_revision.sv",
      "rtl/trc_top_regs.sv",
      "rtl/trc_rate_ctrl.sv",
      "rtl/trc_rate_seq.sv",
      "rtl/trc_top_clocks.sv",
      "rtl/trc_top.sv",
      "tb/trc_tb_pkg.sv",
      "tb/trc_tb_scoreboard.sv",
      "tb/trc_tb_link_partner.sv",
      "tb/trc_tb_axi_memory.sv",
      "tb/trc_tb_trace_receiver.sv",
      "tb/trc_tb_ring_host.sv",
      "tb/trc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/interface.rst",
  "model": "model/trc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/trc_port.full.sdc",
      "sdc/trc_port.low.sdc",
      "sdc/trc_port.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}