# Repair pass of the held-net route on the spliced database, every net regular
#
# The held-net route saw the held nets as special wires, and the router's
# checker applies no corner spacing or end-of-line keep-out between a routed
# wire and a special wire. With every net regular the same checker finds those
# pairs, and the nets in them are routed again. Of a pair, the net that the
# held-net route routed goes, or both where neither was. Clock nets and the X
# port nets keep their wires where the other net of the pair can go. A net at
# a pin that the router finds no access point for (DRT-1231) loses its wires
# too, and the pass runs again.

source flow/tile/open.tcl

set block [ord::get_db_block]
set build $::env(TILE_BUILD)

proc read_names {path} {
    set names {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} { dict set names [lindex $line 0] 1 }
    }
    close $file
    return $names
}
set routed [read_names $::env(TILE_ROUTED_NETS)]
set kept [read_names $::env(TILE_KEPT_NETS)]

# Grid for the checker
if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
}

# The checker prints names as the netlist has them, and the database escapes
# the brackets of names that came through a hierarchy.
proc db_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "eco repair: no net $name" }
    return [$net getName]
}

proc violations {report} {
    drt::check_drc -output_file $report -marker_name repair
    set pairs {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets {}
            foreach source $sources {
                if {[string match net:* $source]} { lappend nets [db_net [string range $source 4 end]] }
            }
            if {[llength [lsort -unique $nets]] == 2} { lappend pairs $nets }
        }
    }
    close $file
    return $pairs
}

set pairs [violations $build/reports/repair_before.rpt]
puts "eco repair: [llength $pairs] violations between two nets before"

set reroute {}
foreach nets $pairs {
    set chosen [lmap name $nets { expr {[dict exists $routed $name] ? $name : [continue]} }]
    if {![llength $chosen]} {
        set chosen [lmap name $nets { expr {[dict exists $kept $name] ? [continue] : $name} }]
    }
    if {![llength $chosen]} { set chosen $nets }
    foreach name $chosen { dict set reroute $name 1 }
}

# Guides for the nets to route alone, from a global route of every net, so
# that the detailed router keeps every other net's wires.
foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach {layer adjustment} $plan(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/congestion_repair.rpt
foreach net [$block getNets] {
    if {![dict exists $reroute [$net getName]]} {
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    }
}
puts "eco repair: [dict size $reroute] nets routed again"

set start [clock seconds]
detailed_route -output_drc $build/reports/repair_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
puts "eco repair: detailed route [expr {[clock seconds] - $start}] s"

set file [open $build/repair_nets.txt w]
puts $file [join [lsort [dict keys $reroute]] \n]
close $file
write_db $::env(TILE_OUTPUT)

set drvs [detailed_route_num_drvs]
puts "routing violations: $drvs"
if {![design_is_routed]} {
    error "unrouted nets remain"
}
if {$drvs > 0} {
    error "$drvs routing violations remain"
}
