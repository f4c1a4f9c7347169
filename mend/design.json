{
  "top": "dfu",
  "files": [
    "build/mend/src/rtl/dfu_icg.v",
    "build/mend/src/rtl/dfu_sync.v",
    "build/mend/src/rtl/dfu_rst_sync.v",
    "build/mend/src/rtl/dfu_clkrst.v",
    "build/mend/src/rtl/dfu_sram_queue.v",
    "build/mend/src/rtl/dfu_sram_tag.v",
    "build/mend/src/rtl/dfu_sram_bank.v",
    "build/mend/src/rtl/dfu_sram_stage.v",
    "build/mend/src/rtl/dfu_ring.v",
    "build/mend/src/rtl/dfu_mbist.v",
    "build/mend/src/rtl/dfu_decode.v",
    "build/mend/src/rtl/dfu_pfq.v",
    "build/mend/src/rtl/dfu_lookup.v",
    "build/mend/src/rtl/dfu_mshr.v",
    "build/mend/src/rtl/dfu_data.v",
    "build/mend/src/rtl/dfu_stage.v",
    "build/mend/src/rtl/dfu_issue.v",
    "build/mend/src/rtl/dfu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/mend/src/model/dfu_model.sv",
      "build/mend/src/tb/dfu_tb.sv"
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
  "model": "build/mend/src/model/dfu_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x21",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_1200mhz.mk",
    "sdc": [
      "constraints/grade_1200mhz.sdc",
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
