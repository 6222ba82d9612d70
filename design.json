{
  "top": "malambo_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_inverter.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_wrapper.sv",
    "rtl/async_fifo.sv",
    "rtl/candidate_list.sv",
    "rtl/channelizer_bin_scale.sv",
    "rtl/channelizer_sample_fifo.sv",
    "rtl/channelizer_window_rom.sv",
    "rtl/cordic_iterative.sv",
    "rtl/crc16_reverse.sv",
    "rtl/demodulator_soft_memory.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_multiplier.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/packet_counter.sv",
    "rtl/pattern_memory.sv",
    "rtl/search_burst_end.sv",
    "rtl/search_lane.sv",
    "rtl/search_sequencer.sv",
    "rtl/search_window_select.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_branch_metric.sv",
    "rtl/viterbi_metric_bank.sv",
    "rtl/viterbi_traceback.sv",
    "rtl/sample_capture.sv",
    "rtl/channelizer.sv",
    "rtl/spectrogram_ring.sv",
    "rtl/search_engine.sv",
    "rtl/demodulator.sv",
    "rtl/viterbi_decoder.sv",
    "rtl/packet_engine.sv",
    "rtl/host_link.sv",
    "rtl/malambo_core.sv",
    "rtl/malambo_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "hst_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "smp_clk",
      "period_ns": 6566.0,
      "target_ns": 6566.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "malambo_tb",
    "files": [
      "tb/malambo_pins.sv",
      "tb/malambo_tb_pkg.sv",
      "tb/malambo_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=oneshot",
      "+test=packets",
      "+test=idle",
      "+test=rx_reset",
      "+test=reset_traffic",
      "+test=reset_min",
      "+test=reset_sweep",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/malambo_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/malambo.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "State Assignment (Encoding)"
    ]
  }
}