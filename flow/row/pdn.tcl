# Row power grid: rails in the strips, M7 straps, M8 and M9 mesh to the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strips, channels and bump mesh
# The strip rails are 18 nm wide and fed only where an M7 strap crosses them,
# so the strap pitch sets the drop at the strips' clock buffer clusters. With
# straps of each net every 5.76 um the worst cluster reads 0.74%, and at 11.7 um
# the strips reached 1.4% (run row-ir1). This pitch takes 19% of M7 in the strips
# and channels, where the signals of run row-f1 used about 7%. It is also shorter
# than the rows that the channels hold beside each tile corner (about 8 um), so
# every such row has a strap of each net.
# M8 and M9 carry nothing else. Straps of 1.6 um, 1.0 um apart as the deck asks
# beside wide metal, fill 62% of each layer and put three or four straps of
# each net under every bump pad. The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.76 -spacing 2.336 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.2 -spacing 1.0 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.2 -spacing 1.0 -offset 2.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
# The deck wants more room between V6 and V8 cuts than pdngen's default arrays
# leave (45 and 57 nm).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The tiles route to M6 only, so M7 over a tile is free for power. Straps of
# each net every 2.176 um fill half of it and land on every M6 supply pin of
# the tile and on every M8 strap above. This grid replaces the core grid's M7
# over the tile.
define_pdn_grid -name tiles -macro -cells rtr_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -pitch 2.176 -spacing 0.544 -offset 0.5 -snap_to_grid
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen
