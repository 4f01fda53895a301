# Scan enable distribution
#
# scan_en is held by case analysis in the functional mode, so the resizer
# never sees it there, and in the shift mode it is static. It is built here
# by script instead: from a buffer at the pin, one chain of pitch drivers
# along each strip, and under each pitch driver buffers of at most
# scan_enable_fanout loads each, at the centre of their loads.

set scan_enable_fanout 24
set scan_enable_port_buffer BUFx8_ASAP7_75t_L
set scan_enable_pitch_buffer BUFx8_ASAP7_75t_L
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_L

proc scan_enable_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {round($x - [$master getWidth] / 2.0)}]
    set y [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output

    # A buffer inside a stage fence joins that fence, or legalization would
    # push it out.
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
            }
        }
    }
    return $inst
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
set tile_box [[dict get $tiles 0] getBBox]
set tile_middle [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]
set row_west [$tile_box xMin]
set pitch [expr {[[[dict get $tiles 1] getBBox] xMin] - $row_west}]
set channel [expr {$pitch - [[[dict get $tiles 0] getMaster] getWidth]}]

# Loads by strip and pitch, the tiles' own pins in the south strip
set loads {}
foreach iterm [$scan_enable_net getITerms] {
    lassign [iterm_centre $iterm] x y
    set strip [expr {$y < $tile_middle ? "south" : "north"}]
    set index [expr {min(7, max(0, int(floor(($x - $row_west + $channel / 2.0) / $pitch))))}]
    dict lappend loads [list $strip $index] [list $iterm $x $y]
}
foreach iterm [$scan_enable_net getITerms] {
    $iterm disconnect
}

# Port buffer
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] + round(2.0 * $dbu)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_net [odb::dbNet_create $block scan_enable_trunk]
scan_enable_buffer scan_enable_port $scan_enable_port_buffer $port_x $port_y $scan_enable_net $trunk_net

# Pitch chains, west to east
set buffers 1
foreach strip {south north} {
    set net $trunk_net
    foreach index {0 1 2 3 4 5 6 7} {
        if {![dict exists $loads [list $strip $index]]} continue
        set members [lsort -integer -index 1 [dict get $loads [list $strip $index]]]
        set x 0
        set y 0
        foreach member $members {
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        set count [llength $members]
        set pitch_net [odb::dbNet_create $block scan_enable_${strip}_$index]
        scan_enable_buffer scan_enable_${strip}_$index $scan_enable_pitch_buffer \
            [expr {$x / $count}] [expr {$y / $count}] $net $pitch_net
        incr buffers
        set net $pitch_net

        # Leaf buffers over runs of loads sorted by x
        set groups [expr {($count + $scan_enable_fanout - 1) / $scan_enable_fanout}]
        for {set group 0} {$group < $groups} {incr group} {
            set first [expr {$group * $count / $groups}]
            set last [expr {($group + 1) * $count / $groups - 1}]
            set x 0
            set y 0
            foreach member [lrange $members $first $last] {
                set x [expr {$x + [lindex $member 1]}]
                set y [expr {$y + [lindex $member 2]}]
            }
            set size [expr {$last - $first + 1}]
            set leaf_net [odb::dbNet_create $block scan_enable_${strip}_${index}_$group]
            scan_enable_buffer scan_enable_${strip}_${index}_$group $scan_enable_leaf_buffer \
                [expr {$x / $size}] [expr {$y / $size}] $pitch_net $leaf_net
            incr buffers
            foreach member [lrange $members $first $last] {
                [lindex $member 0] connect $leaf_net
            }
        }
    }
}
puts "scan enable: $buffers buffers for [llength [dict keys $loads]] pitches of the strips"
