{
  "top": "msu_tile",
  "files": [
    "rtl/msu_pkg.sv",
    "rtl/msu_clock_gate.sv",
    "rtl/msu_csa_tree.sv",
    "rtl/msu_product_tree.sv",
    "rtl/msu_accumulate_tree.sv",
    "rtl/msu_conversion.sv",
    "rtl/msu_slice.sv",
    "rtl/msu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": null,
  "bench": {
    "top": "msu_tb",
    "files": [
      "rtl/msu_clock_divider.sv",
      "rtl/msu_setup.sv",
      "rtl/msu_digit.sv",
      "rtl/msu_overflow.sv",
      "rtl/msu_last_coefficient.sv",
      "rtl/msu_checkpoint.sv",
      "rtl/msu_sequencer.sv",
      "rtl/msu_axi_slave.sv",
      "rtl/msu.sv",
      "tb/msu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.tile[15].u_tile",
    "plusargs": [
      "+test=workload +phase=0",
      "+test=random +seed=11 +phase=1",
      "+test=extreme +phase=0",
      "+test=long +seed=23 +phase=1",
      "+test=checkpoint +phase=0",
      "+test=checkpoint +seed=9 +phase=1",
      "+test=axi +seed=5 +phase=1",
      "+test=reset +seed=7 +phase=0",
      "+test=reset +seed=8 +phase=1 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=setup +seed=3 +phase=1",
      "+test=random +seed=12 +phase=0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/msu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/msu_tile.tcl",
    "sdc": [
      "constraints/msu_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_squaring",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
