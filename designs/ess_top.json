{
  "top": "ess_top",
  "files": [
    "rtl/ess_pkg.sv",
    "rtl/ess_lockup_latch.sv",
    "rtl/ess_test_mux.sv",
    "rtl/ess_reset_sync.sv",
    "rtl/ess_count_ram.sv",
    "rtl/ess_subseq_ram.sv",
    "rtl/ess_accountant.sv",
    "rtl/ess_unranker.sv",
    "rtl/ess_table_reader.sv",
    "rtl/ess_assembler.sv",
    "rtl/ess_engine.sv",
    "rtl/ess_lane_table_port.sv",
    "rtl/ess_lane_bist.sv",
    "rtl/ess_lane.sv",
    "rtl/ess_west_port.sv",
    "rtl/ess_distributor.sv",
    "rtl/ess_trunk_stage.sv",
    "rtl/ess_sign_ram.sv",
    "rtl/ess_sign_buffer.sv",
    "rtl/ess_sign_bist.sv",
    "rtl/ess_realign.sv",
    "rtl/ess_east_port.sv",
    "rtl/ess_datapath.sv",
    "rtl/ess_sync.sv",
    "rtl/ess_clock_gate.sv",
    "rtl/ess_clock_mux.sv",
    "rtl/ess_clamp.sv",
    "rtl/ess_power_seq.sv",
    "rtl/ess_bist_arbiter.sv",
    "rtl/ess_tap.sv",
    "rtl/ess_reg_cfg.sv",
    "rtl/ess_reg_core.sv",
    "rtl/ess_control.sv",
    "rtl/ess_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ess_tb",
    "files": [
      "tb/ess_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=modes",
      "+test=framing",
      "+test=resets",
      "+test=extreme",
      "+test=tables",
      "+test=bist",
      "+test=power",
      "+test=scan",
      "+test=tap",
      "+test=supply"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ess_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "ess_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ess_top.sdc"
    ]
  },
  "goal": {
    "figure": "labels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
