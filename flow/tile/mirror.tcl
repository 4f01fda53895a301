# Cell mirroring after the clock tree

source [file join [file dirname [info script]] open.tcl]

optimize_mirroring
check_placement -verbose
global_connect

# Timing with the tree's M5 wires
# The SDC is read again after the estimate, so that the port budgets count from
# the clock arrival with these wires, not from the tree without parasitics that
# open.tcl measures.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc flow/tile/func.sdc
report_clock_skew -setup -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(TILE_OUTPUT)
