# Bad input for the IR check of the tile alone: the tile without the vias from its M5 straps up to its M6 pins

read_db $::env(TILE_INPUT)
set block [ord::get_db_block]

set doomed {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
                lappend doomed $box
            }
        }
    }
}
foreach box $doomed {
    odb::dbSBox_destroy $box
}
puts "removed [llength $doomed] M5-M6 vias"
write_def $::env(TILE_OUTPUT)
