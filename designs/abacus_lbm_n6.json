{
  "top": "abacus_lbm",
  "files": [
    "build/abacus_lbm_n6/src/rtl/lbm_pkg.sv",
    "build/abacus_lbm_n6/src/rtl/clock_gate.sv",
    "build/abacus_lbm_n6/src/rtl/synchronizer.sv",
    "build/abacus_lbm_n6/src/rtl/reset_synchronizer.sv",
    "build/abacus_lbm_n6/src/rtl/collision_moments.sv",
    "build/abacus_lbm_n6/src/rtl/collision_squares.sv",
    "build/abacus_lbm_n6/src/rtl/collision_brackets.sv",
    "build/abacus_lbm_n6/src/rtl/collision_equilibrium.sv",
    "build/abacus_lbm_n6/src/rtl/collision_relaxation.sv",
    "build/abacus_lbm_n6/src/rtl/tile_collision.sv",
    "build/abacus_lbm_n6/src/rtl/tile_input_register.sv",
    "build/abacus_lbm_n6/src/rtl/tile_row_delay.sv",
    "build/abacus_lbm_n6/src/rtl/tile_window.sv",
    "build/abacus_lbm_n6/src/rtl/tile_pull.sv",
    "build/abacus_lbm_n6/src/rtl/tile_output_register.sv",
    "build/abacus_lbm_n6/src/rtl/collide_tile.sv",
    "build/abacus_lbm_n6/src/rtl/row_buffer_ram.sv",
    "build/abacus_lbm_n6/src/rtl/stream_unpacker.sv",
    "build/abacus_lbm_n6/src/rtl/credit_counter.sv",
    "build/abacus_lbm_n6/src/rtl/input_feeder.sv",
    "build/abacus_lbm_n6/src/rtl/stream_packer.sv",
    "build/abacus_lbm_n6/src/rtl/output_writer.sv",
    "build/abacus_lbm_n6/src/rtl/run_control.sv",
    "build/abacus_lbm_n6/src/rtl/config_registers.sv",
    "build/abacus_lbm_n6/src/rtl/abacus_lbm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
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
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "abacus_lbm_tb",
    "files": [
      "build/abacus_lbm_n6/src/model/lbm_reference_pkg.sv",
      "build/abacus_lbm_n6/src/tb/lbm_bench_pkg.sv",
      "build/abacus_lbm_n6/src/tb/abacus_lbm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=tlast,progress",
      "+test=core_reset,handshake_reset",
      "+test=fabric_reset",
      "+test=resets",
      "+test=illegal_config,read_only,restart",
      "+test=limits,run_end",
      "+test=enable,first_word",
      "+test=boundaries",
      "+test=ahb_reset_release,run_end",
      "+test=ahb_reset_wait,ahb_reset_error,first_word"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/abacus_lbm_n6/src/model/lbm_reference_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "collide_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/abacus_lbm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_site_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
