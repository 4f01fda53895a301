# Setup recovery of the release 1.2 tile by same-footprint Vt swaps
#
# As the tile's own Vt stage, with two differences. A round that costs hold
# gives back only the cells on the paths that then miss hold, and cells given
# back are not swapped again. The tile's stage gives back the whole round,
# which left this tile 18.8 ps short. The X port paths' cells are not swapped.

source flow/tile/open.tcl

set db [ord::get_db]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TILE_SPEF)
}

set margin 5e-12
set swapped {}
set kept_lvt {}

# Cells of the X port paths keep their masters, as their arcs are the row's
set kept_cells {}
set file [open $::env(TILE_KEPT_CELLS)]
foreach line [split [read $file] \n] {
    if {$line ne "" && ![string match #* $line]} { dict set kept_cells $line 1 }
}
close $file

proc slvt_master {master} {
    global db
    if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} { return "" }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc path_cells {paths} {
    set cells {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            dict set cells [get_full_name $cell] $cell
        }
    }
    return $cells
}

puts [format "vt swap: setup %.1f ps, hold %.1f ps before" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 50 -endpoint_path_count 1]
    if {![llength $paths]} break
    set changes {}
    dict for {name cell} [path_cells $paths] {
        if {[dict exists $kept_lvt $name]} continue
        set inst [sta::sta_to_db_inst $cell]
        if {[clock_cell $inst] || [dict exists $kept_cells [$inst getName]]} continue
        set twin [slvt_master [$inst getMaster]]
        if {$twin eq ""} continue
        dict set changes $name [list $cell [get_property $cell ref_name]]
        replace_cell $cell [lindex [get_lib_cells */[$twin getName]] 0]
    }
    if {![dict size $changes]} {
        puts "vt swap: no LVT cell left on the paths below the margin"
        break
    }

    # Cells of this round on paths that now miss hold go back to LVT
    set given_back 0
    if {[sta::worst_slack_cmd min] < 0} {
        set hold_paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
        dict for {name cell} [path_cells $hold_paths] {
            if {![dict exists $changes $name]} continue
            lassign [dict get $changes $name] cell master
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            dict unset changes $name
            dict set kept_lvt $name 1
            incr given_back
        }
    }
    if {[sta::worst_slack_cmd min] < 0} {
        dict for {name change} $changes {
            lassign $change cell master
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            dict set kept_lvt $name 1
        }
        puts [format "vt swap: round %d taken back, hold would be %.1f ps" $round [expr {[sta::worst_slack_cmd min] * 1e12}]]
        continue
    }
    lappend swapped {*}[dict keys $changes]
    puts [format "vt swap: round %d, %d paths, %d cells to SLVT, %d given back, setup %.1f ps, hold %.1f ps" $round \
        [llength $paths] [dict size $changes] $given_back [expr {[sta::worst_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
puts [format "vt swap: %d cells, setup %.1f ps, hold %.1f ps after" [llength $swapped] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_db $::env(TILE_OUTPUT)
