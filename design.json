{
  "top": "sueca_tsu",
  "files": [
    "rtl/sueca_pkg.sv",
    "rtl/tsu_sync.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_sram_256x64.sv",
    "rtl/tsu_sram_256x32.sv",
    "rtl/tsu_rf_128x64.sv",
    "rtl/tsu_intake.sv",
    "rtl/tsu_crossbar_queue.sv",
    "rtl/tsu_crossbar.sv",
    "rtl/tsu_addr_bank.sv",
    "rtl/tsu_link_engine.sv",
    "rtl/tsu_task_table.sv",
    "rtl/tsu_succ_pool.sv",
    "rtl/tsu_walker.sv",
    "rtl/tsu_ready_queue.sv",
    "rtl/tsu_dispatch.sv",
    "rtl/tsu_config_counter.sv",
    "rtl/tsu_config.sv",
    "rtl/sueca_tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sueca_tsu_tb",
    "files": [
      "tb/sueca_tsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/deps.hex",
      "tests/cases/random.hex"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=deps",
      "+test=random",
      "+test=stream +seed=2",
      "+test=races",
      "+test=latency",
      "+test=workload",
      "+test=readonly",
      "+test=exhaust",
      "+test=apb",
      "+test=resets",
      "+test=sweep",
      "+test=burst"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sueca_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
