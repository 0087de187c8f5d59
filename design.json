{
  "top": "ulse",
  "files": [
    "rtl/ulse_clock_gate.v",
    "rtl/ulse_fb_ram.v",
    "rtl/ulse_ring_ram.v",
    "rtl/ulse_interp.v",
    "rtl/ulse_angle.v",
    "rtl/ulse_rotator.v",
    "rtl/ulse_gain.v",
    "rtl/ulse_datapath.v",
    "rtl/ulse_context.v",
    "rtl/ulse_tail_store.v",
    "rtl/ulse_write_side.v",
    "rtl/ulse_fb_read.v",
    "rtl/ulse_sequencer.v",
    "rtl/ulse_ring.v",
    "rtl/ulse_east.v",
    "rtl/ulse_lane.v",
    "rtl/ulse_shadow.v",
    "rtl/ulse_axi.v",
    "rtl/ulse_slot.v",
    "rtl/ulse.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.678, "target_ns": 0.678},
    {"port": "clk_cfg", "period_ns": 1.356, "target_ns": 1.356}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "ulse_tb",
    "files": ["tb/ulse_model.sv", "tb/ulse_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=slot",
      "+test=stream_errors",
      "+test=tx_ready",
      "+test=axi",
      "+test=commit",
      "+test=overflow",
      "+test=delay_steps",
      "+test=short_resets",
      "+test=burst_boundary"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ulse_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/ulse_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_output_sample", "claimed": 12},
  "lineage": {"kind": "own", "documents": []}
}
