# Clock balance on a first global route
#
# The tree stage balances each leaf against the tiles' X port registers with
# placement parasitics. Global routing then moves them apart: in run row-f2
# one north branch's channel crossing took M3 for 18 um and its leaf came
# 13 ps later than the others, against a budget of 20 ps for the X links.
# Here the same balance runs again with the routes' parasitics, each change
# routed again incrementally, and the database goes to the global-route
# stage, which routes it afresh.

source flow/row/open.tcl
source flow/row/groute.tcl
row_global_route congestion_balance.rpt

source flow/row/clock_branch.tcl
set branch_buffer BUFx12_ASAP7_75t_L
set branches [branches_from_db]
set balance_parasitics global_routing
set_propagated_clock [all_clocks]
source flow/row/clock_balance.tcl
check_placement
write_db $::env(ROW_OUTPUT)
