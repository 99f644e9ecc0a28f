{
  "top": "barwing_cow",
  "files": [
    "build/eco/src/rtl/cow_pkg.sv",
    "build/eco/src/rtl/cow_sync.sv",
    "build/eco/src/rtl/cow_reset_sync.sv",
    "build/eco/src/rtl/cow_clock_gate.sv",
    "build/eco/src/rtl/cow_sram_256x64.sv",
    "build/eco/src/rtl/cow_sram_256x128.sv",
    "build/eco/src/rtl/cow_sram_256x32.sv",
    "build/eco/src/rtl/cow_sram_128x64.sv",
    "build/eco/src/rtl/cow_sram_64x256.sv",
    "build/eco/src/rtl/cow_cmd_in.sv",
    "build/eco/src/rtl/cow_splitter.sv",
    "build/eco/src/rtl/cow_lookup.sv",
    "build/eco/src/rtl/cow_bitmap.sv",
    "build/eco/src/rtl/cow_scoreboard.sv",
    "build/eco/src/rtl/cow_decide.sv",
    "build/eco/src/rtl/cow_free_list.sv",
    "build/eco/src/rtl/cow_remap_log.sv",
    "build/eco/src/rtl/cow_cmd_out.sv",
    "build/eco/src/rtl/cow_staging.sv",
    "build/eco/src/rtl/cow_copy_engine.sv",
    "build/eco/src/rtl/cow_apb_bridge.sv",
    "build/eco/src/rtl/cow_regs.sv",
    "build/eco/src/rtl/barwing_cow.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "barwing_cow_tb",
    "files": [
      "build/eco/src/model/cow_reference.sv",
      "build/eco/src/tb/barwing_cow_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=streams +seed=1",
      "+test=ordering +seed=1",
      "+test=wait_queue +seed=1",
      "+test=fill +seed=1",
      "+test=copy_errors +seed=1",
      "+test=main_reset +seed=1",
      "+test=apb_reset +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=log_drain +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/cow_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/barwing_cow_func.sdc"
    ]
  },
  "goal": {
    "figure": "chunk_decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
