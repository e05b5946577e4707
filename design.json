{
  "top": "tsc",
  "files": [
    "rtl/tsc_pkg.sv",
    "rtl/tsc_coeff_pkg.sv",
    "rtl/tsc.sv",
    "rtl/tsc_ahb_slave.sv",
    "rtl/tsc_averager.sv",
    "rtl/tsc_capture.sv",
    "rtl/tsc_carry_save_tree.sv",
    "rtl/tsc_cdc.sv",
    "rtl/tsc_clock_gate.sv",
    "rtl/tsc_clock_mux.sv",
    "rtl/tsc_correction.sv",
    "rtl/tsc_fft.sv",
    "rtl/tsc_fft_butterfly.sv",
    "rtl/tsc_fft_multiplier.sv",
    "rtl/tsc_filter_lane.sv",
    "rtl/tsc_input.sv",
    "rtl/tsc_loop_filter.sv",
    "rtl/tsc_output.sv",
    "rtl/tsc_regs.sv",
    "rtl/tsc_reset_sync.sv",
    "rtl/tsc_skew_estimator.sv",
    "rtl/tsc_spur_search.sv",
    "rtl/tsc_sram_256x32.sv",
    "rtl/tsc_sram_256x64.sv",
    "rtl/tsc_switch_ctrl.sv",
    "rtl/tsc_sync.sv",
    "rtl/tsc_weight_calc.sv",
    "rtl/tsc_weight_mult.sv",
    "rtl/tsc_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_b",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsc_tb",
    "files": [
      "tb/tsc_ahb_master.sv",
      "tb/tsc_converter.sv",
      "tb/tsc_ddc_checker.sv",
      "tb/tsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 120,
    "plusargs": [
      "+test=workload",
      "+test=func_b",
      "+test=gaps",
      "+test=registers",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=calibration",
      "+test=switch_ab +at=capture",
      "+test=switch_ba +at=fft",
      "+test=switch_ab +at=averager",
      "+test=switch_ba +at=estimator",
      "+test=switch_ab +at=load"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsc_model",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_256x32",
      "model": "tb/models/fakeram7_256x32.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tsc.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
