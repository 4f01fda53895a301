# Clock figures of the row at one corner (SS, TT or FF), with parasitics estimated
# from placement or from global routing

source flow/row/kit.tcl
suppress_msg 1212
source /opt/signoff/sdc.tcl
source flow/row/clock_tile.tcl
set corner $::env(CLOCK_CORNER)

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrival {pin} {
    return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
}

# Row
foreach file [kit_liberty $corner LVT] {
    read_liberty $file
}
read_liberty $::env(ROW_VIEWS)/rtr_tile_$corner.lib
read_db $::env(ROW_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc flow/row/func.sdc
source $kit/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M6
set_wire_rc -clock -layers {M5 M6}
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "placement"}]
estimate_parasitics -$parasitics

puts "Clock at $corner, [file tail $::env(ROW_INPUT)], parasitics estimated from $parasitics"

# Tile pins
sta::worst_slack_cmd max
set tile_cells [get_cells -filter "ref_name == rtr_tile"]
set pins {}
set pin_slews {}
foreach cell $tile_cells {
    set pin [get_pins [get_name $cell]/clk]
    dict set pins [get_name $cell] [lindex [dict values [arrival $pin]] 0]
    lappend pin_slews [get_property $pin slew_max]
}
set pin_times [dict values $pins]
puts "tile pins: [join [lmap time $pin_times { ps $time }] " "] ps, spread [ps [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]] ps"

# Tile latency at the mean tile pin slew
set slew [mean $pin_slews]
set values [tile_latency $::env(CLOCK_TILE_LATENCY) $slew]
lassign [lmap value $values { expr {$value * 1e-12} }] tile_min tile_max x_min x_mean x_max
puts [format "tile registers %s to %s ps after the tile pin at %.1f ps slew, X port registers %s to %s (mean %s)" \
    [ps $tile_min] [ps $tile_max] $slew [ps $x_min] [ps $x_max] [ps $x_mean]]

# Row registers
set registers {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set registers [get_name [get_cells -of_objects $pin]] [lindex [dict values $corners] 0]
}
set row_times [dict values $registers]
set row_low [tcl::mathfunc::min {*}$row_times]
set row_high [tcl::mathfunc::max {*}$row_times]
puts "row registers: [dict size $registers], [ps $row_low] to [ps $row_high] ps, mean [ps [mean $row_times]]"
puts "tile X port registers: [ps [expr {[mean $pin_times] + $x_mean}]] ps at the mean tile pin"

# Block
set low [expr {min($row_low, [tcl::mathfunc::min {*}$pin_times] + $tile_min)}]
set high [expr {max($row_high, [tcl::mathfunc::max {*}$pin_times] + $tile_max)}]
puts "block skew: [ps [expr {$high - $low}]] ps (limit 100)"

# X link stages against the port registers of the tile side they meet
set worst {0 ""}
foreach cell $tile_cells {
    set tile [get_name $cell]
    foreach side {xe xw} {
        set side_pins [get_pins -of_objects $cell -filter "name =~ ${side}_*"]
        set inputs {}
        set outputs {}
        foreach pin $side_pins {
            if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
        }
        set stage {}
        foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
            set name [get_name [get_cells -of_objects $pin]]
            if {[string match *.u_stage_* $name] && [dict exists $registers $name]} {
                dict set stage $name [dict get $registers $name]
            }
        }
        if {![dict size $stage]} continue
        set pin_time [dict get $pins $tile]
        set times [dict values $stage]
        set spread [expr {max([tcl::mathfunc::max {*}$times], $pin_time + $x_max) - min([tcl::mathfunc::min {*}$times], $pin_time + $x_min)}]
        puts [format "X link %-22s %3d stage flops %6s to %6s ps, port registers %6s to %6s ps, spread %5s ps" "$tile/$side" \
            [dict size $stage] [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]] \
            [ps [expr {$pin_time + $x_min}]] [ps [expr {$pin_time + $x_max}]] [ps $spread]]
        if {$spread > [lindex $worst 0]} { set worst [list $spread "$tile/$side"] }
    }
}
puts "X link worst spread: [ps [lindex $worst 0]] ps at [lindex $worst 1] (limit 20)"

# Slews
proc worst_slew {pins} {
    set worst {0 ""}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
    }
    return $worst
}
set clock_pins [all_registers -clock_pins]
set row_clock_pins {}
foreach pin $clock_pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "rtr_tile"} { lappend row_clock_pins $pin }
}
lassign [worst_slew $row_clock_pins] slew where
puts "clock pin slew: worst [format %.1f $slew] ps at $where (limit 60 at TT)"
lassign [worst_slew [get_pins -of_objects $tile_cells -filter "name == clk"]] slew where
puts "tile clock pin slew: worst [format %.1f $slew] ps at $where"

unset_case_analysis [get_ports scan_en]
set enable_pins [get_pins -quiet -hierarchical */SE]
lappend enable_pins {*}[get_pins -of_objects $tile_cells -filter "name == scan_en"]
lassign [worst_slew $enable_pins] slew where
puts "scan enable slew: worst [format %.1f $slew] ps over [llength $enable_pins] pins at $where (limit 320)"
set_case_analysis 0 [get_ports scan_en]

# Slack in the functional mode
foreach {check side} {setup max hold min} {
    puts "$check: worst [ps [sta::worst_slack_cmd $side]] ps, TNS [ps [sta::total_negative_slack_cmd $side]] ps, [sta::endpoint_violation_count $side] endpoints"
}
