{
  "top": "duvetyn_spa",
  "files": [
    "rtl/spa_pkg.sv",
    "rtl/duvetyn_spa.sv",
    "rtl/spa_axil_bridge.sv",
    "rtl/spa_clock_mux.sv",
    "rtl/spa_composer.sv",
    "rtl/spa_crc32.sv",
    "rtl/spa_crossbar.sv",
    "rtl/spa_event_queue.sv",
    "rtl/spa_front.sv",
    "rtl/spa_hash.sv",
    "rtl/spa_launch_fifo.sv",
    "rtl/spa_loss_queue.sv",
    "rtl/spa_parser.sv",
    "rtl/spa_regs.sv",
    "rtl/spa_reset_sync.sv",
    "rtl/spa_scanner.sv",
    "rtl/spa_slice.sv",
    "rtl/spa_slice_queue.sv",
    "rtl/spa_slice_update.sv",
    "rtl/spa_sram.sv",
    "rtl/spa_sync.sv",
    "rtl/spa_timebase.sv",
    "rtl/spa_way_compare.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.740741,
      "target_ns": 0.740741
    },
    {
      "port": "clk_b",
      "period_ns": 1.428571,
      "target_ns": 1.428571
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.481482,
      "target_ns": 1.481482
    },
    {
      "port": "scan_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spa_tb",
    "files": [
      "tb/models/asap7_cells.sv",
      "tb/spa_frame_pkg.sv",
      "tb/spa_ref_model.sv",
      "tb/spa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=switch",
      "+test=registers",
      "+test=parser",
      "+test=table",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=7",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/spa_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_a.sdc",
      "constraints/func_b.sdc",
      "constraints/scan_shift.sdc",
      "constraints/common.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
