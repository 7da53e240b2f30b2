{
  "top": "sanya_bfrx",
  "files": [
    "rtl/cdc_fifo.sv",
    "rtl/channel_tracker.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/combiner_banks.sv",
    "rtl/combiner_multiply.sv",
    "rtl/combiner_queue.sv",
    "rtl/combiner_saturate.sv",
    "rtl/config_decoder.sv",
    "rtl/config_sequencer.sv",
    "rtl/jacobi_array.sv",
    "rtl/jacobi_cordic.sv",
    "rtl/jacobi_divider.sv",
    "rtl/jacobi_engine.sv",
    "rtl/jacobi_round.sv",
    "rtl/link_reset.sv",
    "rtl/precoder_quantizer.sv",
    "rtl/report_builder.sv",
    "rtl/reset_sync.sv",
    "rtl/slot_sequencer.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tracker_element.sv",
    "rtl/sanya_bfrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_mac",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sanya_bfrx_tb",
    "files": [
      "tb/sanya_bfrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=retrack +seed=2",
      "+test=tracking +seed=3",
      "+test=scales +seed=4",
      "+test=backpressure +seed=5",
      "+test=mixed +seed=6",
      "+test=resets +seed=7",
      "+test=resets +seed=8",
      "+test=backpressure +seed=9",
      "+test=overrun +seed=10",
      "+test=mac_reset +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sanya_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
