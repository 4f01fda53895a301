# Row repair after placement: port buffers, slew, capacitance, tie fanout and setup

source flow/row/open.tcl

source flow/row/scan_enable.tcl
estimate_parasitics -placement

# buffer_ports passes scan_en by while its case analysis holds. The slew
# repair that follows sees the scan enable tree too, with the case analysis
# lifted.
buffer_ports -inputs -outputs
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]

repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
# Setup is repaired to 20 ps of margin, which the tree and routing will use.
repair_timing -setup -skip_pin_swap -setup_margin 20

# The resizer judges slew without the 5% derates, so it aims 20% low, and it
# runs once more after timing repair has resized drivers.
repair_design -slew_margin 20

global_connect
write_db $::env(ROW_OUTPUT)
