{
  "top": "route_computer",
  "files": [
    "rtl/rc_pkg.sv",
    "rtl/rc_clock_gate.sv",
    "rtl/rc_reset_sync.sv",
    "rtl/rc_table_ram.sv",
    "rtl/rc_table_bank.sv",
    "rtl/rc_table_sequencer.sv",
    "rtl/rc_request_parser.sv",
    "rtl/rc_feedback_queue.sv",
    "rtl/rc_update_unit.sv",
    "rtl/rc_stall_control.sv",
    "rtl/rc_pipeline_registers.sv",
    "rtl/rc_response_buffer.sv",
    "rtl/rc_config.sv",
    "rtl/rc_lane_carry_save.sv",
    "rtl/rc_lane.sv",
    "rtl/rc_min_tree.sv",
    "rtl/route_computer.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "route_computer_tb",
    "files": ["tb/route_computer_model.sv", "tb/route_computer_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/route_cases.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=feedback_hold",
      "+test=write_stall",
      "+test=update_order",
      "+test=reset_stalled,reset_registers,reset_register_write",
      "+test=reset_transfer",
      "+test=hyperx",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=corners"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/route_computer.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_route_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
