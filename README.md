# Leerfish-RTR

Leerfish-RTR is one row of an AI processor's 8 x 8 folded-torus network. The
block `rtr_row` holds eight identical router tiles `rtr_tile` along the south
edge of a row of cores, closes the X ring between them with one register stage
on each folded link, and passes each tile's local port north and its Y links
south. A tile has five 128-bit flit ports with two virtual channels each,
dimension-order routing with a run-time order, path multicast along X,
credit-based virtual cut-through, a 5 x 5 crossbar and an ejection unit with
sixteen semaphores. The tile is a hardened partition and the row is the top,
both in ASAP7 at 1.125 GHz (888.9 ps).

![routed tile](runs/pictures/tile-f2.png)

The routed tile of run tile-f2 (93.42 um square). The monitor keep-out is the
hatched square at the southwest corner.

## Status

The design is **not signed off**. The last sign-off runs of both levels are
tile-f2 (OPEN, 26 checks passing, only the mutant draw open) and row-f1
(FAIL); their figures stand in the table with their run. The RTL is frozen at
commit 1f8c2f4. Run tile-f2 was made with the tile's flow as committed at
686416b and row-f1 with the row's flow at 9498978. Run tile-f3 used the tile's
flow of b63eff9 up to detailed routing, and row-f2 the row's flow of 2f69ed0
(its second detailed route with the trial limit of b052dbd). The run records
in `runs/` give each figure's source.

Since those runs:

- The tile's die is fixed at 94.50 um square, 52% of run tile-f2's final
  cell area (specification, section Tile floorplan). Run tile-f3 routed it
  clean, but its ECO stops on a pin without an access point (DRT-1231), so
  there is no signed-off tile on the new die yet.
- The tile bench now checks which of an input's two VCs goes first under both
  arbitration policies, and catches 27 of 30 mutants (26 needed).
- The row has a clock distribution designed from its floorplan, a scan-enable
  distribution along the strips and hold repair that keeps 25 ps of setup
  (run row-c1), and a denser power grid that reads 0.66% (VDD) and 0.74%
  (VSS) in the sign-off drop check on run row-f1's layout (run row-ir1).
  Run row-f2 put these on the 94.50 um tile and met setup and hold at global
  route with the tile pins within 7 ps, but detailed routing stopped at 26 M3
  violations where the strips' signals meet the denser supply stacks.
- The own IR script now agrees with the sign-off command at each level within
  1%, the flat timing times the shift mode with scan_en at 1, the power-virus
  runs alternate their data, and `make views` writes the hand-off views.
- A review of the change to `VC_DEPTH` 2 found two faults in the frozen RTL
  (D1, D2), now stated as limits of use in the interface with proposed ECOs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup at SS, extracted | >= 0 | +1.1 ps | tile-f2 sign-off after the ECO |
