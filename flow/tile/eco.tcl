# ECO on the routed tile: slews against the derated limit, setup on the extracted wires and the last hold misses
#
# The resizer judges slew without the 5% derates, and sign-off found pins up
# to 7% over the slow corner's limit. Every signal net is then routed again
# from its guides.

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TILE_SPEF)
}

# Placement before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_design -slew_margin 20 -verbose

# Setup repair on the extracted wires. Release 2.0's routed tile lost about
# 33 ps against its global route on the input units' front-route paths, some
# of it in fanout buffers sized for the estimate, and the Vt stage alone only
# brings it to -27 ps. The margin covers the reroute from the guides below.
repair_timing -setup -setup_margin 10 -verbose
repair_hold

# Only new and resized cells move in legalisation, so that fewer routed nets
# lose their wires (494 against 1,132 in run tile-f3).
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
# New cells keep a site clear on each side, so that they cannot take the
# access points of the routed pins beside them.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend new_cells [$inst getName] }
}
set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells $new_cells] -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# Nets of every new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
puts "eco: [dict size $touched] nets changed"
global_route -end_incremental -congestion_report_file $::env(TILE_BUILD)/reports/congestion_eco.rpt

# Every signal net's wires go, and the router starts again from the guides.
# Routing only the changed nets stopped in run tile-f3 on a scan pin of a
# net that the ECO had not touched (DRT-1231: the router ripped the net up
# to mend a violation nearby and then found no access point on the pin).
# A full detailed route from the guides is the route stage's own, which
# ended clean on this placement less the ECO's cells.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
}
puts "eco: wires of $destroyed nets taken off, guides kept"

detailed_route -output_drc $::env(TILE_BUILD)/reports/eco_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
write_db $::env(TILE_OUTPUT)

set drvs [detailed_route_num_drvs]
puts "routing violations: $drvs"
if {![design_is_routed]} {
    error "unrouted nets remain"
}
if {$drvs > 0} {
    error "$drvs routing violations remain"
}
