{
  "top": "ipe_tile",
  "files": [
    "rtl/ipe_pkg.sv",
    "rtl/ipe_clock_gate.sv",
    "rtl/ipe_carry_tree.sv",
    "rtl/ipe_sign_detect.sv",
    "rtl/ipe_magnitude_compare.sv",
    "rtl/ipe_prefix_adder.sv",
    "rtl/ipe_candidate.sv",
    "rtl/ipe_candidate_order.sv",
    "rtl/ipe_best_state.sv",
    "rtl/ipe_spread_file.sv",
    "rtl/ipe_tile_control.sv",
    "rtl/ipe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ipe_top_tb",
    "files": [
      "rtl/ipe_sync.sv",
      "rtl/ipe_reset_sync.sv",
      "rtl/ipe_register_port.sv",
      "rtl/ipe_register_handshake.sv",
      "rtl/ipe_control_registers.sv",
      "rtl/ipe_md_decode.sv",
      "rtl/ipe_pair_buffer.sv",
      "rtl/ipe_edge_table.sv",
      "rtl/ipe_update_sequencer.sv",
      "rtl/ipe_recompute_scheduler.sv",
      "rtl/ipe_chain_walker.sv",
      "rtl/ipe_path_builder.sv",
      "rtl/ipe_path_memory.sv",
      "rtl/ipe_output_stage.sv",
      "rtl/ipe_top.sv",
      "tb/ipe_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=tiebreak,visited",
      "+test=range",
      "+test=sweeps",
      "+test=far_pair",
      "+test=front_burst",
      "+test=repeat_pair",
      "+test=core_reset,reset_register_access",
      "+test=reg_reset",
      "+test=backpressure",
      "+test=windows",
      "+test=pair_buffer,pair_buffer_full",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipe_tile/config.mk",
    "sdc": [
      "constraints/ipe_tile/func.sdc"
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
