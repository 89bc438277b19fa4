{
  "top": "urr_top",
  "files": [
    "rtl/common/urr_pkg.sv",
    "rtl/common/urr_clock_gate.sv",
    "rtl/common/urr_sync.sv",
    "rtl/common/urr_reset_sync.sv",
    "rtl/slice/urr_desc_ram.sv",
    "rtl/slice/urr_regfile.sv",
    "rtl/slice/urr_slice.sv",
    "rtl/slice/urr_slice_lane.sv",
    "rtl/top/urr_arbiter.sv",
    "rtl/top/urr_core_reset.sv",
    "rtl/top/urr_delay_line.sv",
    "rtl/top/urr_drop_counter.sv",
    "rtl/top/urr_fifo.sv",
    "rtl/top/urr_formatter.sv",
    "rtl/top/urr_gated_reg.sv",
    "rtl/top/urr_ingress.sv",
    "rtl/top/urr_mailbox_core.sv",
    "rtl/top/urr_mailbox_mgmt.sv",
    "rtl/top/urr_pipe_stage.sv",
    "rtl/top/urr_ready_tracker.sv",
    "rtl/top/urr_reg_block.sv",
    "rtl/top/urr_reset_pipe.sv",
    "rtl/top/urr_rsp_merge.sv",
    "rtl/top/urr_shift_fifo.sv",
    "rtl/top/urr_snapshot_ctrl.sv",
    "rtl/top/urr_steering.sv",
    "rtl/top/urr_top.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "urr_tb",
    "files": [
      "tb/urr_model.sv",
      "tb/urr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +reset_contract",
      "+test=snapshots +seed=2 +reset_contract",
      "+test=hazards +seed=3 +reset_contract",
      "+test=backpressure +seed=4 +reset_contract",
      "+test=errors +seed=5 +reset_contract",
      "+test=wrap +seed=6 +reset_contract",
      "+test=core_reset +seed=7 +reset_contract",
      "+test=mgmt_reset +seed=8 +reset_contract",
      "+test=resets_min +seed=9 +reset_contract",
      "+test=cut_record +seed=10 +reset_contract",
      "+test=slow_mgmt +seed=11 +mgmt_period_ns=100 +reset_contract",
      "+test=slow_mgmt +seed=12 +mgmt_period_ns=80 +reset_contract"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/urr_model.sv",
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