{
  "top": "ptu_top",
  "files": ["build/stepping_b/rtl/common/*.v", "build/stepping_b/rtl/part/*.v",
            "build/stepping_b/rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ptu_tb",
    "files": ["build/stepping_b/tb/ptu_tb.sv"],
    "inc": [],
    "data": ["tests/cases", "tests/cases_b"],
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=11",
      "+test=rfirst +seed=12",
      "+test=misorder",
      "+test=regs",
      "+test=interlock +seed=13",
      "+test=specials",
      "+test=stepping",
      "+test=resets_core +seed=16 +verilator+rand+reset+2 +verilator+seed+16 +cfg_phase_ps=4711",
      "+test=resets_cfg +seed=17 +verilator+rand+reset+2 +verilator+seed+17 +cfg_phase_ps=1234",
      "+test=resets_both +seed=18 +verilator+rand+reset+2 +verilator+seed+18 +cfg_phase_ps=7777",
      "+test=resets_sweep +seed=19 +verilator+rand+reset+2 +verilator+seed+19 +cfg_period_ps=10037"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ptu.py",
  "macros": ["ptu_part", "fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/ptu_top/config.mk", "sdc": ["constraints/ptu_top_func.sdc"]},
  "goal": {"figure": "bench_token_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
