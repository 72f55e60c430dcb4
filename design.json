{
  "top": "usbl_chip",
  "files": [
    "rtl/usbl_chip.v",
    "rtl/usbl_core.v",
    "rtl/clock_reset.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_inverter.v",
    "rtl/latch_low.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/reset_mux.v",
    "rtl/sram_512x32.v",
    "rtl/sram_256x32.v",
    "rtl/sram_512x64.v",
    "rtl/adc_rx.v",
    "rtl/adc_cdc.v",
    "rtl/sincos.v",
    "rtl/mixer.v",
    "rtl/sample_buffer.v",
    "rtl/code_store.v",
    "rtl/correlator.v",
    "rtl/multiplier_32x16.v",
    "rtl/history.v",
    "rtl/state_store.v",
    "rtl/loop_engine.v",
    "rtl/kalman.v",
    "rtl/spi_slave.v",
    "rtl/control.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "usbl_chip_tb",
    "files": [
      "tb/usbl_chip_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=registers",
      "+test=windows",
      "+test=status",
      "+test=resets",
      "+test=adc",
      "+test=overrun",
      "+test=workload",
      "+test=fullscale",
      "+test=meeting",
      "+test=doppler",
      "+test=hostwrite"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/usbl_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}