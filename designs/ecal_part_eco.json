{
  "top": "ecal_part",
  "files": ["build/eco/src/rtl/ecal_part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.475, "target_ns": 12.475}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "calo_tb",
    "instance": "dut.u_part0",
    "files": ["build/eco/src/rtl/lib/*.sv", "build/eco/src/rtl/calo_core/*.sv", "build/eco/src/tb/calo_tb.sv"],
    "inc": ["build/eco/src/tb"],
    "data": ["build/eco/src/tests/cases/*.hex", "build/eco/src/tests/cases/*.txt"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=highest",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pages",
      "+test=axi",
      "+test=resets",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/calo_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/eco.mk", "sdc": ["constraints/ecal_part.func.sdc"]},
  "goal": {"figure": "bench_cards_per_crossing", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
