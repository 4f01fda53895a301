# Row clock distribution, then timing repair against the propagated clock

source flow/row/open.tcl
set_wire_rc -clock -layers {M5 M6}

# Trunk, branches and leaf drivers
source flow/row/clock_trunk.tcl
detailed_placement

# Leaves
# The tree builder clusters each leaf's registers under its driver and leaves
# the trunk and branches as they are. Clusters of 16 left 59 ps of clock slew
# at TT on station 4's counters at global route (run row-c1), against a limit
# of 60, so they hold 12.
clock_tree_synthesis -clk_nets $leaf_nets -sink_clustering_enable \
    -sink_clustering_size 12 -sink_clustering_max_diameter 24 \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf $leaf_buffer
detailed_placement
leaf_reach $leaf_nets 24

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source flow/row/clock_balance.tcl

read_sdc flow/row/func.sdc
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_worst_slack -max
report_worst_slack -min

# Repair
repair_design -slew_margin 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -verbose
repair_hold
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(ROW_OUTPUT)
