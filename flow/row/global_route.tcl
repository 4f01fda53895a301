# Row global routing, then repair with global-route parasitics

source flow/row/open.tcl

# The clock was balanced again on a first global route in a session of its
# own (clock_route_balance.tcl), since the resizer refuses to work after
# clock nets have been destroyed in its session (EST-0104).
source flow/row/groute.tcl
row_global_route congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -verbose
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement
global_connect
estimate_parasitics -global_routing
report_clock_skew -setup -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(ROW_OUTPUT)
