{
  "top": "ldpcd",
  "files": [
    "rtl/ldpcd_pkg.sv",
    "rtl/ldpcd_clock_gate.sv",
    "rtl/ldpcd_synchronizer.sv",
    "rtl/ldpcd_reset_synchronizer.sv",
    "rtl/ldpcd_phi_table.sv",
    "rtl/ldpcd_inverse_phi_table.sv",
    "rtl/ldpcd_check_half.sv",
    "rtl/ldpcd_variable_lane.sv",
    "rtl/ldpcd_lane_rotator.sv",
    "rtl/ldpcd_edge_bank.sv",
    "rtl/ldpcd_llr_buffer.sv",
    "rtl/ldpcd_llr_loader.sv",
    "rtl/ldpcd_bank_address.sv",
    "rtl/ldpcd_window_sequencer.sv",
    "rtl/ldpcd_decision_buffer.sv",
    "rtl/ldpcd_ring_node.sv",
    "rtl/ldpcd_ring_registers.sv",
    "rtl/ldpcd_config_crossing.sv",
    "rtl/ldpcd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ldpcd_tb",
    "files": ["tb/ldpcd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=edges", "+test=dec_stall", "+test=starve", "+test=core_reset",
                 "+test=ring_reset", "+test=ring_regs", "+test=race", "+test=cut", "+test=no_config", "+test=long",
                 "+test=complement"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldpcd_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ldpcd.sdc"]},
  "goal": {"figure": "bench_cycles_per_position", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Memory-based LDPC decoder with loosely coupled two data flows"]}
}
