{
  "top": "efpga_top",
  "files": [
    "rtl/efpga_pkg.sv",
    "rtl/efpga_clock_gate.sv",
    "rtl/efpga_clock_or.sv",
    "rtl/efpga_hold_gate.sv",
    "rtl/efpga_port_buffer.sv",
    "rtl/efpga_or_join.sv",
    "rtl/efpga_carry_select.sv",
    "rtl/efpga_slice.sv",
    "rtl/efpga_xbar.sv",
    "rtl/efpga_sbox.sv",
    "rtl/efpga_cluster.sv",
    "rtl/efpga_tile.sv",
    "rtl/efpga_reset_hold.sv",
    "rtl/efpga_sync.sv",
    "rtl/efpga_regport.sv",
    "rtl/efpga_cfg_ctrl.sv",
    "rtl/efpga_clk_root.sv",
    "rtl/efpga_iob.sv",
    "rtl/efpga_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "user_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "cfg_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "user_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "efpga_tb",
    "files": [
      "tb/efpga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=logic",
      "+test=carry",
      "+test=memory",
      "+test=readback",
      "+test=resets",
      "+test=modes",
      "+test=regport",
      "+test=workload",
      "+test=idle",
      "+test=readback_reset",
      "+test=readback_user",
      "+test=readback_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/efpga_model.py",
  "macros": [
    "efpga_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/efpga_top.tcl",
    "sdc": [
      "constraints/efpga_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cfg_stall_cycles",
    "claimed": 0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
