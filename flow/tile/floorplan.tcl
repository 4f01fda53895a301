# Tile floorplan: square outline, monitor keep-out, pins by side, taps and power grid

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] pins.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# We size the core from the synthesized logic without its buffers, which
# placement removes, plus the scan flops that replace the plain ones, one
# buffer per port bit, and the expected growth from taps and repair, so that
# the placed design fills the planned share of the core.
set logic_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set logic_area [expr {$logic_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        set scan_area [expr {$scan_area + [$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu) - $area}]
    }
}
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set port_area [expr {[llength [$block getBTerms]] * [$port_buffer getWidth] * [$port_buffer getHeight] / double($dbu * $dbu)}]
set placed_area [expr {($logic_area + $scan_area + $port_area) * (1.0 + $plan(repair_growth))}]
foreach library [$db getLibs] {
    set found [$library findSite asap7sc7p5t]
    if {$found ne "NULL"} { set site $found }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set estimate_core [expr {ceil(sqrt($placed_area / $plan(utilization)) / $row_height) * $row_height}]
set margin $plan(core_margin)
puts [format "outline estimate: logic %.1f um2, scan swap %+.1f um2, port buffers %.1f um2, growth %.0f%%, placed %.1f um2 at %.0f%%, core %.3f um, die %.3f um" \
    $logic_area $scan_area $port_area [expr {100 * $plan(repair_growth)}] $placed_area [expr {100 * $plan(utilization)}] $estimate_core [expr {$estimate_core + 2 * $margin}]]
# The die is the plan's fixed side; its core must hold whole rows.
set side $plan(die_side)
set core_side [expr {$side - 2 * $margin}]
set rows [expr {$core_side / $row_height}]
if {abs($rows - round($rows)) > 1e-6} {
    error [format "core side %.3f um is not a whole number of %.3f um rows" $core_side $row_height]
}
puts [format "outline: die %.3f um, core %.3f um (%d rows), estimate's share of the core %.1f%%" \
    $side $core_side [expr {round($rows)}] [expr {100 * $placed_area / ($core_side * $core_side)}]]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $side $side" \
    -core_area "$margin $margin [expr {$side - $margin}] [expr {$side - $margin}]"
source $platform/openRoad/make_tracks.tcl

# Monitor keep-out
# Rows start right of the keep-out, so neither cells, taps nor the follow-pin
# rails of M1 and M2 enter it.
set keepout [expr {round(($margin + $plan(keepout)) * $dbu)}]
set site_width [$site getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set start [expr {int(ceil(double($keepout) / $site_width)) * $site_width}]
    set sites [expr {[$row getSiteCount] - ($start - [lindex $origin 0]) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $start [lindex $origin 1] $orient HORIZONTAL $sites $site_width
}
odb::dbBlockage_create $block 0 0 $keepout $keepout
foreach name $plan(keepout_layers) {
    odb::dbObstruction_create $block [[$db getTech] findLayer $name] 0 0 $keepout $keepout
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# The supply pins stop at the keep-out; the M6 straps themselves may cross it.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus $status
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {$y0 < $keepout && $x0 < $keepout} { set x0 $keepout }
            if {$x1 > $x0} { odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1 }
        }
    }
}

# Pins
# The order along each edge is settled after a first placement.
place_tile_pins

write_db $::env(TILE_OUTPUT)
