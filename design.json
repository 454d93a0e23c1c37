{
  "top": "rxdsp",
  "files": [
    "rtl/rxdsp_gf_pkg.sv",
    "rtl/rxdsp.sv",
    "rtl/rxdsp_adc_capture.sv",
    "rtl/rxdsp_carry_save.sv",
    "rtl/rxdsp_cfg_bridge_cfg.sv",
    "rtl/rxdsp_cfg_bridge_dsp.sv",
    "rtl/rxdsp_clock_gate.sv",
    "rtl/rxdsp_dec_berlekamp.sv",
    "rtl/rxdsp_dec_chien.sv",
    "rtl/rxdsp_dec_gearbox.sv",
    "rtl/rxdsp_dec_readout.sv",
    "rtl/rxdsp_dec_syndrome.sv",
    "rtl/rxdsp_dec_writer.sv",
    "rtl/rxdsp_decoder.sv",
    "rtl/rxdsp_dfe.sv",
    "rtl/rxdsp_echo.sv",
    "rtl/rxdsp_echo_adapt.sv",
    "rtl/rxdsp_echo_slice.sv",
    "rtl/rxdsp_echo_sum.sv",
    "rtl/rxdsp_echo_tap.sv",
    "rtl/rxdsp_echo_window.sv",
    "rtl/rxdsp_eco_gate.sv",
    "rtl/rxdsp_ffe.sv",
    "rtl/rxdsp_mse_monitor.sv",
    "rtl/rxdsp_regs.sv",
    "rtl/rxdsp_reset.sv",
    "rtl/rxdsp_reset_select.sv",
    "rtl/rxdsp_rf32x46.sv",
    "rtl/rxdsp_rf64x64.sv",
    "rtl/rxdsp_sync2.sv",
    "rtl/rxdsp_tx_history.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.711,
      "target_ns": 0.711
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxdsp_tb",
    "files": [
      "tb/rxdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=delays",
      "+test=decoder",
      "+test=gaps",
      "+test=slip",
      "+test=resets",
      "+test=registers",
      "+test=collide",
      "+test=saturate",
      "+test=bounds",
      "+test=steps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rxdsp_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rxdsp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
