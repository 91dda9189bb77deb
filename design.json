{
  "top": "pfe",
  "files": [
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_sync_bit.sv",
    "rtl/pfe_reset_sync.sv",
    "rtl/pfe_cdc_req.sv",
    "rtl/pfe_cdc_ack.sv",
    "rtl/pfe_revision.sv",
    "rtl/pfe_ahb_regs.sv",
    "rtl/pfe_engine.sv",
    "rtl/pfe_fifo.sv",
    "rtl/pfe_point_in.sv",
    "rtl/pfe_binning.sv",
    "rtl/pfe_bank.sv",
    "rtl/pfe_bank_array.sv",
    "rtl/pfe_window.sv",
    "rtl/pfe_gather.sv",
    "rtl/pfe_mac_ctrl.sv",
    "rtl/pfe_weight_mem.sv",
    "rtl/pfe_lane.sv",
    "rtl/pfe_lane_group.sv",
    "rtl/pfe_lane_array.sv",
    "rtl/pfe_requant_unit.sv",
    "rtl/pfe_requant.sv",
    "rtl/pfe_feature_out.sv",
    "rtl/pfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pfe_tb",
    "files": ["tb/pfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=depth",
      "+test=window",
      "+test=frames",
      "+test=backpressure",
      "+test=weights",
      "+test=enable",
      "+test=reset_compute +start=fabric_compute +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_fabric +start=compute_fabric +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +seed=2 +start=both +verilator+rand+reset+2 +verilator+seed+209",
      "+test=csr",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfe_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/pfe_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_point", "claimed": 48},
  "lineage": {"kind": "own", "documents": []}
}
