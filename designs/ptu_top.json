{
  "top": "ptu_top",
  "files": ["rtl/common/*.v", "rtl/part/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ptu_tb",
    "files": ["tb/ptu_tb.sv"],
    "inc": [],
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/ptu.py",
  "macros": ["ptu_part", "fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/ptu_top/config.mk", "sdc": ["constraints/ptu_top_func.sdc"]},
  "goal": {"figure": "bench_token_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
