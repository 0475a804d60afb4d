{
  "top": "nbfe",
  "files": [
    "rtl/nbfe.sv",
    "rtl/nbfe_accumulator.sv",
    "rtl/nbfe_capture_port.sv",
    "rtl/nbfe_capture_ram.sv",
    "rtl/nbfe_capture_writer.sv",
    "rtl/nbfe_channel.sv",
    "rtl/nbfe_clock_gate.sv",
    "rtl/nbfe_combiner.sv",
    "rtl/nbfe_combiner_fifo.sv",
    "rtl/nbfe_combiner_multiplier.sv",
    "rtl/nbfe_combiner_phase.sv",
    "rtl/nbfe_combiner_reader.sv",
    "rtl/nbfe_cordic.sv",
    "rtl/nbfe_ctrl.sv",
    "rtl/nbfe_decimator.sv",
    "rtl/nbfe_decimator_fir.sv",
    "rtl/nbfe_decimator_integrator.sv",
    "rtl/nbfe_decimator_taps.sv",
    "rtl/nbfe_demod_tx.sv",
    "rtl/nbfe_dfe_rx.sv",
    "rtl/nbfe_dmrs.sv",
    "rtl/nbfe_fft.sv",
    "rtl/nbfe_fft_butterfly.sv",
    "rtl/nbfe_fft_multiplier.sv",
    "rtl/nbfe_fft_scheduler.sv",
    "rtl/nbfe_fft_sequencer.sv",
    "rtl/nbfe_fft_twiddle.sv",
    "rtl/nbfe_fft_write_queue.sv",
    "rtl/nbfe_header_queue.sv",
    "rtl/nbfe_mixer.sv",
    "rtl/nbfe_nco.sv",
    "rtl/nbfe_pt_pipe.sv",
    "rtl/nbfe_register_file.sv",
    "rtl/nbfe_repetition_ram.sv",
    "rtl/nbfe_reset_sync.sv",
    "rtl/nbfe_ring_access.sv",
    "rtl/nbfe_ring_frame.sv",
    "rtl/nbfe_ring_node.sv",
    "rtl/nbfe_rotator.sv",
    "rtl/nbfe_set_control.sv",
    "rtl/nbfe_set_sequencer.sv",
    "rtl/nbfe_sincos_table.sv",
    "rtl/nbfe_sine.sv",
    "rtl/nbfe_symbol_timer.sv",
    "rtl/nbfe_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nbfe_tb",
    "files": [
      "tb/nbfe_tb.sv",
      "tb/nbfe_tb_exact.sv",
      "tb/nbfe_tb_pkg.sv",
      "tb/nbfe_tb_symbols.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=multitone,saturation +seed=1",
      "+test=single_tone,grid_3k75 +seed=1",
      "+test=narrowband,two_slot +seed=1",
      "+test=lte_m,late_drop +seed=1",
      "+test=grants,registers +seed=1",
      "+test=backpressure +seed=1",
      "+test=ring,ring_slots +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=handshake,restart +seed=1",
      "+test=passthrough,restart_0 +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/Makefile",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nbfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
