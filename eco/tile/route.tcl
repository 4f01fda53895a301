# Route of the patched tile from the guides, with the clock wires kept
#
# Routing only the nets that the patch changed is not possible here. A
# detailed_route started on a routed database rips up and routes every net
# in its first pass, and it stops with DRT-1231 on pins that the released
# routing reaches with a planar wire end rather than at an access point
# (eject.sem_target[229]$_SDFFE_PN0P_/SE first). It does so on the released
# database with no change at all, and also after an explicit pin_access with
# -no_pin_access, with -min_access_points 3, and with guides only on the
# changed nets. So every signal net loses its wires and is routed from its
# guides, as the tile's own ECO stage does. Clock nets keep their wires,
# except the leaf that the patch gave new flops, which lost them in the patch.

source flow/tile/open.tcl

set block [ord::get_db_block]
set destroyed 0
set clock_kept 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {$type eq "CLOCK"} {
        incr clock_kept
        continue
    }
    odb::dbWire_destroy $wire
    incr destroyed
}
puts "eco: wires of $destroyed signal nets taken off, $clock_kept clock nets keep theirs"

set start [clock seconds]
detailed_route -output_drc $::env(TILE_BUILD)/reports/route_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
puts "eco: detailed route [expr {[clock seconds] - $start}] s"
write_db $::env(TILE_OUTPUT)

set drvs [detailed_route_num_drvs]
puts "routing violations: $drvs"
if {![design_is_routed]} {
    error "unrouted nets remain"
}
if {$drvs > 0} {
    error "$drvs routing violations remain"
}