| Tile hold at FF, extracted | >= 0 | +2.8 ps (-2.4 ps before the ECO) | tile-f2 sign-off after the ECO |
| Tile slew at SS | Liberty's 320 ps | no pin over (146 before the ECO) | tile-f2 sign-off after the ECO |
| Tile clock skew | 80 ps | 29.6 ps (sign-off), 27 to 32 ps in every tile (own flat script) | tile-f2, row-f1 |
| Tile utilization | 52% | 53.1% with taps on the 93.42 um die; 52% at global route on the 94.50 um die | tile-f2 after the ECO, tile-f3 |
| Tile outline | 94.50 um square (8,840 to 8,935 um2) | 94.50 x 94.50 um (8,930 um2) | tile-f3 (tile-f2 was 93.42 um) |
| Tile final cell area | | 4,526.7 um2 with taps, 30,281 cells besides fill and taps | tile-f2 after the ECO |
| SLVT share, tile | at most 28% | 2.4% (736 of 30,281) | tile-f2 after the ECO |
| Tile IR drop at virus power | 0.8% (the tile's share) | 0.52% VDD, 0.56% VSS | tile-f2 sign-off |
| Tile power at virus load, TT | | 23.6 mW with alternating data (23.4 mW before) | power check on the tile-f2 netlist |
| Tile DRC, LVS, routing | clean | clean | tile-f2 sign-off |
| Row setup at SS | >= 0 | -99.8 ps extracted on 446 endpoints; +16.5 ps at global route | row-f1 sign-off; row-f2 |
| Row hold at FF | >= 0 | -24.9 ps extracted on 105 endpoints; +6.0 ps at global route | row-f1 sign-off; row-f2 |
| Row slew at SS | Liberty's 320 ps | 93 pins up to 444 ps; scan-enable 136 ps at global route | row-f1 sign-off; row-f2 |
| Row flop clock slew at TT | 60 ps | 215 ps; 69.7 ps at global route (one leaf) | row-f1 sign-off; row-f2 |
| Tile clock pins | within 10 ps | 56 ps; 6.8 ps at global route | row-f1; row-f2 |
| Skew across the block | 100 ps | 156 ps at FF, 176 ps at SS; 33.7 and 41.6 ps at global route | row-f1 own flat script; row-f2 |
| X link stages against the tiles' port registers | 20 ps | 122 to 149 ps; 31.5 ps at global route (two links) | row-f1 own flat script; row-f2 |
| Row outline | one row, channels at most 12 um | 859.356 x 141.48 um, 11.484 um channels | row-f2 floorplan |
| Cells at the top | about 12,000 (estimate) | 34,613 placed, by cause in the specification | row-f1 |
| SLVT share, block | at most 28% | 2.1% (5,888 of 276,861) | row-f1, own layout check |
| IR drop of the row at virus power | 1.6% (the row's share) | 1.94% VDD, 1.75% VSS; 0.66% and 0.74% with the new grid | row-f1 sign-off; row-ir1 |
| IR drop over both grids at 1.25 times virus power | 3% | 2.11% VDD, 2.13% VSS (own script, now agreeing with sign-off at each level) | tile-f2, row-f1 |
| Block power at virus load, TT | | 203.0 mW (187.4 mW in the tiles) | row-f1 sign-off |
| Cells over both levels, final | about 204,000 (estimate) | 276,861 (8 x 30,281 + 34,613, fill and taps aside) | tile-f2, row-f1 |
| Row DRC, LVS, routing | clean | clean; 26 router violations in the unfinished route | row-f1 sign-off; row-f2 |
| Scan shift through every chain | every chain | tile 16 of 16, row 32 of 32 (1,447 to 1,452 flops) | tile-f2, row-f1, own script |
| Control outputs known after reset | every one | tile 30 of 30, row 18 of 18 | tile-f2, row-f1, own script |
| Head latency | at most 4 cycles | 3 | tile bench, `bench_head_latency_cycles` |
| Ejection throughput | at least 1000 flits per 1000 cycles | 1000 | tile bench, `bench_eject_flits_per_kcycle` |
| Folded X link, one VC | a packet at most every 10 cycles | 9 | row bench, `bench_xvc_packet_cycles` |
| Mutants caught, tile | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 | mutant check on the current bench |
| Mutants caught, row | 26 of 30 and 14 of 20 | 26 of 30 and 16 of 20 | mutant check on the current bench |
| Line and branch coverage, tile | 90% | 100% and 98.6% | coverage run on the frozen RTL |
| Line and branch coverage, row | 90% | 99.4% and 97.6% | coverage run on the frozen RTL |

Open items with their figures are listed in `signoff/pending`. The main ones:

- Tile: the ECO on the 94.50 um die stops on DRT-1231 at a scan hop's SI pin
  and, in one attempt, left 216 violations on clock nets against the rails
  (run tile-f3). Its slew repair should leave clock nets alone, and the
  blocked flop should move. Until then the tile is not signed off on its
  fixed die.
- Row routing: the strips' supply stacks from M2 to M7, now every 5.76 um,
  block M3 tracks (26 violations in run row-f2), and the router's repair
  passes on them ran out of memory. The grid keeps the drop low, so the
  stacks are what must change.
- Row clock: at global route two X links drift to about 30 ps from the tiles'
  port registers and one leaf's slew reaches 69.7 ps at TT (run row-f2); both
  met their limits at the tree stage.
- The row's sign-off figures are still those of run row-f1; no row built with
  the new clock plan or grid has been routed or signed off.
- The depth-2 review found two faults in the frozen RTL: a head inside an
  open packet on the local input leaves an output VC owned (D1), and under
  round-robin a multicast barrier token can wait while unicasts take its X VC
  (D2). Each is a stated limit of use with a proposed ECO, and no bench run
  covers either yet.
- `make signoff` has not yet been run end to end from a clean checkout.
- The flat timing's shift mode reads run-time copies of the clock gates'
  Liberty, since OpenSTA passes no rising edge through a gate whose test
  enable is held at 1 (a `tool:` row in `signoff/pending`); on run row-f1 it
  misses hold by 15.1 ps at SS and 36.5 ps at FF.
- The mutants 4, 18 and 29 of the tile's draw survive, and the check passes
  without them. No legal traffic shows them: a head on yp comes from a
  neighbour whose Y offset is 5, 6 or 7, so it never arrives with offset 1
  (mutant 4); no urgent flit ever targets a Y output (18); and at depth 2 a
  head is granted only with both credits, so a data flit always finds one
  (29).

## RTL freeze

The RTL is frozen as it stands since commit 1f8c2f4, its last change. The routed runs called for no RTL
change: the tile met setup after its tree and after routing, and its worst
paths (the input units' front-route registers) closed in repair. From here on
an RTL change needs a reason from a report, a review finding or a failing
test. Coverage runs in CI from the freeze on. The depth-2 review's findings
D1 and D2 are such reasons; their proposed fixes would come as ECOs on the
frozen design (Design review, section Depth-2 round).

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout for the pictures and the GDS, `rumur` (Debian) for the
models, and SciPy and Matplotlib, which `make ir-flat` installs into a
virtual environment under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants of both levels, the tile through scan stitching, `signoff --early` at both levels, and the floorplan check with its failing case |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each level, and every own check with its failing case (hours, outside CI) |
| `make tile-final`, `make row-final` | a level through clock tree, routing, ECO (tile) and GDS |
| `make tile-check`, `make tile-layout-check`, `make row-layout-check` | floorplan and layout figures: utilization, SLVT share, keep-out, pin sides, layers, chains |
| `make scan-sim-tile`, `make scan-sim-row` | scan shift through every chain of the final netlists (Icarus) |
| `make fourstate-tile`, `make fourstate-row` | four-state reset simulation of the final netlists (Icarus) |
| `make flat-timing` | flat timing of both levels in sta, both modes, SS and FF, with skew and the X link segments |
| `make ir-flat` | static IR over both grids at 1.25 times virus power, with a drop map per rail |
| `make scan-in-fanout` | shows that a scan input reaches only scan-data pins, which the functional mode's false path rests on |
| `make views` | the hand-off views of both levels from their final databases, in `build/views/tile` and `build/views/row` (`make tile-views` and `make row-views-handoff` do one level): a copy of the GDS, a LEF abstract, Liberty at SS, TT and FF, the scan-inserted netlist, SPEF at the max and min corners, the SDC of the func and shift modes and the scan chains, and for the tile its monitor keep-out. It ends by checking that every file is there and not empty, and that the abstracts hold their supply pins (M6 for the tile, open M9 for the row) and the tile's keep-out obstruction on M1 to M4 |
| `make virus-check` | the length and toggle rates of each level's power-virus run, from the activity that sign-off recorded |
| `make strap-fails` | the benches' assertions that `tile_index` and `row_id` change only in reset, each seen to fail on a pulsed strap |
| `make clock-gate-case` | one clock gate with SE at 1 in sta, with the kit's view and with the run-time copy that flat timing reads |
| `make model` | the Murphi models (outside CI) |

Each own check has a `*-fails` target that plants a fault and passes only if
the check fails on it. Each flow stage keeps a hash of its inputs beside its
database and runs again only when their content changes. `build/` holds every
result.

## Contents

| Path | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`), ports and registers (`interface.rst`), integration notes, the models and the review table |
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/cases/` | the two benches, the case tables that `model/rtr_ref.py` generates, and the planted faults of the own checks |
| `model/` | the Python reference model and the Murphi models |
| `flow/` | constraints by mode and the flow stages of each level, and the make rules of the own checks |
| `scripts/` | the own checks, `make signoff` and the picture script |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
