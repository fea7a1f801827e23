{
  "top": "jdc",
  "files": [
    "rtl/jdc_sram_256x128.sv",
    "rtl/jdc_sram_64x256.sv",
    "rtl/jdc_sram_64x64.sv",
    "rtl/jdc_clock_gate.sv",
    "rtl/jdc_synchronizer.sv",
    "rtl/jdc_reset_synchronizer.sv",
    "rtl/jdc_pixel_ingress.sv",
    "rtl/jdc_reference_port.sv",
    "rtl/jdc_reference_ring.sv",
    "rtl/jdc_correlator.sv",
    "rtl/jdc_fit_divider.sv",
    "rtl/jdc_peak_search.sv",
    "rtl/jdc_shift_map.sv",
    "rtl/jdc_resampler.sv",
    "rtl/jdc_deblur.sv",
    "rtl/jdc_register_port.sv",
    "rtl/jdc_registers.sv",
    "rtl/jdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jdc_tb",
    "files": [
      "tb/jdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets",
      "+test=framing",
      "+test=search",
      "+test=reference",
      "+test=enable",
      "+test=gaps",
      "+test=settings",
      "+test=reenable",
      "+test=cuts",
      "+test=cut_tail"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jdc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "flow/constraints/jdc_func.sdc",
      "flow/constraints/jdc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
