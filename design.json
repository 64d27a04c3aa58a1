{
  "top": "spr",
  "files": [
    "rtl/spr.sv",
    "rtl/spr_axi_regs.sv",
    "rtl/spr_candidate_offset.sv",
    "rtl/spr_clock_gate.sv",
    "rtl/spr_decision.sv",
    "rtl/spr_engine.sv",
    "rtl/spr_fetch.sv",
    "rtl/spr_filter_terms.sv",
    "rtl/spr_hfilter.sv",
    "rtl/spr_intake.sv",
    "rtl/spr_org_buffer.sv",
    "rtl/spr_passthru.sv",
    "rtl/spr_predictor.sv",
    "rtl/spr_read_sequencer.sv",
    "rtl/spr_ref_banks.sv",
    "rtl/spr_reset_sync.sv",
    "rtl/spr_result.sv",
    "rtl/spr_row_issue.sv",
    "rtl/spr_row_pair_buffer.sv",
    "rtl/spr_satd.sv",
    "rtl/spr_scheduler.sv",
    "rtl/spr_sram_256x128.sv",
    "rtl/spr_sram_256x64.sv",
    "rtl/spr_vertical_sequencer.sv",
    "rtl/spr_vfilter.sv",
    "rtl/spr_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spr_tb",
    "files": [
      "tb/spr_tb_axi.sv",
      "tb/spr_tb_fabric.sv",
      "tb/spr_tb_passthru.sv",
      "tb/spr_tb_reset_check.sv",
      "tb/spr_tb_scoreboard.sv",
      "tb/spr_tb_source.sv",
      "tb/spr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=edges",
      "+test=lambdas +seed=3",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=axi",
      "+test=release",
      "+test=queues +seed=4",
      "+test=pictures +seed=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/spr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "ctu_cycles_x_engines",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
