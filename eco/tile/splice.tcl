# Routed wiring of the patch's nets into the patched database

source flow/tile/open.tcl

# Nets routed again for room over the patch's cells still have their old wires here.
set block [ord::get_db_block]
set file [open $::env(TILE_NETS)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

read_def -incremental $::env(TILE_NETS_DEF)

set unrouted {}
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have no wiring after the splice, first [lindex $unrouted 0]"
}
write_db $::env(TILE_OUTPUT)
