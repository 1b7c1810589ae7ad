{
  "top": "saharsa_mpr",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_reader.sv",
    "rtl/matcher.sv",
    "rtl/lane_slice.sv",
    "rtl/crossbar.sv",
    "rtl/hist_bank.sv",
    "rtl/count_pair.sv",
    "rtl/window_table.sv",
    "rtl/config_regs.sv",
    "rtl/tracker_divider.sv",
    "rtl/tracker_engine.sv",
    "rtl/tracker.sv",
    "rtl/frame_control.sv",
    "rtl/status_counters.sv",
    "rtl/frame_flush.sv",
    "rtl/out_fifo.sv",
    "rtl/hist_port.sv",
    "rtl/saharsa_mpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "dsp_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lane_clk0",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "lane_clk1",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "lane_clk2",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "lane_clk3",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "lane_clk4",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "lane_clk5",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "lane_clk6",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "lane_clk7",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dsp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saharsa_mpr_tb",
    "files": [
      "tb/saharsa_mpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.stim",
      "tests/cases/workload.exp",
      "tests/cases/drift.stim",
      "tests/cases/drift.exp",
      "tests/cases/fields.stim",
      "tests/cases/fields.exp",
      "tests/cases/neighbours.stim",
      "tests/cases/neighbours.exp",
      "tests/cases/stall.stim",
      "tests/cases/stall.exp",
      "tests/cases/fullfifo.stim",
      "tests/cases/fullfifo.exp",
      "tests/cases/holding.stim",
      "tests/cases/holding.exp",
      "tests/cases/join.stim",
      "tests/cases/join.exp",
      "tests/cases/tracker.stim",
      "tests/cases/tracker.exp",
      "tests/cases/resets.stim",
      "tests/cases/resets.exp",
      "tests/cases/capture.stim",
      "tests/cases/capture.exp",
      "tests/cases/mincount.stim",
      "tests/cases/mincount.exp"
    ],
    "plusargs": [
      "+test=workload",
      "+test=drift +seed=3",
      "+test=fields +seed=1",
      "+test=neighbours +seed=6",
      "+test=stall",
      "+test=fullfifo +seed=2",
      "+test=holding +seed=7",
      "+test=join +seed=4",
      "+test=tracker",
      "+test=resets +seed=5",
      "+test=capture",
      "+test=mincount"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/saharsa_mpr_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
