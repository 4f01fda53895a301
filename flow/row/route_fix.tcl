# Last routing violations of the row, mended on the routed database
#
# The router's search-and-repair passes can stop with a few violations that
# it no longer moves: in run row-f2, four on M3 between signal wires and the
# strips' supply via stacks, after 64 passes. Each such signal net loses its
# wires, and so does every net of the cells within 2 um of a violation; the
# router then routes them again from their guides on the otherwise routed row.

source flow/row/open.tcl

set report $::env(ROW_DRC)
if {![file exists $report]} { error "no routing report $report" }
set channel [open $report]
set lines [split [read $channel] \n]
close $channel

set violations {}
set nets {}
foreach line $lines {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        set current {}
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} { lappend current $name }
        }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        lappend violations [list $x1 $y1 $x2 $y2 $layer $current]
        foreach name $current { dict set nets $name 1 }
    } elseif {[regexp {^violation type:} $line] || [string trim $line] eq ""} {
        continue
    } else {
        error "unparsed line in $report: $line"
    }
}
puts "route fix: [llength $violations] violations in $report"

if {[llength $violations]} {
    set margin [expr {2.0 * $dbu}]
    foreach violation $violations {
        lassign $violation x1 y1 x2 y2 layer names
        set xl [expr {round($x1 * $dbu - $margin)}]
        set yl [expr {round($y1 * $dbu - $margin)}]
        set xh [expr {round($x2 * $dbu + $margin)}]
        set yh [expr {round($y2 * $dbu + $margin)}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set ibox [$inst getBBox]
            if {[$ibox xMax] < $xl || [$ibox xMin] > $xh || [$ibox yMax] < $yl || [$ibox yMin] > $yh} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
            }
        }
        puts "route fix: $layer ($x1, $y1) [join $names]"
    }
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
