# Floorplan and scan settings of the router tile

# Placed cell area over core area once the design is placed and repaired
set plan(utilization) 0.52

# Die side (um), fixed at RTL freeze. The final cell area of run tile-f2,
# taps included, is 4,526.7 um2. At 52% that needs a core of 8,705 um2, a
# side of 93.30 um, rounded up to 346 rows of 0.27 um (93.42 um); with the
# core margin on each side the die is 94.50 um square (8,930 um2), which is
# also a whole number of 0.054 um sites (1,750). The floorplan still prints
# the estimate from the synthesized netlist beside it.
set plan(die_side) 94.50

# Expected growth of cell area from taps, fanout and hold buffers, the clock
# tree and sizing, over the scan netlist with port buffers and without
# synthesis buffers. The first routed run grew 4% in placement repair and
# another 16% with the tree and its hold repair, about half of that in hold
# buffers on the scan hops (run tile-f1).
set plan(repair_growth) 0.16

# Global placement density
set plan(place_density) 0.60

# Fanout limit for buffering in placement and repair. Without it the
# resizer strings buffers along one Steiner trunk on nets with thousands of
# sinks (scan enable, reset), which takes more than a cycle.
set plan(max_fanout) 24

# Space between die and core on every side, so that the outer rails and
# their vias stay whole (um)
set plan(core_margin) 0.54

# Monitor keep-out at the southwest corner of the core (um). Its blockages
# reach down to the die corner, so the margin there stays empty as well.
set plan(keepout) 10.0
set plan(keepout_layers) {M1 M2 M3 M4}

# X ports share the middle of the east and west edges (um)
set plan(x_span) 60.0

# Pin sides by port name
set plan(north) {loc_*}
set plan(south) {yp_* ym_* cfg_* scan_* clk rst_n tile_index* row_id*}
set plan(east) {xe_*}
set plan(west) {xw_*}
set plan(vertical_pin_layers) {M3 M5}
set plan(horizontal_pin_layers) {M4 M6}

# Routing
set plan(signal_layers) M2-M6
set plan(clock_layers) M4-M6
set plan(top_layer) M6

# Scan
set plan(chains) 16
set plan(scan_enable) scan_en
set plan(scan_in) scan_in
set plan(scan_out) scan_out

# Utilization bands for the check, 3 points either side of the expected
# figure. The final design is held to the target itself. A stitched or placed
# design still has the repair growth to come, so its band sits at the target
# over that growth (44.8%).
set plan(utilization_band) {0.49 0.55}
set plan(placed_utilization_band) {0.418 0.478}

# Clock tree
set plan(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set plan(clock_root_buffer) BUFx16f_ASAP7_75t_L

# Hold margin at the fast corner over the SDC's uncertainty. Flat timing at
# the row reads hold inside a block a few ps worse than the block alone.
set plan(hold_margin) 6

# Delay cells for hold repair. The platform's *xp* pattern keeps them out of
# use, and plain buffers took two cells for most scan hops.
set plan(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global routing capacity left to the router on each layer, lower layers
# more crowded by pin access
set plan(layer_adjustments) {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
