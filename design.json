{
  "top": "topsail_ulc",
  "files": ["rtl/ulc_bank_map.sv", "rtl/ulc_sync.sv", "rtl/ulc_reset_sync.sv", "rtl/ulc_clock_gate.sv", "rtl/ulc_sram_256x32.sv", "rtl/ulc_coefficient_rom.sv", "rtl/ulc_twiddle_rom.sv", "rtl/ulc_fft_delay_file.sv", "rtl/ulc_fft_butterfly1.sv", "rtl/ulc_fft_butterfly2.sv", "rtl/ulc_fft_twiddle.sv", "rtl/ulc_input.sv", "rtl/ulc_polyphase_sum.sv", "rtl/ulc_polyphase.sv", "rtl/ulc_fft64.sv", "rtl/ulc_energy.sv", "rtl/ulc_crossbar_sector.sv", "rtl/ulc_crossbar.sv", "rtl/ulc_apb_register.sv", "rtl/ulc_apb_counter.sv", "rtl/ulc_apb_registers.sv", "rtl/ulc_apb_pclk.sv", "rtl/ulc_apb_clk.sv", "rtl/ulc_apb.sv", "rtl/topsail_ulc.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.02, "target_ns": 13.02},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "topsail_ulc_tb", "files": ["tb/topsail_ulc_tb.sv"], "inc": ["tb"], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=phases", "+test=registers", "+test=thresholds", "+test=masks", "+test=routing", "+test=saturation", "+test=fft", "+test=clk_reset", "+test=apb_reset", "+test=vectors"]},
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design of FFT Processor for OFDM"]}
}
