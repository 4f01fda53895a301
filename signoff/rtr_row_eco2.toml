include = ["signoff/rtr_row.limits.toml", "signoff/rtr_row.bumps.toml"]
design = "designs/rtr_row_eco2.json"

# Release 1.2: the released row, with the 1.2 tile's views and GDS in
# place of the released tile's. No row cell or wire changes, so this
# configuration has no [frozen] table: make eco2-row-compare holds the row's
# database and the tile's abstract equal to the released ones. The build
# folders of the released row, of the ECO's row and of the patched tile,
# which a run can name with -D row=, -D eco_row= and -D tile=
[vars]
row = "build/rtr_row"
eco_row = "build/eco2/rtr_row"
tile = "build/eco2/rtr_tile"
views = "build/eco2/rtr_row/views"

# The row's database is a copy of the released one and its netlist is the
# released one; only its GDS takes the patched tile in.
[files]
synth = "$row/1_synth.v"
odb = "$eco_row/final.odb"
gds = "$eco_row/final.gds"

[[mode]]
name = "func"
sdc = ["flow/row/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/row/shift.sdc"]

# The tile is timed by the views written from the patched database, one
# corner a session, for the row.
[[macro]]
name = "rtr_tile"
lef = "$views/rtr_tile.lef"
gds = "$tile/final.gds"
report = "build/signoff/rtr_tile_eco2/report.json"
lib = { slow = "$views/rtr_tile_SS.lib", typical = "$views/rtr_tile_TT.lib", fast = "$views/rtr_tile_FF.lib" }

# The slave decodes the tile (haddr[15:13]), the station counters (haddr[12])
# and the word (haddr[7:2]) of a 64 KB window; the chip's decoder selects the
# window. htrans[0] tells SEQ from NONSEQ, which a single-word slave ignores.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]"]
reason = "address bits outside the slave's decode and the SEQ bit of htrans, which a slave that takes single words ignores"

[[crossing]]
scheme = "static"
from = ["row_id"]
reason = "row_id may take a new value only while the tiles are held in reset, up to cycle r + 2 (Ports and registers, section Row reset); with the port's 400 ps outside the row counted, a value launched at the start of cycle r + 2 reaches the route and head-check registers within four periods, by the edge that ends cycle r + 5, the first at which the route of a head is registered"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is 0 in the functional mode, so the scan inputs reach only SI pins that are not selected (make scan-in-fanout shows they reach nothing else); there they are bounded to one shift period without a hold check, and timed in full in the shift mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the row's own flops are swapped for scan flops and joined to the tiles' chains after placement"

# The bump feed points are generated from the floorplan by make row-bumps,
# and the committed copy must equal the one just built.
[[rebuilt]]
committed = "signoff/rtr_row.bumps.toml"
built = "$row/bumps.toml"
