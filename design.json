{
  "top": "barwing_cow",
  "files": [
    "rtl/cow_pkg.sv",
    "rtl/cow_sync.sv",
    "rtl/cow_reset_sync.sv",
    "rtl/cow_clock_gate.sv",
    "rtl/cow_sram_256x64.sv",
    "rtl/cow_sram_256x128.sv",
    "rtl/cow_sram_256x32.sv",
    "rtl/cow_sram_128x64.sv",
    "rtl/cow_sram_64x256.sv",
    "rtl/cow_cmd_in.sv",
    "rtl/cow_splitter.sv",
    "rtl/cow_lookup.sv",
    "rtl/cow_bitmap.sv",
    "rtl/cow_scoreboard.sv",
    "rtl/cow_decide.sv",
    "rtl/cow_free_list.sv",
    "rtl/cow_remap_log.sv",
    "rtl/cow_cmd_out.sv",
    "rtl/cow_staging.sv",
    "rtl/cow_copy_engine.sv",
    "rtl/cow_apb_bridge.sv",
    "rtl/cow_regs.sv",
    "rtl/barwing_cow.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.000, "target_ns": 1.000},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "barwing_cow_tb",
    "files": ["model/cow_reference.sv", "tb/barwing_cow_tb.sv"],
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
  "model": "model/cow_reference.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/barwing_cow_func.sdc"]},
  "goal": {"figure": "chunk_decisions_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
