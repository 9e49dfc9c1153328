{
  "top": "ins_top",
  "files": [
    "rtl/fakeregfile_128x64.v",
    "rtl/ins_cgate.v",
    "rtl/ins_clkmux.v",
    "rtl/ins_sync.v",
    "rtl/ins_rst_sync.v",
    "rtl/ins_clkgen.v",
    "rtl/ins_pfb.v",
    "rtl/ins_dft4.v",
    "rtl/ins_nco.v",
    "rtl/ins_farrow.v",
    "rtl/ins_gardner.v",
    "rtl/ins_loop_filter.v",
    "rtl/ins_lane.v",
    "rtl/ins_bond.v",
    "rtl/ins_queue_wr.v",
    "rtl/ins_sram_2c.v",
    "rtl/ins_arbiter.v",
    "rtl/ins_apb.v",
    "rtl/ins_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_s",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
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
    "port": "rst_s_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_div_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_car_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_q_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ins_tb",
    "files": [
      "tb/ins_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=holdback",
      "+test=pair",
      "+test=stall",
      "+test=reset_div",
      "+test=reset_s",
      "+test=reset_car",
      "+test=reset_q",
      "+test=reset_apb",
      "+test=reset_all +seed=1",
      "+test=config",
      "+test=apb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ins_model.py",
  "macros": [
    "fakeregfile_128x64",
    "ins_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/ins_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
