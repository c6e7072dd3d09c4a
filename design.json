{
  "top": "ttm_chip",
  "files": [
    "rtl/gold_code.sv",
    "rtl/sine_table.sv",
    "rtl/ttm_clock_gate.sv",
    "rtl/ttm_sync.sv",
    "rtl/ttm_reset_sync.sv",
    "rtl/ttm_sram_1p.sv",
    "rtl/ttm_sram_2p.sv",
    "rtl/ttm_pad_in.sv",
    "rtl/ttm_pad_out.sv",
    "rtl/ttm_pad_tri.sv",
    "rtl/ttm_pad_supply.sv",
    "rtl/ttm_tdo_register.sv",
    "rtl/adc_receiver.sv",
    "rtl/sample_fifo.sv",
    "rtl/capture_mixer.sv",
    "rtl/halfband_filter.sv",
    "rtl/frame_writer.sv",
    "rtl/capture.sv",
    "rtl/code_segment.sv",
    "rtl/twiddle_initializer.sv",
    "rtl/butterfly_lane.sv",
    "rtl/bank_router.sv",
    "rtl/frame_router.sv",
    "rtl/peak_finder.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acquisition.sv",
    "rtl/tracking_multiplier.sv",
    "rtl/tracking_channel.sv",
    "rtl/tracking_sequencer.sv",
    "rtl/tracking.sv",
    "rtl/timestamp.sv",
    "rtl/spi_target.sv",
    "rtl/host_interface.sv",
    "rtl/pps_unit.sv",
    "rtl/tx_generator.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_controller.sv",
    "rtl/ttm_core.sv",
    "rtl/ttm_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_adc",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ttm_chip_tb",
    "files": [
      "tb/ttm_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=acq_bins",
      "+test=rate",
      "+test=fraction",
      "+test=records",
      "+test=adc_reset",
      "+test=mbist_live",
      "+test=pps",
      "+test=resets",
      "+test=overrun",
      "+test=tap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ttm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ttm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
