{
  "top": "calo_core",
  "files": ["build/flag_eco/src/rtl/lib/*.sv", "build/flag_eco/src/rtl/ecal_part/*.sv", "build/flag_eco/src/rtl/calo_core/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "axi_aclk", "period_ns": 24.95, "target_ns": 24.95}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "calo_tb",
    "files": ["build/flag_eco/src/tb/calo_tb.sv"],
    "inc": ["build/flag_eco/src/tb"],
    "data": ["build/flag_eco/src/tests/cases/*.hex", "build/flag_eco/src/tests/cases/*.txt"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=highest",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pages",
      "+test=axi",
      "+test=resets",
      "+test=workload",
      "+test=saturation +seed=1",
      "+test=saturation +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/flag_eco/src/model/calo_model.py",
  "macros": ["ecal_part", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flag_eco.mk", "sdc": ["constraints/calo_core.func.sdc"]},
  "goal": {"figure": "bench_cards_per_crossing", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
