# Router row, functional mode (ps, fF)

# Clock
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is a test-mode level, held low whenever the clock runs at the
# functional period. Its paths, and the shift paths that it opens, are timed
# in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {yp_* ym_*} -filter "direction == output"]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {outside ports delay} {
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# Local ports
port_budget $outside loc_* 310

# Y links
port_budget $outside {yp_* ym_*} 450

# AHB-Lite
port_budget $outside ahb_* 400

# Reset, row position and test
port_budget $outside {rst_n row_id* scan_*} 400

# row_id may take a new value only while the tiles are held in reset, up to
# cycle r + 2 ("Ports and registers", section Row reset). With the port's
# 400 ps outside the row counted in the arrival, a value launched at the start
# of cycle r + 2 reaches the route and head-check registers within four
# periods (3,555.6 ps), by the edge that ends cycle r + 5, the first at which
# the route of a head is registered. The pin runs straight into every tile,
# 900 um at the far end, so its paths are bounded to those four periods
# instead of one. They have no hold check, since the value then stays until
# the next reset.
set_max_delay -ignore_clock_latency -from [get_ports row_id*] 3555.6
set_false_path -hold -from [get_ports row_id*]

# Scan inputs in the functional mode
# scan_en is held at 0 here, so every flop takes D and no functional path
# starts at a scan input. The tiles' timing views cannot carry that case
# analysis, and chains 16 to 31 run from the west edge to tile 4, about
# 400 um, which would be timed as a one-cycle path. scripts/scan_in_fanout.tcl
# shows on both levels' netlists that a scan input reaches only scan-data
# pins. A full false path would leave the first scan-data pin of every chain
# with no check at all, so these paths keep a bound of one shift period, and
# only their hold check goes to the shift mode.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 5000
set_false_path -hold -from [get_ports scan_in*]
