{
  "top": "pfe",
  "files": [
    "build/pfe_1_2/src/rtl/pfe_clock_gate.sv",
    "build/pfe_1_2/src/rtl/pfe_sync_bit.sv",
    "build/pfe_1_2/src/rtl/pfe_reset_sync.sv",
    "build/pfe_1_2/src/rtl/pfe_cdc_req.sv",
    "build/pfe_1_2/src/rtl/pfe_cdc_ack.sv",
    "build/pfe_1_2/src/rtl/pfe_revision.sv",
    "build/pfe_1_2/src/rtl/pfe_ahb_regs.sv",
    "build/pfe_1_2/src/rtl/pfe_engine.sv",
    "build/pfe_1_2/src/rtl/pfe_fifo.sv",
    "build/pfe_1_2/src/rtl/pfe_point_in.sv",
    "build/pfe_1_2/src/rtl/pfe_binning.sv",
    "build/pfe_1_2/src/rtl/pfe_bank.sv",
    "build/pfe_1_2/src/rtl/pfe_bank_array.sv",
    "build/pfe_1_2/src/rtl/pfe_window.sv",
    "build/pfe_1_2/src/rtl/pfe_gather.sv",
    "build/pfe_1_2/src/rtl/pfe_mac_ctrl.sv",
    "build/pfe_1_2/src/rtl/pfe_weight_mem.sv",
    "build/pfe_1_2/src/rtl/pfe_lane.sv",
    "build/pfe_1_2/src/rtl/pfe_lane_group.sv",
    "build/pfe_1_2/src/rtl/pfe_lane_array.sv",
    "build/pfe_1_2/src/rtl/pfe_requant_unit.sv",
    "build/pfe_1_2/src/rtl/pfe_requant.sv",
    "build/pfe_1_2/src/rtl/pfe_feature_out.sv",
    "build/pfe_1_2/src/rtl/pfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfe_tb",
    "files": [
      "build/pfe_1_2/src/tb/pfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/pfe_1_2/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/pfe_1_2/src/tests/cases",
      "+test=depth +cases=build/pfe_1_2/src/tests/cases",
      "+test=window +cases=build/pfe_1_2/src/tests/cases",
      "+test=frames +cases=build/pfe_1_2/src/tests/cases",
      "+test=backpressure +cases=build/pfe_1_2/src/tests/cases",
      "+test=weights +cases=build/pfe_1_2/src/tests/cases",
      "+test=enable +cases=build/pfe_1_2/src/tests/cases",
      "+test=reset_compute +start=fabric_compute +verilator+rand+reset+2 +verilator+seed+11 +cases=build/pfe_1_2/src/tests/cases",
      "+test=reset_fabric +start=compute_fabric +verilator+rand+reset+2 +verilator+seed+12 +cases=build/pfe_1_2/src/tests/cases",
      "+test=reset_both +seed=2 +start=both +verilator+rand+reset+2 +verilator+seed+209 +cases=build/pfe_1_2/src/tests/cases",
      "+test=csr +cases=build/pfe_1_2/src/tests/cases",
      "+test=random +seed=3 +cases=build/pfe_1_2/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/pfe_1_2/src/model/pfe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_point",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
