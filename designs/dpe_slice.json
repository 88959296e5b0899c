{
  "top": "dpe_slice",
  "files": [
    "rtl/common/dpe_pkg.sv",
    "rtl/common/dpe_clock_gate.sv",
    "rtl/common/dpe_node_regs.sv",
    "rtl/common/dpe_reset_sync.sv",
    "rtl/common/dpe_ring_node.sv",
    "rtl/common/dpe_sync.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x34.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/slice/dpe_admit.sv",
    "rtl/slice/dpe_crc16.sv",
    "rtl/slice/dpe_credit.sv",
    "rtl/slice/dpe_egress.sv",
    "rtl/slice/dpe_egress_regs.sv",
    "rtl/slice/dpe_find_first.sv",
    "rtl/slice/dpe_find_next.sv",
    "rtl/slice/dpe_flow_table.sv",
    "rtl/slice/dpe_front.sv",
    "rtl/slice/dpe_front_regs.sv",
    "rtl/slice/dpe_header_insert.sv",
    "rtl/slice/dpe_queue.sv",
    "rtl/slice/dpe_queue_alloc.sv",
    "rtl/slice/dpe_queue_banks.sv",
    "rtl/slice/dpe_queue_fifo.sv",
    "rtl/slice/dpe_queue_lists.sv",
    "rtl/slice/dpe_queue_read.sv",
    "rtl/slice/dpe_queue_regs.sv",
    "rtl/slice/dpe_queue_write.sv",
    "rtl/slice/dpe_receive.sv",
    "rtl/slice/dpe_scheduler.sv",
    "rtl/slice/dpe_shaper.sv",
    "rtl/slice/dpe_slice.sv",
    "rtl/slice/dpe_slice_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpe_slice_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/bench_admission.sv",
      "tb/bench_clocks.sv",
      "tb/bench_modulator.sv",
      "tb/bench_resets.sv",
      "tb/bench_ring_master.sv",
      "tb/bench_scan.sv",
      "tb/bench_source.sv",
      "tb/bench_watchdog.sv",
      "tb/dpe_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=length_pairs,many_flows",
      "+test=back_to_back",
      "+test=ring_phase",
      "+test=clk_reset",
      "+test=ring_reset",
      "+test=starve",
      "+test=idle_wrap",
      "+test=registers,drr_deficit",
      "+test=credit_init",
      "+test=group_change"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpe/slice.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dpe_slice.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}