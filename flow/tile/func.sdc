# Router tile, functional mode (ps, fF)

# Clock
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The tile keeps the row's budget at each interface and gives the row its
# own share. The local port has the row's 310 ps plus up to 60 ps of
# north-strip buffers (370), the Y links 450 ps plus 60 ps in the south
# strip (510). The X links meet a row stage 110 to 150 um away, so the
# outside part is that stage's clock-to-output plus the route, or the route
# plus its setup (250). The configuration port, reset and scan come from the
# station register in the south strip (250).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {outside pattern delay} {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {![llength $inputs] && ![llength $outputs]} {
        error "no port matches $pattern"
    }
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# Local port
port_budget $outside loc_* 370

# Y links
port_budget $outside yp_* 510
port_budget $outside ym_* 510

# X links
port_budget $outside xe_* 250
port_budget $outside xw_* 250

# Configuration, reset and test
port_budget $outside cfg_* 250
port_budget $outside rst_n 250
port_budget $outside scan_* 250

# Position straps
# The row ties tile_index to each tile's place. row_id may take a new value
# only while the tile is held in reset, up to cycle r + 2 ("Ports and
# registers", section Row reset), and the route of a head is first registered
# at the edge that ends cycle r + 5. The row bounds the path from its pin to
# these registers to those four periods, and this tile's share, through route
# compute and the head checks, to one period. No register launches them, so
# they get no clocked budget, and no hold check, since a value then stays
# until the next reset.
set straps [get_ports {tile_index[*] row_id[*]}]
set_max_delay 888.9 -ignore_clock_latency -from $straps
set_false_path -hold -from $straps
