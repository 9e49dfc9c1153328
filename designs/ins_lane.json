{
  "top": "ins_lane",
  "files": [
    "rtl/ins_nco.v",
    "rtl/ins_farrow.v",
    "rtl/ins_gardner.v",
    "rtl/ins_loop_filter.v",
    "rtl/ins_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_car",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ins_tb",
    "files": [
      "rtl/fakeregfile_128x64.v",
      "rtl/ins_cgate.v",
      "rtl/ins_clkmux.v",
      "rtl/ins_sync.v",
      "rtl/ins_rst_sync.v",
      "rtl/ins_clkgen.v",
      "rtl/ins_pfb.v",
      "rtl/ins_dft4.v",
      "rtl/ins_bond.v",
      "rtl/ins_queue_wr.v",
      "rtl/ins_sram_2c.v",
      "rtl/ins_arbiter.v",
      "rtl/ins_apb.v",
      "rtl/ins_top.v",
      "tb/ins_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_of=clk_car",
      "+test=holdback +period_of=clk_car",
      "+test=pair +period_of=clk_car",
      "+test=stall +period_of=clk_car",
      "+test=reset_div +period_of=clk_car",
      "+test=reset_s +period_of=clk_car",
      "+test=reset_car +period_of=clk_car",
      "+test=reset_q +period_of=clk_car",
      "+test=reset_apb +period_of=clk_car",
      "+test=reset_all +seed=1 +period_of=clk_car",
      "+test=config +period_of=clk_car",
      "+test=apb +period_of=clk_car"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ins_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/ins_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
