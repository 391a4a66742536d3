{
  "top": "topsail_ulc",
  "files": [
    "build/eco/src/rtl/ulc_bank_map.sv",
    "build/eco/src/rtl/ulc_sync.sv",
    "build/eco/src/rtl/ulc_reset_sync.sv",
    "build/eco/src/rtl/ulc_clock_gate.sv",
    "build/eco/src/rtl/ulc_sram_256x32.sv",
    "build/eco/src/rtl/ulc_coefficient_rom.sv",
    "build/eco/src/rtl/ulc_twiddle_rom.sv",
    "build/eco/src/rtl/ulc_fft_delay_file.sv",
    "build/eco/src/rtl/ulc_fft_butterfly1.sv",
    "build/eco/src/rtl/ulc_fft_butterfly2.sv",
    "build/eco/src/rtl/ulc_fft_twiddle.sv",
    "build/eco/src/rtl/ulc_input.sv",
    "build/eco/src/rtl/ulc_polyphase_sum.sv",
    "build/eco/src/rtl/ulc_polyphase.sv",
    "build/eco/src/rtl/ulc_fft64.sv",
    "build/eco/src/rtl/ulc_energy.sv",
    "build/eco/src/rtl/ulc_crossbar_sector.sv",
    "build/eco/src/rtl/ulc_crossbar.sv",
    "build/eco/src/rtl/ulc_apb_register.sv",
    "build/eco/src/rtl/ulc_apb_counter.sv",
    "build/eco/src/rtl/ulc_apb_registers.sv",
    "build/eco/src/rtl/ulc_apb_pclk.sv",
    "build/eco/src/rtl/ulc_apb_clk.sv",
    "build/eco/src/rtl/ulc_apb.sv",
    "build/eco/src/rtl/topsail_ulc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "topsail_ulc_tb",
    "files": [
      "build/eco/src/tb/topsail_ulc_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=registers",
      "+test=thresholds",
      "+test=masks",
      "+test=routing",
      "+test=saturation",
      "+test=fft",
      "+test=clk_reset",
      "+test=apb_reset",
      "+test=vectors",
      "+test=peak"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of FFT Processor for OFDM"
    ]
  }
}
