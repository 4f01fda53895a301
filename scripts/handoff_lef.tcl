# Abstract of a final database, and the keep-out boxes that it must cover

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set output $::env(VIEW_OUTPUT)

write_abstract_lef -bloat_occupied_layers $output

# Supply-only layers
# A layer that holds nothing but the supply pins (M9 of the row, where the
# bumps land) loses its obstruction, which would otherwise cover the pins.
set open_layers [expr {[info exists ::env(VIEW_OPEN_LAYERS)] ? $::env(VIEW_OPEN_LAYERS) : ""}]
foreach name $open_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "no layer $name" }
    set pins 0
    set decoder [odb::dbWireDecoder]
    set path_opcodes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_RECT]
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $layer && !$supply} { error "$name holds a special wire of [$net getName]" }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || $supply} continue
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode in $path_opcodes && [$decoder getLayer] eq $layer} { error "$name holds a wire of [$net getName]" }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} { incr pins }
            }
        }
    }
    if {!$pins} { error "$name holds no supply pin" }

    set file [open $output]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set section ""
    set dropping 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
        if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> current]} { set dropping [expr {$current eq $name}] }
        if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
            set section ""
            set dropping 0
        }
        if {!$dropping} { lappend kept $line }
    }
    set file [open $output w]
    puts -nonewline $file [join $kept \n]
    close $file
    puts "abstract: obstruction on $name dropped, $pins supply pin shapes there"
}

# Keep-out
# The database's routing obstructions below M5, which the abstract must cover.
if {[info exists ::env(VIEW_KEEPOUT)] && $::env(VIEW_KEEPOUT) ne ""} {
    set limit [[$tech findLayer M5] getRoutingLevel]
    set file [open $::env(VIEW_KEEPOUT) w]
    puts $file "# [$block getName] keep-out, routing obstructions below M5 (layer x0 y0 x1 y1, um)"
    set count 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] >= $limit} continue
        puts $file [format "%s %.3f %.3f %.3f %.3f" [$layer getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        incr count
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        puts $file [format "# placement blockage %.3f %.3f %.3f %.3f" \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    close $file
    puts "keep-out: $count obstructions below M5 written to $::env(VIEW_KEEPOUT)"
}
