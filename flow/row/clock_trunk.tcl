# Row clock trunk: an H-tree from clk to the tile clock pins, and a delay
# branch from each tile's trunk end to one leaf driver per strip and pitch

set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12_ASAP7_75t_L
set branch_buffer BUFx12_ASAP7_75t_L
set leaf_buffer BUFx16f_ASAP7_75t_L

source flow/row/clock_branch.tcl

set clock_port_net [[$block findBTerm clk] getNet]
set tile_bottom [[[dict get $tiles 0] getBBox] yMin]
set row_west [[[dict get $tiles 0] getBBox] xMin]
set pitch [expr {[[[dict get $tiles 1] getBBox] xMin] - $row_west}]
set channel [expr {$pitch - [[[dict get $tiles 0] getMaster] getWidth]}]

# Sinks
# Tile clock pins by tile index, and the row's registers by strip and by the
# pitch of the tile they stand beside. Registers beyond the end tiles join
# the nearest pitch.
set tile_pins {}
dict for {index inst} $tiles {
    dict set tile_pins $index [$inst findITerm clk]
}
set groups {}
foreach iterm [$clock_port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set strip [expr {$y < $tile_bottom ? "south" : "north"}]
    set index [expr {min(7, max(0, int(floor(($x - $row_west + $channel / 2.0) / $pitch))))}]
    dict lappend groups [list $strip $index] $iterm
}
foreach iterm [$clock_port_net getITerms] {
    $iterm disconnect
}

# Trunk
# Eight tile pins on one line, so the H-tree is binary along x. Each level
# sits at the centre of the pins below it, the 211 um runs of the first level
# get a repeater at their middle, and every level of a side has the same cell
# and the same wire, so all eight tile pins see one latency. The clk pin
# stands about 32 um east of the first level, at the middle of the edge. The
# trunk runs in the middle of the south strip and its taps at the strip's top
# edge, under the tile clock pins.
set pin_x {}
dict for {index iterm} $tile_pins {
    set box [$iterm getBBox]
    dict set pin_x $index [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc centre {pin_x first last} {
    set sum 0
    for {set index $first} {$index <= $last} {incr index} {
        incr sum [dict get $pin_x $index]
    }
    return [expr {$sum / double($last - $first + 1)}]
}
set trunk_y [expr {$tile_bottom / 2}]
set tap_y [expr {$tile_bottom - round(3.0 * $dbu)}]

set root_net $clock_port_net
set root_x [centre $pin_x 0 7]
set level1_net [clock_net clock_trunk_1]
clock_buffer clock_trunk_1 $trunk_buffer $root_x $trunk_y $root_net $level1_net

set tap_nets {}
foreach half {0 1} {
    set first [expr {4 * $half}]
    set half_x [centre $pin_x $first [expr {$first + 3}]]
    set repeater_net [clock_net clock_trunk_1_$half]
    clock_buffer clock_trunk_repeat_$half $trunk_buffer [expr {($root_x + $half_x) / 2}] $trunk_y $level1_net $repeater_net
    set level2_net [clock_net clock_trunk_2_$half]
    clock_buffer clock_trunk_2_$half $trunk_buffer $half_x $trunk_y $repeater_net $level2_net
    foreach pair {0 1} {
        set low [expr {$first + 2 * $pair}]
        set level3_net [clock_net clock_trunk_3_[expr {$low / 2}]]
        clock_buffer clock_trunk_3_[expr {$low / 2}] $trunk_buffer [centre $pin_x $low [expr {$low + 1}]] $trunk_y \
            $level2_net $level3_net
        foreach index [list $low [expr {$low + 1}]] {
            set tap_net [clock_net clock_tap_$index]
            clock_buffer clock_tap_$index $tap_buffer [dict get $pin_x $index] $tap_y $level3_net $tap_net
            [dict get $tile_pins $index] connect $tap_net
            dict set tap_nets $index $tap_net
        }
    }
}

# Branches
# Each tap also drives one branch a strip: a chain of buffers to a leaf
# driver at the centre of that pitch's registers in the strip. The chain
# makes up the tile's own insertion delay, so the row's registers are clocked
# with the tiles' registers. Its length is set per leaf once the tree under
# the leaf driver is built.
proc group_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set branches {}
set leaf_nets {}
foreach key [lsort [dict keys $groups]] {
    lassign $key strip index
    set iterms [dict get $groups $key]
    lassign [group_centre $iterms] x y
    set leaf_net [clock_net clock_[join $key _]]
    foreach iterm $iterms {
        $iterm connect $leaf_net
    }
    set driver [clock_buffer clock_[join $key _]_leaf $leaf_buffer $x $y "" $leaf_net]
    set crossing [expr {[[[dict get $tiles $index] getBBox] xMin] - $channel / 2}]
    dict set branches $key [dict create tap_net [dict get $tap_nets $index] driver $driver chain {} \
        start [list [dict get $pin_x $index] $tap_y] end [list $x $y] crossing $crossing registers [llength $iterms] \
        sinks [lmap iterm $iterms { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    lappend leaf_nets [$leaf_net getName]
}
# Four buffers of about 25 ps at SS, with the leaf driver and the tree under
# it, come near the tile's 212 ps to its X port registers. The balance sets
# each chain from there.
dict for {key branch} $branches {
    build_branch $key 4
    puts [format "clock leaf %-10s %4d registers, driver at (%.1f, %.1f) um" [join $key] [dict get $branch registers] \
        {*}[lmap value [dict get $branch end] { expr {$value / double($dbu)} }]]
}
