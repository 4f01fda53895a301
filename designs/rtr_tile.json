{
  "top": "rtr_tile",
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
    "rtl/rtr_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rtr_tile_tb",
    "files": ["tb/rtr_tile_tables.sv", "tb/rtr_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile_route.hex", "tests/cases/tile_sem.hex", "tests/cases/tile_sem_meet.hex",
             "tests/cases/tile_pos.hex"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=route_xy", "+test=route_yx", "+test=multicast",
                 "+test=semaphores,barrier_wait,barrier_wait_yp,barrier_wait_ym,barrier_wait_late_credit",
                 "+test=arbitration,round_robin_bound", "+test=backpressure",
                 "+test=registers,claim_static,claim_end,claim_hold,reserve_claimed,claim_arrival",
                 "+test=malformed,open_head,open_head_vc1,open_head_held,claim_turn",
                 "+test=reset_partner", "+test=reset_tile",
                 "+test=throughput,local_link,data_first_link,data_first_input,claim_sweep,claim_groups +sweep_seeds=2",
                 "+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rtr_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["flow/tile/func.sdc"]},
  "goal": {"figure": "bench_eject_flits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
