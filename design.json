{
  "top": "rfmt",
  "files": [
    "rtl/rfmt_pkg.sv",
    "rtl/rfmt.sv",
    "rtl/rfmt_bank_ram.sv",
    "rtl/rfmt_clock_gate.sv",
    "rtl/rfmt_dispatch.sv",
    "rtl/rfmt_dispatch_feed.sv",
    "rtl/rfmt_dispatch_nulls.sv",
    "rtl/rfmt_fifo_field.sv",
    "rtl/rfmt_heap_ram.sv",
    "rtl/rfmt_null_ram.sv",
    "rtl/rfmt_num_add.sv",
    "rtl/rfmt_num_bcd.sv",
    "rtl/rfmt_num_csa.sv",
    "rtl/rfmt_num_date.sv",
    "rtl/rfmt_num_format.sv",
    "rtl/rfmt_num_fp32.sv",
    "rtl/rfmt_num_lane.sv",
    "rtl/rfmt_num_layout.sv",
    "rtl/rfmt_num_pow10.sv",
    "rtl/rfmt_packer.sv",
    "rtl/rfmt_packer_out.sv",
    "rtl/rfmt_packer_rotate.sv",
    "rtl/rfmt_packer_seq.sv",
    "rtl/rfmt_packer_take.sv",
    "rtl/rfmt_packer_xbar.sv",
    "rtl/rfmt_regs.sv",
    "rtl/rfmt_regs_core.sv",
    "rtl/rfmt_reset_sync.sv",
    "rtl/rfmt_str_expand.sv",
    "rtl/rfmt_str_expand_step.sv",
    "rtl/rfmt_str_lane.sv",
    "rtl/rfmt_str_quote_count.sv",
    "rtl/rfmt_sync.sv",
    "rtl/rfmt_writer.sv",
    "rtl/rfmt_writer_check.sv",
    "rtl/rfmt_writer_parse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rfmt_tb",
    "files": [
      "tb/rfmt_tb_pkg.sv",
      "tb/rfmt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=types",
      "+test=strings",
      "+test=nulls",
      "+test=shapes",
      "+test=malformed",
      "+test=workload",
      "+test=stalls +seed=11",
      "+test=review",
      "+test=core_reset",
      "+test=ahb_reset +seed=3",
      "+test=reset_min +seed=5",
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rfmt_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rfmt_func.sdc",
      "constraints/rfmt_shift.sdc"
    ]
  },
  "goal": {
    "figure": "row_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
