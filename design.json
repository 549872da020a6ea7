{
  "top": "llc_slice",
  "files": [
    "rtl/llc_pkg.sv",
    "rtl/llc_clock_gate.sv",
    "rtl/llc_sram_256x128.sv",
    "rtl/llc_sram_256x64.sv",
    "rtl/llc_sram_64x256.sv",
    "rtl/llc_regfile_64x64.sv",
    "rtl/llc_bank_ctrl.sv",
    "rtl/llc_bank_tag.sv",
    "rtl/llc_bank_way_state.sv",
    "rtl/llc_bank_pending.sv",
    "rtl/llc_bank_predictor.sv",
    "rtl/llc_bank_sampler.sv",
    "rtl/llc_bank_data.sv",
    "rtl/llc_bank_ecc.sv",
    "rtl/llc_bank.sv",
    "rtl/llc_sync_2ff.sv",
    "rtl/llc_sync_2ff_reset.sv",
    "rtl/llc_reset_sync.sv",
    "rtl/llc_reset_ctrl.sv",
    "rtl/llc_ingress_queue.sv",
    "rtl/llc_write_buffer.sv",
    "rtl/llc_fill_buffer.sv",
    "rtl/llc_miss_table.sv",
    "rtl/llc_issue.sv",
    "rtl/llc_down_data.sv",
    "rtl/llc_fill_encoder.sv",
    "rtl/llc_return.sv",
    "rtl/llc_credits.sv",
    "rtl/llc_ecc_log.sv",
    "rtl/llc_ahb_regs.sv",
    "rtl/llc_shadow_sync.sv",
    "rtl/llc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0714,
      "target_ns": 1.0714
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "llc_slice_tb",
    "files": [
      "tb/llc_tb_pkg.sv",
      "tb/llc_tb_scoreboard.sv",
      "tb/llc_tb_mesh.sv",
      "tb/llc_tb_ahb.sv",
      "tb/llc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=37 +profile=narrow",
      "+test=random +seed=3 +profile=minimum",
      "+test=random +seed=4 +profile=stress",
      "+test=collisions",
      "+test=ecc +tag_upset=BAD7A6",
      "+test=credits",
      "+test=ahb",
      "+test=reset_mesh",
      "+test=reset_ahb",
      "+test=replace"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/llc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "llc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/llc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
