{
  "top": "urr_top",
  "files": [
    "build/urr_top_eco1/src/rtl/common/urr_pkg.sv",
    "build/urr_top_eco1/src/rtl/common/urr_clock_gate.sv",
    "build/urr_top_eco1/src/rtl/common/urr_sync.sv",
    "build/urr_top_eco1/src/rtl/slice/urr_desc_ram.sv",
    "build/urr_top_eco1/src/rtl/slice/urr_regfile.sv",
    "build/urr_top_eco1/src/rtl/slice/urr_slice.sv",
    "build/urr_top_eco1/src/rtl/slice/urr_slice_lane.sv",
    "build/urr_top_eco1/src/rtl/top/urr_arbiter.sv",
    "build/urr_top_eco1/src/rtl/top/urr_core_reset.sv",
    "build/urr_top_eco1/src/rtl/top/urr_delay_line.sv",
    "build/urr_top_eco1/src/rtl/top/urr_drop_counter.sv",
    "build/urr_top_eco1/src/rtl/top/urr_fifo.sv",
    "build/urr_top_eco1/src/rtl/top/urr_formatter.sv",
    "build/urr_top_eco1/src/rtl/top/urr_gated_reg.sv",
    "build/urr_top_eco1/src/rtl/top/urr_ingress.sv",
    "build/urr_top_eco1/src/rtl/top/urr_mailbox_core.sv",
    "build/urr_top_eco1/src/rtl/top/urr_mailbox_mgmt.sv",
    "build/urr_top_eco1/src/rtl/top/urr_pipe_stage.sv",
    "build/urr_top_eco1/src/rtl/top/urr_ready_tracker.sv",
    "build/urr_top_eco1/src/rtl/top/urr_reg_block.sv",
    "build/urr_top_eco1/src/rtl/top/urr_reset_pipe.sv",
    "build/urr_top_eco1/src/rtl/top/urr_rsp_merge.sv",
    "build/urr_top_eco1/src/rtl/top/urr_shift_fifo.sv",
    "build/urr_top_eco1/src/rtl/top/urr_snapshot_ctrl.sv",
    "build/urr_top_eco1/src/rtl/top/urr_steering.sv",
    "build/urr_top_eco1/src/rtl/top/urr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "urr_tb",
    "files": [
      "build/urr_top_eco1/src/tb/urr_model.sv",
      "build/urr_top_eco1/src/tb/urr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=snapshots +seed=2",
      "+test=hazards +seed=3",
      "+test=backpressure +seed=4",
      "+test=errors +seed=5",
      "+test=wrap +seed=6",
      "+test=core_reset +seed=7",
      "+test=mgmt_reset +seed=8",
      "+test=resets_min +seed=9",
      "+test=cut_record +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/urr_top_eco1/src/tb/urr_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "urr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/urr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
