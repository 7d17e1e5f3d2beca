{
  "top": "efpga_tile",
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
    "rtl/efpga_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "user_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "cfg_clk",
      "period_ns": 32.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "user_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "efpga_tb",
    "files": [
      "rtl/efpga_sync.sv",
      "rtl/efpga_regport.sv",
      "rtl/efpga_cfg_ctrl.sv",
      "rtl/efpga_clk_root.sv",
      "rtl/efpga_iob.sv",
      "rtl/efpga_top.sv",
      "tb/efpga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_1",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/efpga_tile.tcl",
    "sdc": [
      "constraints/efpga_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
