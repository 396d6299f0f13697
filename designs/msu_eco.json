{
  "top": "msu",
  "files": [
    "build/eco/rtl/msu_pkg.sv",
    "build/eco/rtl/msu_clock_gate.sv",
    "build/eco/rtl/msu_csa_tree.sv",
    "build/eco/rtl/msu_product_tree.sv",
    "build/eco/rtl/msu_accumulate_tree.sv",
    "build/eco/rtl/msu_conversion.sv",
    "build/eco/rtl/msu_slice.sv",
    "build/eco/rtl/msu_tile.sv",
    "build/eco/rtl/msu_clock_divider.sv",
    "build/eco/rtl/msu_setup.sv",
    "build/eco/rtl/msu_digit.sv",
    "build/eco/rtl/msu_overflow.sv",
    "build/eco/rtl/msu_last_coefficient.sv",
    "build/eco/rtl/msu_checkpoint.sv",
    "build/eco/rtl/msu_sequencer.sv",
    "build/eco/rtl/msu_axi_slave.sv",
    "build/eco/rtl/msu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "msu_tb",
    "files": [
      "tb/msu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "macros": [
    "msu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/msu.tcl",
    "sdc": [
      "constraints/msu_func.sdc"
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
