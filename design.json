{
  "top": "dfu",
  "files": [
    "rtl/dfu_icg.v",
    "rtl/dfu_sync.v",
    "rtl/dfu_rst_sync.v",
    "rtl/dfu_clkrst.v",
    "rtl/dfu_sram_queue.v",
    "rtl/dfu_sram_tag.v",
    "rtl/dfu_sram_bank.v",
    "rtl/dfu_sram_stage.v",
    "rtl/dfu_ring.v",
    "rtl/dfu_mbist.v",
    "rtl/dfu_decode.v",
    "rtl/dfu_pfq.v",
    "rtl/dfu_lookup.v",
    "rtl/dfu_mshr.v",
    "rtl/dfu_data.v",
    "rtl/dfu_stage.v",
    "rtl/dfu_issue.v",
    "rtl/dfu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfu_tb",
    "files": [
      "model/dfu_model.sv",
      "tb/dfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=allmiss",
      "+test=hits",
      "+test=fills",
      "+test=replace",
      "+test=wake",
      "+test=config",
      "+test=bist",
      "+test=resets",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dfu_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x21",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dfu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_miss_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
