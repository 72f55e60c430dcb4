{
  "top": "usbl_chip",
  "files": [
    "build/eco2/src/rtl/usbl_chip.v",
    "build/eco2/src/rtl/usbl_core.v",
    "build/eco2/src/rtl/clock_reset.v",
    "build/eco2/src/rtl/clock_gate.v",
    "build/eco2/src/rtl/clock_mux.v",
    "build/eco2/src/rtl/clock_inverter.v",
    "build/eco2/src/rtl/latch_low.v",
    "build/eco2/src/rtl/sync_2ff.v",
    "build/eco2/src/rtl/reset_sync.v",
    "build/eco2/src/rtl/reset_mux.v",
    "build/eco2/src/rtl/sram_512x32.v",
    "build/eco2/src/rtl/sram_256x32.v",
    "build/eco2/src/rtl/sram_512x64.v",
    "build/eco2/src/rtl/adc_rx.v",
    "build/eco2/src/rtl/adc_cdc.v",
    "build/eco2/src/rtl/sincos.v",
    "build/eco2/src/rtl/mixer.v",
    "build/eco2/src/rtl/sample_buffer.v",
    "build/eco2/src/rtl/code_store.v",
    "build/eco2/src/rtl/correlator.v",
    "build/eco2/src/rtl/multiplier_32x16.v",
    "build/eco2/src/rtl/history.v",
    "build/eco2/src/rtl/state_store.v",
    "build/eco2/src/rtl/loop_engine.v",
    "build/eco2/src/rtl/kalman.v",
    "build/eco2/src/rtl/spi_slave.v",
    "build/eco2/src/rtl/control.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.69,
      "target_ns": 7.69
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
      "build/eco2/src/tb/usbl_chip_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=registers",
      "+test=windows +also=restart_stop",
      "+test=status",
      "+test=resets +also=adjust_stop",
      "+test=adc +also=gain_reset",
      "+test=overrun +also=candidate_drop",
      "+test=workload",
      "+test=fullscale +also=carrier_lock",
      "+test=meeting",
      "+test=doppler",
      "+test=hostwrite",
      "+test=release"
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
