# Clock tree, then timing repair against the propagated clock

source [file join [file dirname [info script]] open.tcl]

# Tree
# The platform estimates clock wires at about 51 ohm/um, while the tree runs on
# M5 and M6 at about 19, so the tree is sized for M5.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list $plan(clock_buffers) -root_buf $plan(clock_root_buffer)
detailed_placement

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc flow/tile/func.sdc
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max
report_worst_slack -min

# Repair
repair_design -verbose
repair_timing -setup -verbose
repair_hold
detailed_placement

# Mirroring follows in a new session (mirror.tcl). Run here, after the repair,
# optimize_mirroring orients a cell differently from one session to the next.
write_db $::env(TILE_OUTPUT)
