# Last routing violations of the row, mended on the routed database
#
# The router's search-and-repair passes can stop with a few violations that
# it no longer moves: in run row-f2, four on M3 between signal wires and the
# strips' supply via stacks, after 64 passes. Rerouting the nets alone left
# two of them, both at an X link stage flop whose SE pin lies half under a VSS
# stack. So a cell with a pin at a violation against a supply moves 1 um away
# from it first. Then every net of the cells within 2 um of a violation loses
# its wires, and the router routes them again from their guides on the
# otherwise routed row.

source flow/row/open.tcl

set report $::env(ROW_DRC)
if {![file exists $report]} { error "no routing report $report" }
set channel [open $report]
set lines [split [read $channel] \n]
close $channel

set violations {}
foreach line $lines {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        set signals {}
        set supply 0
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            if {$name in {VDD VSS}} { set supply 1 } else { lappend signals $name }
        }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        lappend violations [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] $layer $signals $supply]
    } elseif {[regexp {^violation type:} $line] || [string trim $line] eq ""} {
        continue
    } else {
        error "unparsed line in $report: $line"
    }
}
puts "route fix: [llength $violations] violations in $report"

proc box_gap {box x1 y1 x2 y2} {
    set dx [expr {max(0, max([$box xMin] - $x2, $x1 - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y2, $y1 - [$box yMax]))}]
    return [expr {max($dx, $dy)}]
}

# Cells to move: a pin of the violation's signal net within 0.2 um of it
set moves {}
foreach violation $violations {
    lassign $violation x1 y1 x2 y2 layer signals supply
    puts [format "route fix: %s (%.3f, %.3f) %s%s" $layer [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        [join $signals] [expr {$supply ? " against the supply" : ""}]]
    if {!$supply} continue
    foreach name $signals {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "route fix: no net $name" }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
            if {[box_gap [$iterm getBBox] $x1 $y1 $x2 $y2] > 0.2 * $dbu} continue
            set pin [$iterm getBBox]
            set side [expr {([$pin xMin] + [$pin xMax]) / 2 < ($x1 + $x2) / 2 ? -1 : 1}]
            dict set moves [$inst getName] [list $inst $side $x1 $y1 $x2 $y2]
        }
    }
}

# A blockage over each violation's column keeps the legaliser from putting
# a moved cell back.
if {[dict size $moves]} {
    global_route -start_incremental
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moves [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set blockages {}
    dict for {name move} $moves {
        lassign $move inst side x1 y1 x2 y2
        lassign [$inst getLocation] x y
        set step [expr {round(1.0 * $dbu / $site) * $site}]
        $inst setLocation [expr {$x + $side * $step}] $y
        set column [expr {round(0.4 * $dbu)}]
        lappend blockages [odb::dbBlockage_create $block [expr {$x1 - $column}] [expr {$y1 - $column}] \
            [expr {$x2 + $column}] [expr {$y2 + $column}]]
        puts "route fix: $name moves [expr {$side < 0 ? "west" : "east"}] by [expr {$step / double($dbu)}] um"
    }
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    dict for {name move} $moves {
        set inst [lindex $move 0]
        puts [format "route fix: %s now at (%.3f, %.3f)" $name {*}[lmap v [$inst getLocation] { expr {$v / double($dbu)} }]]
    }
}

# Nets to route again
set nets {}
foreach violation $violations {
    lassign $violation x1 y1 x2 y2 layer signals
    foreach name $signals { dict set nets $name 1 }
    set margin [expr {2 * $dbu}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[box_gap [$inst getBBox] $x1 $y1 $x2 $y2] > $margin} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
        }
    }
}
dict for {name move} $moves {
    foreach iterm [[lindex $move 0] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
    }
}

if {[llength $violations]} {
    set destroyed 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "route fix: no net $name" }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "route fix: wires of $destroyed nets taken off"
    if {[dict size $moves]} {
        global_route -end_incremental
    }
    detailed_route -output_drc $::env(ROW_BUILD)/reports/route_fix_drc.rpt \
        -droute_end_iter 32 -drc_report_iter_step 4 -verbose 1
    set drvs [detailed_route_num_drvs]
} else {
    set drvs 0
}
write_db $::env(ROW_OUTPUT)
puts "routing violations: $drvs"
if {$drvs > 0} {
    error "$drvs routing violations remain"
}
