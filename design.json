{
  "top": "amq",
  "files": [
    "rtl/amq_pkg.sv",
    "rtl/amq_clock_gate.sv",
    "rtl/amq_seg_ram.sv",
    "rtl/amq_sync2.sv",
    "rtl/amq_reset_sync.sv",
    "rtl/amq_stage_ram.sv",
    "rtl/amq_slice_intake.sv",
    "rtl/amq_slice_merge.sv",
    "rtl/amq_slice_append.sv",
    "rtl/amq_slice_age.sv",
    "rtl/amq_slice_picker.sv",
    "rtl/amq_slice_flush.sv",
    "rtl/amq_slice.sv",
    "rtl/amq_reset_ctrl.sv",
    "rtl/amq_timeout_cdc.sv",
    "rtl/amq_event_cdc.sv",
    "rtl/amq_regs.sv",
    "rtl/amq_ingress.sv",
    "rtl/amq_lane.sv",
    "rtl/amq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "amq_tb",
    "files": [
      "tb/amq_tb_pkg.sv",
      "tb/amq_producers.sv",
      "tb/amq_scoreboard.sv",
      "tb/amq_nic.sv",
      "tb/amq_ahb_master.sv",
      "tb/amq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=burst +seed=1",
      "+test=collide +seed=1",
      "+test=starve +seed=1",
      "+test=timeout +seed=1",
      "+test=regs +seed=1",
      "+test=reset +seed=1",
      "+test=fence +seed=1",
      "+test=latency +seed=1",
      "+test=pressure +seed=3",
      "+test=workload +seed=2 +withdraw=30",
      "+test=segments +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "amq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/amq.sdc"
    ]
  },
  "goal": {
    "figure": "msgs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
