{
  "top": "tqr",
  "files": [
    "rtl/tqr_pkg.sv",
    "rtl/tqr.sv",
    "rtl/tqr_sync.sv",
    "rtl/tqr_clock_gate.sv",
    "rtl/tqr_sram_256x64.sv",
    "rtl/tqr_sram_128x64.sv",
    "rtl/tqr_regs.sv",
    "rtl/tqr_regs_core.sv",
    "rtl/tqr_passthru.sv",
    "rtl/tqr_input.sv",
    "rtl/tqr_beat_queue.sv",
    "rtl/tqr_seq.sv",
    "rtl/tqr_network.sv",
    "rtl/tqr_issue.sv",
    "rtl/tqr_engine.sv",
    "rtl/tqr_mac_lane.sv",
    "rtl/tqr_kernel_rom.sv",
    "rtl/tqr_packer.sv",
    "rtl/tqr_quant.sv",
    "rtl/tqr_dequant.sv",
    "rtl/tqr_dequant_setting.sv",
    "rtl/tqr_recon.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tqr_tb",
    "files": ["tb/tqr_tb_pkg.sv", "tb/tqr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=splits",
      "+test=implicit",
      "+test=mix +seed=1",
      "+test=illegal",
      "+test=big",
      "+test=passthru",
      "+test=regs",
      "+test=resets",
      "+test=reset_sweep +seed=2",
      "+test=mix +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tqr_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tqr_func.sdc"]},
  "goal": {"figure": "bench_fwd_cycles_16x16", "claimed": 1024},
  "lineage": {"kind": "own", "documents": []}
}
