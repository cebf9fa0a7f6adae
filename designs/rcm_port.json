{
  "top": "rcm_port",
  "files": [
    "rtl/rcm_pkg.sv",
    "rtl/port/rcm_port_pkg.sv",
    "rtl/common/rcm_clock_gate.sv",
    "rtl/common/rcm_sync.sv",
    "rtl/port/rcm_bundler.sv",
    "rtl/port/rcm_hdr_ram.sv",
    "rtl/port/rcm_line_ram.sv",
    "rtl/port/rcm_port.sv",
    "rtl/port/rcm_port_allocator.sv",
    "rtl/port/rcm_port_bank_choice.sv",
    "rtl/port/rcm_port_credit.sv",
    "rtl/port/rcm_port_drain.sv",
    "rtl/port/rcm_port_free_list.sv",
    "rtl/port/rcm_port_input.sv",
    "rtl/port/rcm_port_line_list.sv",
    "rtl/port/rcm_port_output.sv",
    "rtl/port/rcm_port_queues.sv",
    "rtl/port/rcm_port_regs.sv",
    "rtl/port/rcm_port_unpacker.sv",
    "rtl/port/rcm_port_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcm_port_tb",
    "files": [
      "model/ref/rcm_ref_pkg.sv",
      "tb/rcm_tb_pkg.sv",
      "tb/rcm_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bank_full",
      "+test=snoop_order",
      "+test=overrun",
      "+test=chunks",
      "+test=core_reset",
      "+test=registers",
      "+test=reenable",
      "+test=backpressure",
      "+test=third_entry",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ref/rcm_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcm_port/config.mk",
    "sdc": [
      "constraints/rcm_port.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flit_cycles",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
