{
  "top": "rng_channel",
  "files": [
    "rtl/rng_clock_gate.sv",
    "rtl/rng_sync.sv",
    "rtl/rng_reset_sync.sv",
    "rtl/rng_sram_2p.sv",
    "rtl/rng_prefix_adder.sv",
    "rtl/rng_booth_multiplier.sv",
    "rtl/rng_if_register.sv",
    "rtl/rng_sine_table.sv",
    "rtl/rng_carrier_nco.sv",
    "rtl/rng_mixer.sv",
    "rtl/rng_halfband.sv",
    "rtl/rng_range_nco.sv",
    "rtl/rng_interval_control.sv",
    "rtl/rng_correlator.sv",
    "rtl/rng_fold_bank.sv",
    "rtl/rng_channel_port.sv",
    "rtl/rng_channel.sv"
  ],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 5.555,
      "target_ns": 5.555
    },
    {
      "port": "clk_half",
      "period_ns": 11.11,
      "target_ns": 11.11
    },
    {
      "port": "clk_quarter",
      "period_ns": 22.22,
      "target_ns": 22.22
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rng_tb",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=epoch_phase",
      "+test=predict_late",
      "+test=soft_reset",
      "+test=loop_latency",
      "+test=saturation",
      "+test=ring",
      "+test=resets",
      "+test=fifo",
      "+test=enable",
      "+test=delivery",
      "+test=jobs"
    ],
    "files": [
      "rtl/rng_channel_link.sv",
      "rtl/rng_clock_gen.sv",
      "rtl/rng_clock_mux.sv",
      "rtl/rng_estimator.sv",
      "rtl/rng_fanout_stage.sv",
      "rtl/rng_if_fanout.sv",
      "rtl/rng_predict_table.sv",
      "rtl/rng_range_loop.sv",
      "rtl/rng_register_file.sv",
      "rtl/rng_result_fifo.sv",
      "rtl/rng_ring_segment.sv",
      "rtl/rng_sram_1p.sv",
      "rtl/rng_station_time.sv",
      "rtl/rng_top.sv",
      "tb/rng_bench_pkg.sv",
      "tb/rng_case_player.sv",
      "tb/rng_delivery_test.sv",
      "tb/rng_enable_test.sv",
      "tb/rng_fifo_test.sv",
      "tb/rng_if_source.sv",
      "tb/rng_jobs_test.sv",
      "tb/rng_record_monitor.sv",
      "tb/rng_reset_test.sv",
      "tb/rng_ring_master.sv",
      "tb/rng_ring_test.sv",
      "tb/rng_tb.sv"
    ],
    "instance": "dut.u_channel0"
  },
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "flow": {
    "config": "flow/rng_channel/config.mk",
    "sdc": [
      "constraints/rng_channel.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/rng_model.py",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "bench_bank_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
