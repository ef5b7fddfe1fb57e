{
  "top": "collide_tile",
  "files": [
    "build/abacus_lbm_metal/src/rtl/lbm_pkg.sv",
    "build/abacus_lbm_metal/src/rtl/clock_gate.sv",
    "build/abacus_lbm_metal/src/rtl/synchronizer.sv",
    "build/abacus_lbm_metal/src/rtl/reset_synchronizer.sv",
    "build/abacus_lbm_metal/src/rtl/collision_moments.sv",
    "build/abacus_lbm_metal/src/rtl/collision_squares.sv",
    "build/abacus_lbm_metal/src/rtl/collision_brackets.sv",
    "build/abacus_lbm_metal/src/rtl/collision_equilibrium.sv",
    "build/abacus_lbm_metal/src/rtl/collision_relaxation.sv",
    "build/abacus_lbm_metal/src/rtl/tile_collision.sv",
    "build/abacus_lbm_metal/src/rtl/tile_input_register.sv",
    "build/abacus_lbm_metal/src/rtl/tile_row_delay.sv",
    "build/abacus_lbm_metal/src/rtl/tile_window.sv",
    "build/abacus_lbm_metal/src/rtl/tile_pull.sv",
    "build/abacus_lbm_metal/src/rtl/tile_output_register.sv",
    "build/abacus_lbm_metal/src/rtl/collide_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/abacus_lbm_metal/src/rtl/row_buffer_ram.sv",
      "build/abacus_lbm_metal/src/model/lbm_reference_pkg.sv",
      "build/abacus_lbm_metal/src/tb/lbm_bench_pkg.sv",
      "build/abacus_lbm_metal/src/tb/collide_tile_bench_pkg.sv",
      "build/abacus_lbm_metal/src/tb/collide_tile_tb.sv"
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
  "model": "build/abacus_lbm_metal/src/model/lbm_reference_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/collide_tile_fast_func.sdc"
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
