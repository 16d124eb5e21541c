{
  "top": "ptu_part",
  "files": [
    "build/stepping_b/rtl/common/ptu_clock_gate.v",
    "build/stepping_b/rtl/common/ptu_sram_256x128.v",
    "build/stepping_b/rtl/common/ptu_sram_256x64.v",
    "build/stepping_b/rtl/common/ptu_sram_64x256.v",
    "build/stepping_b/rtl/part/*.v"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ptu_tb",
    "files": [
      "build/stepping_b/rtl/common/ptu_fp32_*.v",
      "build/stepping_b/rtl/common/ptu_sync2.v",
      "build/stepping_b/rtl/common/ptu_reset_sync.v",
      "build/stepping_b/rtl/top/*.v",
      "build/stepping_b/tb/ptu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part0",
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
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/ptu_part/config.mk", "sdc": ["constraints/ptu_part_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
