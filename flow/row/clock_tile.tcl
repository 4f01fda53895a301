# Clock latency inside the tile, for the row's tree and its reports
#
# Run on its own with CLOCK_TILE_OUTPUT set, the session reads the tile's
# database and extracted parasitics at one corner and writes the latency of
# all its registers and of its X port registers, counted from the tile's
# clock pin, at a few input slews. Sourced by a row session, it gives the
# procedure that reads that file.

# {all_min all_max x_min x_mean x_max} in ps at the given slew in ps,
# interpolated between the file's lines
proc tile_latency {file slew} {
    set channel [open $file]
    set table {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*[\d.]} $line]} { lappend table $line }
    }
    close $channel
    if {![llength $table]} { error "no latency in $file" }
    set previous ""
    foreach line $table {
        if {[lindex $line 0] >= $slew} {
            if {$previous eq ""} { return [lrange $line 1 end] }
            set share [expr {($slew - [lindex $previous 0]) / double([lindex $line 0] - [lindex $previous 0])}]
            return [lmap low [lrange $previous 1 end] high [lrange $line 1 end] { expr {$low + $share * ($high - $low)} }]
        }
        set previous $line
    }
    return [lrange [lindex $table end] 1 end]
}

if {![info exists ::env(CLOCK_TILE_OUTPUT)]} return

source flow/row/kit.tcl
suppress_msg 1212
source /opt/signoff/sdc.tcl
read_db $::env(TILE_ODB)
set block [ord::get_db_block]
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
        dict set flavours ${tag}VT 1
    }
}
foreach file [kit_liberty $::env(CLOCK_CORNER) [dict keys $flavours]] {
    read_liberty $file
}
create_clock -name clk -period 888.9 [get_ports clk]
set_propagated_clock [all_clocks]
read_spef $::env(TILE_SPEF)

set x_registers {}
foreach pin [get_fanout -from [get_ports {xe_* xw_*} -filter "direction == input"] -endpoints_only -flat] {
    dict set x_registers [get_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [get_ports {xe_* xw_*} -filter "direction == output"] -startpoints_only -flat] {
    if {[get_property $pin direction] eq "input"} {
        dict set x_registers [get_name [get_cells -of_objects $pin]] 1
    }
}

# The tile flow's own figure counts from its first clock buffer, behind the
# driving cell of the tile's constraints. The row drives the pin with its own
# tap, so the latency here counts from the pin at the slews that a tap gives.
set file [open $::env(CLOCK_TILE_OUTPUT) w]
puts $file "# slew, then latency of all registers (min max) and of the X port registers (min mean max), ps from the tile's clock pin at $::env(CLOCK_CORNER)"
foreach slew {10 20 30 40 60} {
    set_input_transition $slew [get_ports clk]
    set all {}
    set x_port {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set latency [expr {[lindex [dict values $corners] 0] * 1e12}]
        lappend all $latency
        if {[dict exists $x_registers [get_name [get_cells -of_objects $pin]]]} {
            lappend x_port $latency
        }
    }
    puts $file [format "%d %.1f %.1f %.1f %.1f %.1f %d" $slew [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        [tcl::mathfunc::min {*}$x_port] [expr {[tcl::mathop::+ {*}$x_port] / [llength $x_port]}] \
        [tcl::mathfunc::max {*}$x_port] [llength $x_port]]
}
close $file
exit
