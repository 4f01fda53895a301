# Setup ECO by threshold voltage on the routed tile
#
# An LVT cell and its SLVT twin share footprint and pins, so a swap changes
# no placement or wire and the routed database stays clean. Cells of the
# worst setup paths at the slow corner go to SLVT, a round at a time, until
# every endpoint has the margin. A round that costs hold at the fast corner
# is taken back.

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TILE_SPEF)
}

set margin 5e-12
set swapped {}
proc slvt_master {master} {
    global db
    if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} { return "" }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Cells of the clock tree keep their flavour
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

puts [format "vt swap: setup %.1f ps, hold %.1f ps before" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
for {set round 0} {$round < 20} {incr round} {
    set hold_before [sta::worst_slack_cmd min]
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 50 -endpoint_path_count 1]
    if {![llength $paths]} break
    # Cells first: any later timing query frees the paths that the timer gave
    set cells {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            dict set cells [get_full_name $cell] $cell
        }
    }
    # The timer's replace_cell keeps the parasitics in step, where odb's
    # swapMaster under read SPEF crashes the delay calculation.
    set changes {}
    dict for {name cell} $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {[clock_cell $inst]} continue
        set twin [slvt_master [$inst getMaster]]
        if {$twin eq ""} continue
        dict set changes $name [list $cell [get_property $cell ref_name]]
        replace_cell $cell [lindex [get_lib_cells */[$twin getName]] 0]
    }
    if {![dict size $changes]} {
        puts "vt swap: no LVT cell left on the paths below the margin"
        break
    }
    set hold [sta::worst_slack_cmd min]
    if {$hold < 0 && $hold < $hold_before} {
        dict for {name change} $changes {
            lassign $change cell master
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        }
        puts [format "vt swap: round %d taken back, hold would be %.1f ps" $round [expr {$hold * 1e12}]]
        break
    }
    lappend swapped {*}[dict keys $changes]
    puts [format "vt swap: round %d, %d paths, %d cells to SLVT, setup %.1f ps, hold %.1f ps" $round [llength $paths] \
        [dict size $changes] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {$hold * 1e12}]]
}
puts [format "vt swap: %d cells, setup %.1f ps, hold %.1f ps after" [llength $swapped] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_db $::env(TILE_OUTPUT)
