{
  "top": "topsail_ulc",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.02, "target_ns": 13.02},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "topsail_ulc_tb", "files": ["tb/topsail_ulc_tb.sv"], "inc": [], "data": [], "seconds": 40, "plusargs": []},
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design of FFT Processor for OFDM"]}
}
