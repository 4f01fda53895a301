# Repair pass of the held-net route on the spliced database, every net regular
#
# The held-net route saw the held nets as special wires, and the router's
# checker applies no corner spacing or end-of-line keep-out between a routed
# wire and a special wire. With every net regular the same checker finds those
# pairs, and the nets in them are routed again. Of a pair, the net that the
# held-net route routed goes, or both where neither was. A net at a pin that
# the router finds no access point for (DRT-1231) loses its wires too, and the
# route runs again.
#
# The router also applies the clock tree's non-default spacing, which the
# checker does not, so a rerouted net next to a clock net can be left in its
# markers, and it also reports pairs whose wires are both release 1.1's. A
# round that leaves markers on a net that an ECO route laid is followed by one
# that routes those nets again, and from the third round on also the other
# nets of those markers that are not kept. Clock nets and the X port nets are
# kept and never routed here. A marker between release 1.1's wires alone (no
# net of it routed by either ECO route) is left as it stands, since those
# wires passed release 1.1's sign-off, and is listed. The pass fails on any
# router marker left on a net that an ECO route laid.

source flow/tile/open.tcl

set block [ord::get_db_block]
set build $::env(TILE_BUILD)
set max_rounds 4
set end_iter 12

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

# Markers of a report: the distinct nets of each, and its type
proc markers {report} {
    set result {}
    set type ""
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} continue
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets {}
            foreach source $sources {
                if {[string match net:* $source]} { lappend nets [db_net [string range $source 4 end]] }
            }
            lappend result [list [string trim $type] [lsort -unique $nets]]
        }
    }
    close $file
    return $result
}

# The checker over the whole die took 27 GB, so it runs box by box and the
# reports are joined. A marker on a box edge can come twice, which names the
# same nets twice.
proc check_die {report name} {
    set area [$::block getDieArea]
    set out [open $report w]
    set parts 3
    for {set i 0} {$i < $parts} {incr i} {
        for {set j 0} {$j < $parts} {incr j} {
            set box [list [expr {[$area xMin] + [$area dx] * $i / $parts}] [expr {[$area yMin] + [$area dy] * $j / $parts}] \
                [expr {[$area xMin] + [$area dx] * ($i + 1) / $parts}] [expr {[$area yMin] + [$area dy] * ($j + 1) / $parts}]]
            drt::check_drc -box $box -output_file $report.$i$j -marker_name $name$i$j
            if {[file exists $report.$i$j]} {
                set file [open $report.$i$j]
                puts -nonewline $out [read $file]
                close $file
                file delete $report.$i$j
            }
        }
    }
    close $out
}

proc count_pairs {found} {
    set count 0
    foreach marker $found {
        if {[llength [lindex $marker 1]] == 2} { incr count }
    }
    return $count
}

proc log_types {label found} {
    set types {}
    foreach marker $found { dict incr types "[lindex $marker 0], [llength [lindex $marker 1]] nets" }
    foreach {type count} $types { puts "eco repair: $label: $count $type" }
}

check_die $build/reports/repair_before.rpt repair
set before [markers $build/reports/repair_before.rpt]
puts "eco repair: [llength $before] markers before, [count_pairs $before] between two nets"
log_types before $before

# First round: of each pair, the routed net
set reroute {}
foreach marker $before {
    set nets [lindex $marker 1]
    if {[llength $nets] != 2} continue
    set chosen [lmap name $nets { expr {[dict exists $routed $name] ? $name : [continue]} }]
    if {![llength $chosen]} {
        set chosen [lmap name $nets { expr {[dict exists $kept $name] ? [continue] : $name} }]
    }
    if {![llength $chosen]} { set chosen $nets }
    foreach name $chosen { dict set reroute $name 1 }
}

# Guides for the nets to route alone, from a global route of every net, so
# that the detailed router keeps every other net's wires.
foreach {layer adjustment} $plan(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
proc route_again {names round} {
    global block build
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -congestion_report_file $build/reports/congestion_repair_$round.rpt
    foreach net [$block getNets] {
        if {[lsearch -exact -sorted $names [$net getName]] < 0} {
            foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        }
    }
    detailed_route -output_drc $build/reports/repair_drc_$round.rpt \
        -droute_end_iter $::end_iter -drc_report_iter_step 5 -verbose 1
}

# Nets that an ECO route laid: the held-net route's and this pass's
set laid $routed
proc laid_by_eco {marker} {
    foreach name [lindex $marker 1] {
        if {[dict exists $::laid $name]} { return 1 }
    }
    return 0
}

set log [open $build/repair_nets.txt w]
puts $log "# round net"
set left {}
for {set round 1} {$round <= $max_rounds} {incr round} {
    set names [lsort [dict keys $reroute]]
    foreach name $names { puts $log "$round $name"; dict set laid $name 1 }
    flush $log
    puts "eco repair: round $round routes [llength $names] nets again"
    set start [clock seconds]
    set tries 0
    while {[catch {route_again $names $round} message]} {
        if {![regexp {No access point for (\S+)/([^/\s]+)} $message -> instance term] || [incr tries] > 3} {
            error $message
        }
        set pin [$block findITerm $instance/$term]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error $message }
        set name [[$pin getNet] getName]
        puts "eco repair: DRT-1231 at $instance/$term, net $name routed again too"
        puts $log "$round $name"
        dict set laid $name 1
        set names [lsort -unique [concat $names $name]]
    }
    set drvs [detailed_route_num_drvs]
    puts "eco repair: round $round [expr {[clock seconds] - $start}] s, $drvs violations"
    set report $build/reports/repair_drc_$round.rpt
    if {[file exists $report]} {
        set left [markers $report]
    } elseif {$drvs == 0} {
        set left {}
    } else {
        error "eco repair: $drvs violations and no report $report"
    }
    log_types "round $round" $left

    # Next round: the laid nets of each marker on one, and from round 3 the
    # marker's other nets that are not kept
    set reroute {}
    foreach marker $left {
        if {![laid_by_eco $marker]} continue
        foreach name [lindex $marker 1] {
            if {[dict exists $kept $name]} continue
            if {$round >= 2 || [dict exists $laid $name]} { dict set reroute $name 1 }
        }
    }
    if {![dict size $reroute]} break
}
close $log

# Markers left: each names only release 1.1's wires, or the pass fails below
set on_laid 0
set out [open $build/reports/repair_left.rpt w]
puts $out "# router markers left after the last round; 'eco' names a net that an ECO route laid"
foreach marker $left {
    set eco [laid_by_eco $marker]
    incr on_laid $eco
    puts $out "[expr {$eco ? "eco" : "1.1"}] [lindex $marker 0]: [join [lindex $marker 1] { }]"
}
close $out
puts "eco repair: [llength $left] router markers left, $on_laid on nets that an ECO route laid"
write_db $::env(TILE_OUTPUT)

check_die $build/reports/repair_after.rpt repair_after
set after [markers $build/reports/repair_after.rpt]
puts "eco repair: [llength $after] markers after, [count_pairs $after] between two nets"
log_types after $after

puts "routing violations: $drvs, $on_laid of them on nets that an ECO route laid"
if {![design_is_routed]} {
    error "unrouted nets remain"
}
if {$on_laid > 0} {
    error "$on_laid router markers remain on nets that an ECO route laid"
}
