{
  "top": "collide_tile",
  "files": [
    "rtl/lbm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/collision_moments.sv",
    "rtl/collision_squares.sv",
    "rtl/collision_brackets.sv",
    "rtl/collision_equilibrium.sv",
    "rtl/collision_relaxation.sv",
    "rtl/tile_collision.sv",
    "rtl/tile_input_register.sv",
    "rtl/tile_row_delay.sv",
    "rtl/tile_window.sv",
    "rtl/tile_pull.sv",
    "rtl/tile_output_register.sv",
    "rtl/collide_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "collide_tile_tb",
    "files": [
      "rtl/row_buffer_ram.sv",
      "model/lbm_reference_pkg.sv",
      "tb/lbm_bench_pkg.sv",
      "tb/collide_tile_bench_pkg.sv",
      "tb/collide_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=corners",
      "+test=resets",
      "+test=limits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lbm_reference_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/collide_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}