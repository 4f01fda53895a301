{
  "top": "rtr_row",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_route.sv",
    "rtl/rtr_input_unit.sv",
    "rtl/rtr_alloc.sv",
    "rtl/rtr_crossbar.sv",
    "rtl/rtr_output_unit.sv",
    "rtl/rtr_eject.sv",
    "rtl/rtr_regs.sv",
    "rtl/rtr_tile.sv",
    "rtl/rtr_xlink_stage.sv",
    "rtl/rtr_station.sv",
    "rtl/rtr_ahb_slave.sv",
    "rtl/rtr_row.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rtr_row_tb",
    "files": ["tb/rtr_row_tb_pkg.sv", "tb/rtr_row_scoreboard.sv", "tb/rtr_row_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=route_xy,link_loop_x +seed=1", "+test=route_yx,link_loop_y +seed=2", "+test=multicast +seed=3",
                 "+test=arbitration +seed=4", "+test=backpressure +seed=5", "+test=regs +seed=6",
                 "+test=reset_block +seed=7", "+test=reset_partner,station_reset +seed=8",
                 "+test=xvc,claim_span +seed=9 +no_per_core_count", "+test=workload +seed=10",
                 "+test=cut,claim_pass,reserve_hold +seed=11", "+test=turns,reserve_turn +seed=12"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rtr_ref.py",
  "macros": ["rtr_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/row/config.mk", "sdc": ["flow/row/func.sdc"]},
  "goal": {"figure": "bench_xvc_packet_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
