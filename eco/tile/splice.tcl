# Patched database again from its DEF with the routed nets' wiring spliced in
#
# The block is replaced and the database's technology and libraries are kept,
# since a technology read again from the LEF lacks the layer resistances that
# the flow set, and extraction then leaves the wires' resistance out.

read_db $::env(TILE_INPUT)

# The cells' pin access points belong to the block, so they go with it. Kept,
# they make the router's next reading of the database crash.
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        for {set index 0} {$index < 32} {incr index} { $master clearPinAccess $index }
    }
}
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(TILE_SPLICED_DEF)

# Supply connections are rules of the block, so the floorplan's are set again.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set unrouted {}
set file [open $::env(TILE_NETS)]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
close $file
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have no wiring after the splice, first [lindex $unrouted 0]"
}
write_db $::env(TILE_OUTPUT)
