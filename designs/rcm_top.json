{
  "top": "rcm_top",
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
    "rtl/port/rcm_port_write_queue.sv",
    "rtl/top/rcm_reg_split.sv",
    "rtl/top/rcm_reset_pipe.sv",
    "rtl/top/rcm_ring.sv",
    "rtl/top/rcm_ring_stage.sv",
    "rtl/top/rcm_top.sv",
    "rtl/top/rcm_xbar.sv",
    "rtl/top/rcm_xbar_input.sv",
    "rtl/top/rcm_xbar_queue.sv",
    "rtl/top/rcm_xbar_relay.sv",
    "rtl/top/rcm_xbar_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcm_top_tb",
    "files": [
      "model/ref/rcm_ref_pkg.sv",
      "tb/rcm_tb_pkg.sv",
      "tb/rcm_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 42,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=stalls +seed=3",
      "+test=class_block",
      "+test=overrun",
      "+test=resets",
      "+test=reset_min +seed=5",
      "+test=registers",
      "+test=reenable",
      "+test=ring",
      "+test=snoop_wait",
      "+test=snoop_turn"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ref/rcm_ref_pkg.sv",
  "macros": [
    "rcm_port",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcm_top/config.mk",
    "sdc": [
      "constraints/rcm_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_random_gbps",
    "claimed": 512.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
