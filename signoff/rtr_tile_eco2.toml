include = "signoff/rtr_tile.limits.toml"
design = "designs/rtr_tile_eco2.json"

# Release 1.2, the functional ECO on the release 1.1 tile. The ECO's build
# folder and release 1.1's, which a run can name with -D eco=FOLDER and
# -D start=FOLDER
[vars]
eco = "build/eco2/rtr_tile"
start = "build/eco/rtr_tile"

# The resynthesised ECO netlist stands only for the equivalence proof.
[files]
synth = "$eco/1_synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["flow/tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain ones and the chains are stitched after global placement"

# Every tile register is at most 16 bits wide, and the configuration port
# carries the AHB slave's 32-bit write data to all of them.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the tile's registers are 16 bits wide, so the upper half of the 32-bit configuration write data is not read"

[[crossing]]
scheme = "static"
from = ["tile_index", "row_id"]
reason = "position straps: the row ties tile_index to each tile's place, and row_id may take a new value only while the tile is held in reset, up to cycle r + 2 (Ports and registers, section Row reset), four periods before the edge that ends cycle r + 5, the first at which the route of a head is registered"

# Port budgets of the tile, from the row's. The local port keeps the row's
# 310 ps plus up to 60 ps of north-strip buffers, and the Y links 450 ps plus
# 60 ps in the south strip. An X link meets a row stage 110 to 150 um away
# (that stage's clock-to-output and the route, or the route and its setup),
# and the configuration port, reset and scan come from the station register,
# 250 ps in all. The position straps are static and bounded by a period
# instead. In shift the tester takes 40% of the period at every port.
[[timing.port]]
name = "loc_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "yp_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ym_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# The ECO against the release 1.1 tile. Its cells move in legalisation with
# every other cell locked, and the new registers join clock leaves that clock
# no X port register.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["alloc.claim*", "alloc.unicast_turn*", "alloc.head_open*"]
reason = "release 1.2's functional patch for finding F1: the claim, turn and open registers join clock leaves of their own area, and the request pins that took release 1.1's mask take their own open register"

# The patch's own targets: 68 registers, their next-state cones copied from
# the resynthesised netlist, a buffer for each register that the cones load
# more than once, and the design repair of the new nets
[[goal]]
figure = "cells_added"
max = 1100

# The Vt stage's swaps
[[goal]]
figure = "cells_resized"
max = 200

[[goal]]
figure = "cells_removed"
max = 0

# Recorded only: the nets that the patch changed, routed with every other net held
[[goal]]
figure = "nets_rerouted"
