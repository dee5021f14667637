{
  "top": "qpd_top",
  "files": [
    "rtl/qpd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_row.sv",
    "rtl/sram_band.sv",
    "rtl/sram_pair.sv",
    "rtl/pix_in.sv",
    "rtl/phase_split.sv",
    "rtl/row_store.sv",
    "rtl/shift_est.sv",
    "rtl/conf_unit.sv",
    "rtl/lag_fifo.sv",
    "rtl/pass_buffer.sv",
    "rtl/pass_sched.sv",
    "rtl/field_band.sv",
    "rtl/diff_lane.sv",
    "rtl/dep_out.sv",
    "rtl/reg_port.sv",
    "rtl/cfg_sync.sv",
    "rtl/qpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qpd_tb",
    "files": [
      "tb/qpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=autofocus",
      "+test=sink +seed=1",
      "+test=source +seed=2",
      "+test=narrow +seed=3",
      "+test=mixed +seed=4",
      "+test=markers +seed=5 +then=sizes",
      "+test=rst_clk +seed=6 +then=rst_entry",
      "+test=rst_cfg +seed=7 +then=close_ends",
      "+test=rst_both +seed=8 +then=back_to_back",
      "+test=rst_copy +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/qpd_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/qpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clocks_per_point",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
