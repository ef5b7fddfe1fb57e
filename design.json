{
  "top": "abacus_lbm",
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
    "rtl/collide_tile.sv",
    "rtl/row_buffer_ram.sv",
    "rtl/stream_unpacker.sv",
    "rtl/credit_counter.sv",
    "rtl/input_feeder.sv",
    "rtl/stream_packer.sv",
    "rtl/output_writer.sv",
    "rtl/run_control.sv",
    "rtl/config_registers.sv",
    "rtl/abacus_lbm.sv"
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
      "model/lbm_reference_pkg.sv",
      "tb/lbm_bench_pkg.sv",
      "tb/abacus_lbm_tb.sv"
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
      "+test=illegal_config,restart",
      "+test=limits,run_end",
      "+test=enable,first_word",
      "+test=boundaries",
      "+test=ahb_reset_release,run_end",
      "+test=ahb_reset_wait,ahb_reset_error,first_word"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lbm_reference_pkg.sv",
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