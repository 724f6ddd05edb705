{
  "top": "hoist_tae",
  "files": [
    "rtl/tae_clock_gate.v",
    "rtl/tae_clock_divider.v",
    "rtl/tae_reset_sync.v",
    "rtl/tae_synchronizer.v",
    "rtl/tae_pipeline.v",
    "rtl/tae_gated_pipeline.v",

    "rtl/tae_sram_256x128.v",
    "rtl/tae_sram_256x64.v",
    "rtl/tae_sine_table.v",
    "rtl/tae_carry_save_product.v",
    "rtl/tae_lane.v",
    "rtl/tae_pilot_ingest.v",
    "rtl/tae_grid_read.v",
    "rtl/tae_sequencer.v",
    "rtl/tae_power_detector.v",
    "rtl/tae_estimate_out.v",
    "rtl/tae_mbist.v",
    "rtl/tae_partition.v",

    "rtl/tae_pilot_credit.v",
    "rtl/tae_seed_input.v",
    "rtl/tae_candidate_queue.v",
    "rtl/tae_dmrs_generator.v",
    "rtl/tae_candidate_sequencer.v",
    "rtl/tae_profile_combine.v",
    "rtl/tae_refine.v",
    "rtl/tae_window_read.v",
    "rtl/tae_bist_control.v",
    "rtl/tae_axi_registers.v",
    "rtl/hoist_tae.v"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hoist_tae_tb",
    "files": ["tb/models/*.v", "tb/hoist_tae_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": [
      "+test=virus",
      "+test=occasions",
      "+test=short",
      "+test=queue",
      "+test=backpressure +seed=7",
      "+test=core_reset",
      "+test=reset_pulse +pulse_edges=0",
      "+test=axi_reset",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_part5.u_grid1 +sram_coupling=u_profile",
      "+test=window +seed=3",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tae_model.py",
  "macros": ["tae_partition", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/hoist_tae/config.mk", "sdc": ["constraints/hoist_tae.func.sdc"]},
  "goal": {"figure": "bench_candidate_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
