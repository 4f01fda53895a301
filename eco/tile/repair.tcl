# Repair pass of the held-net route on the spliced database, every net regular
#
# The held-net route saw the held nets as special wires, and the router's
# checker applies no corner spacing or end-of-line keep-out between a routed
# wire and a special wire. With every net regular the same checker finds those
# markers, and the nets in them that an ECO route laid (the held-net route or
# this pass) are routed again; from the third round on, also the other nets of
# those markers that are not kept. Clock nets and the X port nets are kept and
# never routed here. A net at a pin that the router finds no access point for
# (DRT-1231) loses its wires too, and the route runs again.
#
# The checker judges each round, as the sign-off's routing check does. The
# router's own count also holds the clock tree's non-default spacing next to
# clock wires that stay, which the checker does not apply and which release
# 1.1's wires show too, so it is logged and not judged. A marker that names no
# net laid by an ECO route lies between release 1.1's wires, which passed
# release 1.1's sign-off, and is left as it stands. The pass fails on any
# checker marker left on a net that an ECO route laid.

source flow/tile/open.tcl

set block [ord::get_db_block]
set build $::env(TILE_BUILD)
set max_rounds 4
set end_iter 6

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

# Nets that an ECO route laid: the held-net route's and this pass's
set laid $routed
proc laid_by_eco {marker} {
    foreach name [lindex $marker 1] {
        if {[dict exists $::laid $name]} { return 1 }
    }
    return 0
}

# Nets of the next round: of each marker on a laid net, its laid nets that are
# not kept, and from round 3 its other nets that are not kept
proc next_nets {found round} {
    set reroute {}
    foreach marker $found {
        if {![laid_by_eco $marker]} continue
        foreach name [lindex $marker 1] {
            if {[dict exists $::kept $name]} continue
            if {$round >= 3 || [dict exists $::laid $name]} { dict set reroute $name 1 }
        }
    }
    return $reroute
}
set reroute [next_nets $before 1]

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
    check_die $build/reports/repair_check_$round.rpt repair_check_$round
    set left [markers $build/reports/repair_check_$round.rpt]
    log_types "round $round, checker" $left
    set reroute [next_nets $left [expr {$round + 1}]]
    puts "eco repair: round $round leaves [llength $left] checker markers, [llength [lmap m $left {expr {[laid_by_eco $m] ? 1 : [continue]}}]] on laid nets"
    if {![dict size $reroute]} break
}
close $log

# Checker markers left: each names only release 1.1's wires, or the pass fails below
set on_laid 0
set out [open $build/reports/repair_left.rpt w]
puts $out "# checker markers left after the last round; 'eco' names a net that an ECO route laid"
foreach marker $left {
    set eco [laid_by_eco $marker]
    incr on_laid $eco
    puts $out "[expr {$eco ? "eco" : "1.1"}] [lindex $marker 0]: [join [lindex $marker 1] { }]"
}
close $out
puts "eco repair: [llength $left] checker markers left, $on_laid on nets that an ECO route laid"
write_db $::env(TILE_OUTPUT)

puts "router violations: $drvs (logged, not judged); checker markers on laid nets: $on_laid"
if {![design_is_routed]} {
    error "unrouted nets remain"
}
if {$on_laid > 0} {
    error "$on_laid checker markers remain on nets that an ECO route laid"
}
