# Route of the patch's nets in the scratch database, every other net held as special wires

source flow/tile/open.tcl

foreach {layer adjustment} $plan(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $::env(TILE_BUILD)/reports/congestion_held.rpt

set start [clock seconds]
detailed_route -output_drc $::env(TILE_BUILD)/reports/route_held_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
puts "eco: held-net route [expr {[clock seconds] - $start}] s"

write_db $::env(TILE_OUTPUT)
write_def $::env(TILE_DEF_OUTPUT)

set drvs [detailed_route_num_drvs]
if {$drvs > 0} {
    error "$drvs routing violations remain"
}
