# Clock branch procedures of the row, shared by the tree stage and the
# balance at global route

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A buffer centred on (x, y), from input net to output net
proc clock_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    if {$input ne ""} { [$inst findITerm A] connect $input }
    [$inst findITerm Y] connect $output
    return $inst
}

# Chain of count buffers from the tap to the leaf driver. The first stands by
# the tap and the others are spread along the strip towards the driver. No
# cell can stand on a tile, and clock wires keep to M5 and M6, which the
# tiles block, so a north branch crosses in the channel west of its tile: its
# first buffer stands below the channel and its second above it, which leaves
# the router one straight run. An existing chain is taken out first.
proc build_branch {leaf count} {
    global branches branch_buffer
    set branch [dict get $branches $leaf]
    set driver_input [[dict get $branch driver] findITerm A]
    $driver_input disconnect
    foreach inst [dict get $branch chain] {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    lassign [dict get $branch start] start_x start_y
    lassign [dict get $branch end] end_x end_y
    set leg_x $start_x
    if {[lindex $leaf 0] eq "north"} {
        set leg_x [dict get $branch crossing]
    }
    set points [list [list $leg_x $start_y]]
    set steps [expr {$count - 1}]
    for {set step 0} {$step < $steps} {incr step} {
        lappend points [list [expr {$leg_x + ($end_x - $leg_x) * $step / double($steps)}] $end_y]
    }

    set net [dict get $branch tap_net]
    set chain {}
    foreach point $points {
        set name clock_[join $leaf _]_branch_[llength $chain]
        set output [clock_net $name]
        lappend chain [clock_buffer $name $branch_buffer {*}$point $net $output]
        set net $output
    }
    $driver_input connect $net
    dict set branches $leaf chain $chain
}

# Registers' clock pins below a net of the tree, as {instance pin} pairs.
# Buffers and inverters are the tree's own cells, and the tree builder's
# dummy loads (inverters with no load) end there.
proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } else {
                lappend sinks [list [$inst getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# The branches of a built tree, read back from their names: tap buffer
# clock_tap_INDEX, chain clock_STRIP_INDEX_branch_N and leaf driver
# clock_STRIP_INDEX_leaf, as clock_trunk.tcl makes them.
proc branches_from_db {} {
    global tiles
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tile_bottom [[[dict get $tiles 0] getBBox] yMin]
    set row_west [[[dict get $tiles 0] getBBox] xMin]
    set pitch [expr {[[[dict get $tiles 1] getBBox] xMin] - $row_west}]
    set channel [expr {$pitch - [[[dict get $tiles 0] getMaster] getWidth]}]
    set tap_y [expr {$tile_bottom - round(3.0 * $dbu)}]
    set branches {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_(south|north)_(\d+)_leaf$} [$inst getName] -> strip index]} continue
        set leaf [list $strip $index]
        set chain {}
        set net [[$inst findITerm A] getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { error "clock branch of [join $leaf _] has no driver" }
            set source [$driver getInst]
            if {[string match clock_tap_* [$source getName]]} break
            if {![string match clock_[join $leaf _]_branch_* [$source getName]]} {
                error "clock branch of [join $leaf _] meets [$source getName]"
            }
            set chain [linsert $chain 0 $source]
            set net [[$source findITerm A] getNet]
        }
        set tap_box [[[dict get $tiles $index] findITerm clk] getBBox]
        set box [$inst getBBox]
        dict set branches $leaf [dict create tap_net $net driver $inst chain $chain \
            start [list [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}] $tap_y] \
            end [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
            crossing [expr {[[[dict get $tiles $index] getBBox] xMin] - $channel / 2}] \
            sinks [tree_sinks [[$inst findITerm Y] getNet]]]
        dict set branches $leaf registers [llength [dict get $branches $leaf sinks]]
    }
    return $branches
}

# Far sinks
# The tree builder's clusters hold at most 12 registers within 24 um, but it
# leaves a few registers on a leaf net far from their driver: in run row-f2 a
# net of station 4's counters also took three of station 3's, 67 um away, whose
# clock slew reached 74 ps at global route. Such a register moves to the
# nearest leaf net whose driver stands within reach, while that net keeps 16
# registers or fewer. The strips lie 100 um apart, so it is the same strip.
proc leaf_reach {roots reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    # Leaf nets: tree nets that drive registers
    set leaves {}
    foreach root $roots {
        set nets [list [$block findNet $root]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            set count 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[string match BUF* $master] || [string match INV* $master]} {
                    set output [[[$iterm getInst] findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend nets $output }
                } else {
                    incr count
                }
            }
            if {$count} {
                set driver [[$net getFirstOutput] getInst]
                set box [$driver getBBox]
                dict set leaves [$net getName] [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}] $count]
            }
        }
    }
    set moved 0
    set kept 0
    dict for {name leaf} $leaves {
        lassign $leaf net x y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} continue
            set box [$inst getBBox]
            set sx [expr {([$box xMin] + [$box xMax]) / 2}]
            set sy [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance <= $reach} continue
            set best ""
            set best_distance $distance
            dict for {other candidate} $leaves {
                lassign $candidate other_net ox oy count
                if {$other eq $name || $count >= 16} continue
                set d [expr {abs($sx - $ox) + abs($sy - $oy)}]
                if {$d < $best_distance} {
                    set best $other
                    set best_distance $d
                }
            }
            if {$best eq "" || $best_distance > $reach} {
                puts [format "leaf reach: %s stays %.1f um from its driver" [$inst getName] [expr {$distance / double($dbu)}]]
                incr kept
                continue
            }
            $iterm disconnect
            $iterm connect [lindex [dict get $leaves $best] 0]
            dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
            dict set leaves $name [lreplace [dict get $leaves $name] 3 3 [expr {[lindex [dict get $leaves $name] 3] - 1}]]
            puts [format "leaf reach: %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] $name \
                [expr {$distance / double($dbu)}] $best [expr {$best_distance / double($dbu)}]]
            incr moved
        }
    }
    puts "leaf reach: $moved registers moved, $kept beyond reach of any leaf"
    return $moved
}
