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

![tile placed, cells by unit](runs/pictures/tile-units.png)

The tile after placement (`rtr_tile/7_placed.odb` of run rel2-t1),
its cells coloured by the unit whose registers they reach, with the pins by
group on each side and the monitor keep-out at the southwest corner.

![row floorplan](runs/pictures/row-floorplan.png)

The row (`rtr_row/final.odb` of run release-2.0): the eight tiles, the
north and south strips of row logic with the X link stages of each ring, the
configuration stations and the port buffers, and the clock from its pin
through the trunk and taps to each tile and to the strips' trees.

<img src="runs/pictures/tile-rel2-t1.png" width="30%"> <img src="runs/pictures/row-release-2.0.png" width="68%">

The routed tile of run rel2-t1 and row of run release-2.0 (`rtr_tile/final.def`
and `rtr_row/final.def`, drawn by `scripts/layout_picture.py`). At this scale
the wires merge into solid areas, so the pictures show the outlines, the pin
edges, the monitor keep-out and the tiles' abstracts between the two strips
rather than single routes.

## Status

Release 2.0 is laid out by a new run of both levels from its own RTL. Its RTL
is release 1.2's, which fixes review finding F1 with X VC claims, and two
mends: data flits of a packet in progress now go ahead of heads, so each VC's
credit loop keeps its stated length when both VCs of an output are busy, and
the station flit counters clear in step with their tile, so a one-cycle reset
leaves them at zero. Figures below come from run release-2.0
(`runs/release-2.0.rst`, `make signoff` at commit 31fd111 in the build of
run rel2-t1) unless another run is named.

- The tile is **signed off**: SIGNOFF PASS rtr_tile, 27 checks passed,
  setup +0.3 ps at SS and hold +2.5 ps at FF.
- The row is **not signed off**: SIGNOFF OPEN rtr_row. 29 checks pass,
  setup +0.5 ps and hold +5.5 ps among them, and only the mutant check is
  open, through the pending row `rtr_row:mutants` (below).
- Own checks: every step of `make signoff` passes except `flat-timing`,
  which fails only on the X link skew at FF, 22.6 ps against 20 ps (19.5 ps
  at SS). Flat setup is +0.3 ps at SS and hold +3.3 ps at FF. Flat static
  IR at 1.25 times virus power is 0.991% on VDD and 1.020% on VSS against
  3%, and the virus check, scan shift, four-state reset, layout checks,
  hand-off views and every failing case pass.

Release 1.1 (run release-1.1b) was the last release whose closing run passed
both levels. Release 1.2's tile ECO never passed its sign-off and is replaced
by release 2.0.

- Function checks: the benches and coverage pass at both levels. The tile's
  mutants are 28 of 30 and 18 of 20 (survivors 4, 18, 105 and 108, release
  1.1's survivors at the same lines). The row's draw catches 25 of 30
  against a bar of 26, and 20 of 20, with survivors 10, 13, 18, 20 and 21,
  so its mutant check is open and stands in the pending list
  (`rtr_row:mutants`). The check's proof replaced mutant 20 within its CPU
  limit of 50 s on release 1.2's RTL (24 to 38 s), and on release 2.0's it
  had not ended after 400 s. No test can catch the five survivors, as argued
  below. The same draws and survivors came out of the project's CI trials
  at commits 7038318 (tile) and 652f6cf (row).
- `make known-misses` passes (run release-2.0, and at commit 7038318): each of the five new tests
  fails on the RTL before the mend, F1's test on release 1.1's RTL, D1's and
  D2's tests on release 1.0's, and the per-core count of finding H8 on
  release 2.0.
- `make model` passes at commit 7038318 (`doc/models.rst`).

Open: the row's sign-off, through its mutant draw at 25 of 30 against 26
(pending row `rtr_row:mutants`); the X link skew (22.6 ps at FF against
20 ps, pending rows `skew` and `flat_timing`); a `make signoff` of release
2.0 from a clean clone with an empty build folder, which has not run; the
clock-gate arc in flat shift timing (`tool:` row `flat_timing_clock_gates`);
the row's unfairness under sustained row-wide multicasts and its per-core
count (finding H8, a listed miss in `make known-misses`); the surviving
mutants listed below; and every open row of the review table
(`doc/design_review.rst`).

## Release 2.0

Release 2.0 takes the RTL and benches of release 1.2 into `rtl/` and `tb/`
and lays both levels out again from synthesis with the scripts of release
1.0, where releases 1.1 and 1.2 patched the released tile by ECO. Its RTL
last changed at commit 24daa42; commit 2ce94ea changed only the header comment
of `rtl/rtr_alloc.sv`, and the tile's synthesis from it gives the same
netlist and database, byte for byte, as run release-2.0's.

What changed against release 1.1:

- F1 is fixed as in release 1.2. A multicast, barrier token or write, that
  waits for the local output claims its X VC. From the next cycle that VC
  counts as taken for every other head that does not rank above it, so it
  stays free for the multicast once its owner has gone and its credits are
  back. Each X VC has a turn, so that claims cannot starve heads that need
  only the X output, and under static priority the claim goes in every cycle
  to the highest-ranked waiting multicast (design specification, section
  Claims; "Ports and registers", section Arbitration).
- Data flits go first. At each input a data flit is offered ahead of a head
  on the other VC, after a multicast's data flit and a reservation, and each
  link output serves data flits ahead of heads. In release 1.1 and 1.2 a
  unicast data flit was ranked with the heads, so when both VCs of a Y output
  were busy from two inputs the output sent the other VC's head before the
  data flit and the heads of each VC came 8 cycles apart in place of 7; on a
  folded X link they came 10 apart in place of 9 at some start offsets
  ("Ports and registers", section Two VCs of one input).
- The station counters take their reset from a second flop, in step with
  the tile's own reset register. Before, after a one-cycle reset a counter
  counted the flit that its tile still showed in its first reset cycle and
  read 1 with no traffic after the reset.
- The written reason of the `row_id` exception (`flow/row/func.sdc`,
  `flow/tile/func.sdc` and the crossing entries of the sign-off
  configurations) now gives the window in which `row_id` may change, in reset
  up to cycle r + 2, and why four periods suffice: a value launched at the
  start of cycle r + 2 reaches the route and head-check registers by the edge
  that ends cycle r + 5, the first at which the route of a head is
  registered. No constraint value changed.
- "Ports and registers" and the integration notes close five cases at the
  pins that they left open: who sets a semaphore flag, the count of a head
  inside a dropped packet and of a flushed closed packet, what a station
  counter counts, which packets a partner's ready return drops, and the
  `row_id` rule.

Tests of release 2.0, each failing on the RTL before the mend
(`tests/cases/pre_mend.patch`, built by `make known-misses`) and passing on
release 2.0:

| Test | Bench | Case | Before the mend | Release 2.0 |
|---|---|---|---|---|
| `data_first_link` | tile | `loc` and `ym` streams for the two VCs of `yp`, credits back 3 cycles after each flit | heads 8 apart on each VC | 7 apart, every data flit one cycle after its head |
| `data_first_input` | tile | `ym` VC 0 through to `yp` while VC 1 goes to the core or to `xe` | 58 of 59 heads late | heads 7 apart on `yp` and 9 on `xe`, less only the cycles in which the input moved its other VC |
| `link_loop_y` | row | the same Y case in every tile, the second stream started 0 to 6 cycles after the first | 8 apart at offsets 0, 1 and 6 | 7 apart at every offset |
| `link_loop_x` | row | a folded X link fed on VC 0 by the core at logical X 1 and on VC 1 from logical X 6 across the dateline, offsets 0 to 9 | 10 apart at offsets 2 to 4 | 9 apart at every offset |
| `station_reset` | row | traffic on every output, `rst_n` low for 1, 1, 2, 1 and 3 cycles, then all 40 counters read | up to 14 counters read 1 after each one-cycle reset | every counter reads 0 |

The spacing checks of the row tests start one loop after the later stream's
first head: where the two streams first meet, one head waits once behind the
other VC's head and data flit (a single gap of 8 on Y, or 11 on X).

The allocator model (`make model`) has the rule as built (`DATA_FIRST`), and
rule 6 with it holds every property in all three start states (commit
7038318, `doc/models.rst`).

Surviving mutants of release 2.0's draws:

- The tile's 4, 18, 105 and 108 are release 1.0's mutants of the same lines,
  argued under release 1.0 below. Mutant 108 now also marks a multicast data
  flit as a data flit, which changes nothing, because that flit is urgent and
  goes first anyway.
- Row 10 inverts the clock of the gate of slot 0 of VC 1 in tile 0's `ym`
  input, so that the slot captures at the falling edge. Its data and write
  enable come only from registers, so the early capture takes the same flit.
  The slot differs only in the second half of the cycle in which it is
  written, and no slot is read in that cycle.
- Row 13 holds a term of a Y output's `urgent_hit` at 0. An urgent flit is a
  multicast data flit or a reservation, and neither leaves by a Y output.
- Row 18 holds tile 4's open bit of `xe` VC 1 for `xw` VC 0, which no head
  reads, because a head that enters an X input on VC 1 always leaves an X
  output on VC 1. Row 21 holds the turn of tile 4's X+ VC 1, whose heads all
  arrive on `xw` VC 1, so neither a claim nor a turn there can close any
  head's open bit. `+test=claim_pass` catches both only when the line is
  changed in every tile.
- Row 20 holds `discard` of VC 1 of tile 0's `xe` output at 0 in the branch
  for an owned VC whose partner's ready is low. Every tile and X link stage
  takes its reset from identical station flops ("Ports and registers",
  section Row reset), so outside reset an X output's registered partner
  ready is low only in cycles r + 1 to r + 3 of the tile's reset sequence.
  No output VC is owned before cycle r + 5, so the branch is never taken. The
  check's proof showed this on release 1.2's RTL within its CPU limit, and
  does not end on release 2.0's.
- Row 29, a route VC bit inverted in tile 3's local VC 1 front route, was
  new in this draw. Since commit 1b6073e the cut run catches it: its
  static-priority rounds hold a cut packet's closing tail until the core's
  next head is in its buffer, and the scoreboard checks the VC on which that
  head leaves by Y.

### Layout

Run rel2-t1 (`runs/rel2-t1.rst`) laid the tile out with release 1.0's
scripts at 8 threads, from synthesis at commit 24daa42, and its ECO stage
again with the setup repair of commit 652f6cf. Run release-2.0
(`runs/release-2.0.rst`) took that tile, laid the row out at 12 threads and
ran both sign-offs and every own check. Figures from the flow's own
sessions, setup at SS and hold at FF:

| Stage | Setup (ps) | Hold (ps) | Notes |
|---|---|---|---|
| tile: global route, after its repair | -3.2 | +6.0 | no overflow, 4,643 um2 at 53% |
| tile: detailed route, extracted | -46.0 | +1.8 | clean after 7 passes |
| tile: ECO, first pass (no setup repair) | -71.7 | +1.6 | |
| tile: ECO, second pass (setup repair, 10 ps margin) | -4.4 | +2.5 | clean after 5 passes |
| tile: Vt stage | +0.3 | +2.5 | 24 cells to SLVT |
| tile: sign-off | +0.3 | +2.5 | SIGNOFF PASS |
| row: global route, after its repair | -9.2 | +12.0 | no overflow; the misses end at tiles' `yp_peer_rdy` pins |
| row: Vt stage | +6.7 | +5.3 | clean after 7 passes of detailed route |
| row: sign-off | +0.5 | +5.5 | SIGNOFF OPEN, mutants only |
| flat, both levels | +0.3 | +3.3 | X link skew 22.6 ps at FF, FAIL |

On the routed tile the repair's fanout trees of the crossbar selects, BUFx2
cells that drive 24 loads and up to 52 fF of wire at 90 to 150 ps a stage,
set the worst paths, where the global route's estimate had them met.
Release 1.0's ECO stage repaired slew and hold but not setup, because its
routed tile met setup. It now also repairs setup on the extracted wires
before its reroute (commit 652f6cf), which left 24 swaps for the Vt stage
where the first pass needed 542.

Both levels close with less than 1 ps of setup in hand at SS. The row's
worst paths, at global route and at sign-off (+0.5 ps into tile 7), end at
the tiles' `yp_peer_rdy` pins: in the
tile a partner's ready runs unregistered into the allocator's head requests
and the output's `vc_free` register, behind a hold buffer at the pin, and
the row's Y budget counts from its own registers' mean arrival, about 68 ps
after the tile's registers (`runs/release-2.0.rst`).

| Release 2.0 file | Where |
|---|---|
| Hand-off views, as for release 1.0 below | `build/views` after `make signoff` |
| SHA-256 of each file, plain and date-free | `runs/release-2.0.sha256`, `runs/release-2.0.content.sha256` |
| IR maps at 1.25 times virus power (0.991% VDD, 1.020% VSS) | `runs/pictures/ir-release-2.0-flat-VDD.png`, `-VSS.png` |
| Run records | `runs/rel2-t1.rst` (the tile's stages), `runs/release-2.0.rst` |

## Release 1.2

Release 1.2 patched finding F1 into the release 1.1 tile by a functional ECO.
It never passed its sign-off, and release 2.0 carries its function. Its
trial run eco2-t1 (`runs/eco2-t1.rst`, commit 8828e60) passed every check of
the tile's ECO configuration except `routing` (362 router-rule violations)
and `drc` (152), all between nets that its held-net route rerouted and nets
that it held. The repair pass in rounds (`eco/tile/repair.tcl`, runs eco2-t2
and eco2-t3) took the checker's markers on ECO-laid nets from 585 to 61 in
its first round and was stopped in its second, with no sign-off count after
it. The ECO scripts of releases 1.1 and 1.2 (`eco/`, `flow/eco.mk`,
`flow/eco2.mk`, `flow/eco_bench.mk` and the configurations
`signoff/*_eco*.toml`) stay in the tree outside the build and CI, and run at
commit 99d02eb, where `make signoff` builds release 1.2 and `RELEASE=1.1 make
signoff` release 1.1.

## Release 1.1

Release 1.1 is built at commit 551ef36. The commits after it up to the one
that carries this section add the row bench's checks for mutants 22 and 92
(commit 6e50520), the 1.1 bench's `+prio` option (commit 26489fa), the
worst-path script, the probe and picture scripts and the documents. None of
them changes a layout or sign-off script.

What changed:

- D1 is fixed. A head on the local input inside an open packet closes that
  packet as its data flit, and the later packet is dropped to its tail
  ("Ports and registers", section Malformed heads).
- D2 is fixed where the token has reserved. From the cycle after a barrier
  token reserves the local output, its X VC is taken for every other head
  ("Ports and registers", section Arbitration). Before it reserves, the
  token can still wait without bound (F1, below).
- The ECO started from the released tile: the date-free sums of the tile's
  GDS and netlist equal release 1.0's. The row's GDS and netlist equal
  release 1.0's too, and the row's database is the released one (a DEF
  written from each, 2,190,072 lines, equal).

![tile ECO](runs/pictures/tile-eco-release-1.1.png)

The cells that the ECO changed (`scripts/eco_picture.py`, the patched
tile's DEF against the released one). The sign-off command's [frozen] check
counts 27 cells added, 0 removed, 187 resized (170 of them the Vt stage's
swaps to SLVT), 13 moved and 20,528 nets routed again, since the route
takes every signal net from its guides.

| Timing (ps) | Release 1.0 tile | Release 1.1 tile |
|---|---|---|
| Setup at SS, sign-off | +6.6 (run release-1.0c) | +8.4 |
| Hold at FF, sign-off | +4.6 (run release-1.0c) | +3.6 |
| Allocator loop from `write_idle`, setup at SS (`eco/tile/paths.tcl`) | +9.0 | +14.0 |
| From the reservation registers, setup at SS (`eco/tile/paths.tcl`) | +9.3 | +8.4 |
| From the mask registers, setup at SS (`eco/tile/paths.tcl`) | | +10.1 |
| Flat timing of the row, setup at SS and hold at FF | +3.8, +4.4 (run release-1.0c) | +6.3, +4.5 |
| X link skew, flat, SS and FF | 20.9, 20.8 (run release-1.0c) | 19.4, 20.8 |

The tile's X port arcs moved by up to 6.93 ps at SS and 3.73 ps at FF, and
its X port latency by 1.0 ps at most (`make eco-row-compare`), so the row is
judged on the patched tile's views. Cell area is 4,523.2 um2 against
4,519.3 um2, and the tile's power at virus load 23.7 mW.

Open in release 1.1:

- Finding F1: under round-robin, with the X+ receiver returning credits 6
  cycles after the flit, a barrier token that has not yet reserved can wait
  without bound while the core's unicasts keep X+ VC 0 busy, so a core sees
  a barrier whose flag does not rise. Static priority does not avoid it
  (sweep in the integration notes, section Barriers under load). A barrier
  that must finish in bounded time under such traffic uses unicast tokens.
  The 1.1 bench's `+test=barrier_wait_late_credit` fails on it, and `make
  known-misses` passes only while it does (1,025 cycles).
- The X link skew, 20.8 ps at FF against 20 ps (pending rows `skew` and
  `flat_timing`).
- The tile's layout depends on the session: the clock tree stage's
  `optimize_mirroring` orients one cell differently from one session to the
  next, even on one host, and the two orientations lead to two layouts
  (record of run release-1.1b, section Where the layout comes from). The fix,
  mirroring in a session of its own, is left to a later release, and `make
  eco-start` tells which layout a rebuild gave.
- The changed-net ECO route stops on DRT-1231, so the tile's ECO routes
  every signal net from its guides with the clock wires kept (pending row
  `eco_route`, with the held-net route as the next try).
- The flat timing's shift mode reads run-time copies of the clock gates'
  Liberty (`tool:` row `flat_timing_clock_gates`, shown again by `make
  clock-gate-case` in run release-1.1b).
- Surviving mutants: tile 4, 18, 29, 106 and 109 (27 of 30 and 18 of 20),
  which are release 1.0's 4, 18, 29, 105 and 108 at the same lines, since
  the patch adds one control mutant ahead of them, and row 10 and 13. The
  row's draw in run release-1.1b also left 22 and 92. Since commit 6e50520
  the row bench's `+test=turns` catches both (a data flit held a cycle
  behind a head on the other VC, and rule 2 of "Two VCs of one input"
  behind a multicast write's reservation), 28 of 30 and 20 of 20 in a
  sign-off run of `lock,design,bench,mutants` at that commit, which is not
  part of run release-1.1b. The arguments for the others are below, under
  release 1.0: row 10 is that release's row 10, and row 13 is a stuck term
  of a Y output's `urgent_hit`, which is 0 for every input sequence, as for
  the tile's 18.
- Every open row of the review table (`doc/design_review.rst`).

| Release 1.1 file | Where |
|---|---|
| Hand-off views, as for release 1.0 below | `build/views` after `make signoff` |
| SHA-256 of each file, plain and date-free | `runs/release-1.1.sha256`, `runs/release-1.1.content.sha256` |
| IR maps at 1.25 times virus power (1.188% VDD, 1.045% VSS) | `runs/pictures/ir-release-1.1-flat-VDD.png`, `-VSS.png` |
| Run record | `runs/release-1.1b.rst` |

Against release 1.0's date-free sums, the tile's views differ except its
abstract and keep-out list, and the row's GDS, Liberty and scan chains
differ while its abstract, netlist, SPEF and SDC are equal.

## Release 1.0

Release 1.0 is commit 79ba20a, and its layouts and figures come from run
release-1.0c, which ran at commit eb3c897. The two commits differ only in
documents: the run's record and checksums, the figures in this file, in
`signoff/pending` and in the integration notes, the sign-off excerpts and the
pictures. `make signoff` at either commit rebuilds every file below, the
hand-off views in `build/views`. The figures in this section are release
1.0's, from run release-1.0c unless a row names another run.

| Item | Where |
|---|---|
| GDS of the tile and the row | `build/views/tile/rtr_tile.gds`, `build/views/row/rtr_row.gds` |
| LEF abstracts (the tile with its keep-out obstruction on M1 to M4, the row with open M9 supply pins) | `build/views/*/rtr_*.lef`, `build/views/tile/rtr_tile_keepout.txt` |
| Liberty at SS, TT and FF | `build/views/*/rtr_*_{SS,TT,FF}.lib` |
| Scan-inserted netlists | `build/views/*/rtr_*.v` |
| SPEF at the max and min corners, one extraction, since the kit's extraction rules hold a single model | `build/views/*/rtr_*_{max,min}.spef` |
| SDC of the func and shift modes | `build/views/*/rtr_*_{func,shift}.sdc` |
| Scan chains | `build/views/*/rtr_*_scan_chains.txt` |
| SHA-256 of each of those files | `runs/release-1.0c.sha256` (`make views-sums`) |
| IR maps at 1.25 times virus power and the hot-spot table | `runs/pictures/ir-release-1.0c-flat-VDD.png`, `-VSS.png`, `runs/release-1.0c.rst` |
| Integration notes | `doc/integration.rst` |
| Run records and sign-off excerpts | `runs/`, `runs/signoff/` |

A rebuild on another machine may differ from the release. The tile's layout
did not repeat exactly between runs release-1.0 and release-1.0b at the
same thread count (setup +5.3 against +6.6 ps), so compare a rebuild with
the checksums and run the sign-off on it.

Open at release:

- The X link clock skew, 20.9 ps at SS and 20.8 ps at FF against 20 ps
  (pending rows `skew` and `flat_timing`, best figure and cause there).
- The depth-2 review's findings D1 and D2 are limits of use of the frozen
  RTL (below). `make known-misses` shows that each still fails on its fault.
- The surviving mutants, tile 4, 18, 29, 105 and 108 and row 1, 10 and 18,
  with the argument for each below.
- The changed-net ECO route, which stopped on DRT-1231 in every trial, so
  the tile routes its ECO again from the guides and the row's Vt stage
  changes no wire.
- The flat timing's shift mode reads run-time copies of the clock gates'
  Liberty (a `tool:` row, `flat_timing_clock_gates`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup at SS, extracted | >= 0 | +6.6 ps | release-1.0c sign-off |
| Tile hold at FF, extracted | >= 0 | +4.6 ps | release-1.0c sign-off |
| Tile slew, capacitance | Liberty's | no pin over | release-1.0c sign-off |
| Tile clock skew | 80 ps | 22.5 ps (sign-off); in every tile of the row 27.7 ps at SS and 17.8 ps at FF (own flat script) | release-1.0c |
| Tile outline | 94.50 um square (8,840 to 8,935 um2) | 94.50 x 94.50 um (8,930 um2) | release-1.0c sign-off |
| Tile utilization | 52% | 52.2% with taps | release-1.0c, own layout check |
| Tile cell area | | 4,519.3 um2 (sign-off), 30,541 placed cells | release-1.0c |
| SLVT share, tile | at most 28% | 3.0% (918 of 30,541) | release-1.0c, own layout check |
| Tile IR drop at virus power | 0.8% (the tile's share) | 0.60% | release-1.0c sign-off |
| Tile power at virus load, TT | | 23.7 mW | release-1.0c sign-off |
| Tile DRC, LVS, routing | clean | clean | release-1.0c sign-off |
| Row setup at SS, extracted | >= 0 | +10.8 ps | release-1.0c sign-off |
| Row hold at FF, extracted | >= 0 | +7.1 ps (func and shift) | release-1.0c sign-off |
| Row slew at SS | Liberty's 320 ps | no pin over, 305.7 ps worst (an X link stage D pin) | release-1.0c sign-off |
| Row port skew | 44.4 ps | 5.1 ps | release-1.0c sign-off |
| Tile clock pins | within 10 ps | 6.3 ps apart on the extracted row at the worst corner (7.9 ps before the Vt stage) | release-1.0b, Vt stage (reused in release-1.0c) |
| Skew across the block | 100 ps | 50.0 ps at SS, 35.8 ps at FF | release-1.0c, own flat script |
| X link stages against the tiles' port registers | 20 ps | 20.9 ps at SS, 20.8 ps at FF | release-1.0c, own flat script |
| Row outline | one row, channels at most 12 um | 859.356 x 141.48 um, 11.484 um channels | release-1.0c |
| Cells at the top | about 12,000 (estimate) | 31,117 (sign-off's placed cells of the row, fill aside) | release-1.0c sign-off |
| SLVT share, block | at most 28% | 2.7% (7,385 of 275,445) | release-1.0c, own layout check |
| IR drop of the row at virus power | 1.6% (the row's share) | 0.68% | release-1.0c sign-off |
| IR drop over both grids at 1.25 times virus power | 3% | 1.19% VDD, 1.05% VSS | release-1.0c, own script (`make ir-flat`) |
| Block power at virus load, TT | | 207.1 mW | release-1.0c sign-off |
| Row DRC, LVS, routing | clean | clean | release-1.0c sign-off |
| Scan shift through every chain | every chain | tile 16 of 16, row 32 of 32 | release-1.0c, own script |
| Control outputs known after reset | every one | tile 30 of 30, row 18 of 18 | release-1.0c, own script |
| Head latency | at most 4 cycles | 3 | tile bench, `bench_head_latency_cycles` |
| Ejection throughput | at least 1000 flits per 1000 cycles | 1000 | tile bench, `bench_eject_flits_per_kcycle` |
| Folded X link, one VC | a packet at most every 10 cycles | 9 | row bench, `bench_xvc_packet_cycles` |
| Mutants caught, tile | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | release-1.0c sign-off |
| Mutants caught, row | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | release-1.0c sign-off |
| Line and branch coverage, tile | 90% | 100% and 98.6% | release-1.0c sign-off |
| Line and branch coverage, row | 90% | 99.7% and 98.0% | release-1.0c sign-off |

The open items of release 1.0, as they stood at that release (those of
release 1.1 are above, and `signoff/pending` holds the current figures):

- X link clock skew: the link stages and the tiles' port registers are
  20.9 ps apart at SS and 20.8 ps at FF in the flat timing, on tile 6's xe
  side, against 20 ps (25.9 and 28.7 ps in run release-1.0, 34.2 ps at SS
  in run row-f4, 54.9 and 51.7 ps in run row-f3). The Vt stage balances the
  clock by buffer flavour. In run release-1.0c a trial judged that balance
  exactly as the flat timing does, side by side with late arrivals and the
  row's derates. Its measure then agreed with the flat timing and read
  20.8 ps on the xe sides of tiles 6 and 7 after the balance, and the flat
  figures did not move, so the trial was not kept. Leaf south 7 clocks the
  stages of the link between those two sides, and at FF the two extremes
  are both its own stage flops, so that leaf's spread has to come down.
- The row's ECO with changed-net routing (`make row-eco`) stays outside
  `row-final`. In run row-f4 the router, asked to route the 34 nets of a
  clock balance, reported 834,144 violations a third of the way through its
  first pass. On the tile, three trials of changed-net routing after the
  ECO's repair each stopped on DRT-1231 at a scan pin of a net that the ECO
  had not touched, also with that net's wires taken off and with pin access
  run again (run release-1.0b). The tile's ECO routes again from the
  guides, and the row's Vt stage changes no wire.
- The row's mutant draw leaves mutants 1, 10 and 18 alive (27 of 30 caught
  against a bar of 26, and 20 of 20 of the control draw against 14). The row
  bench's `+test=cut` catches 23 and 103 (a partner resets after its head
  has left, also while a higher-priority packet holds back the closing
  tail), and `+test=turns` catches 92, 99 and 100 (which VC of an input goes
  first, by the rules of the interface section Two VCs of one input). No
  legal traffic shows the other three. An urgent flit never has a Y output,
  as for the tile's mutant 18 (1). With its clock gate's clock inverted, one
  buffer slot takes the same data half a cycle early, and no slot is read in
  the cycle in which it is written, because a sender fills only a slot whose
  credit has come back (10). The X link partners of a tile share the row's
  reset, so no X output sees its partner's ready fall while it runs, and the
  branch that mutant 18 changes is never taken.
- The depth-2 review found two faults in the frozen RTL: a head inside an
  open packet on the local input leaves an output VC owned (D1), and under
  round-robin a multicast barrier token can wait while unicasts take its X VC
  (D2). Each is a stated limit of use with a proposed ECO. The tile bench
  tests `+test=open_head` and `+test=barrier_wait` check the behaviour that
  the ECOs must give, and `make known-misses` passes only while each still
  fails on its fault (X+ VC 0 still owned 200 cycles after the open packet's
  head left; the token waited 1,031 cycles while 108 unicasts took X+ VC 0).
- The flat timing's shift mode reads run-time copies of the clock gates'
  Liberty, since OpenSTA passes no rising edge through a gate whose test
  enable is held at 1 (a `tool:` row in `signoff/pending`; `make
  clock-gate-case` shows it again in run release-1.0c).
- The tile's draw leaves mutants 4, 18 and 29 and, of the control draw,
  105 and 108 alive, and the check passes without them (27 of 30 and 18 of
  20 since `+test=reset_partner` also resets a partner in the cycle after it
  sends a head, which catches 96). No legal traffic shows 4, 18, 29 or 108.
  A head on yp comes from a neighbour whose Y offset is 5, 6 or 7, so it
  arrives with offset 6, 7 or 0 and never 1 (mutant 4). An urgent flit is a
  multicast data flit or a head that holds the local output's reservation,
  and neither has a Y output, because a multicast ejects only once its Y
  travel is done (18). A head takes a link VC only with `VC_DEPTH` credits
  and a packet is at most `VC_DEPTH` flits long, so every data flit finds a
  credit, and 29 and 108 only let a data flit go without one. Mutant 105
  shows when a partner's reset cuts a packet in the cycle in which its head
  is granted and the partner still drives a head in its first reset cycle.
  The made-up tail then leaves one cycle later, and the specification sets
  no cycle for that tail.
- The Vt stage's clock balance tries every buffer under each leaf driver
  with a full timing update (11 to 14 minutes on the row in run
  release-1.0b, 40 in run release-1.0).

## RTL freeze

Release 2.0's RTL last changed at commit 24daa42, the mend of the link VC
loop and the station counters, on release 1.2's RTL and benches, which
commit a3d6f81 took into `rtl/` and `tb/`. Commit 2ce94ea changed only a
comment. Release 1.0's RTL was frozen at
commit 1f8c2f4, and releases 1.1 and 1.2 changed it only by the patches in
`eco/`. An RTL change needs a reason from a report, a review finding or a
failing test. Coverage runs in CI.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout for the pictures and the GDS, `rumur` (Debian) for the
models, and SciPy and Matplotlib, which `make ir-flat` installs into a
virtual environment under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants of both levels, the tile through scan stitching, `signoff --early` at both levels, the floorplan check with its failing case, and the known misses |
| `make signoff` | both levels of release 2.0 from a clean checkout to GDS, the sign-off command at each level, and every own check with its failing case, outside CI. The tile's stages run at 8 threads (`THREADS`), the row's at 12 (`ROW_THREADS`). The row's layout runs beside the tile's sign-off, the tile's own checks and the tile's views, and the own checks and the row's views beside the row's sign-off. Each step's log and result are in `build/signoff/logs` |
| `make tile-final`, `make row-final` | a level through clock tree, routing and GDS; the tile with its ECO (slew, setup and hold repair on the routed and extracted database, detailed route again from the guides) and its SLVT setup swaps, the row with its route-fix stage and its Vt stage (clock balance by buffer flavour, slew and setup to SLVT, hold to RVT, no wire changed). `make row-eco`, the row's ECO with changed-net routing, stands outside `row-final` (see the open items) |
| `make tile-check`, `make tile-layout-check`, `make row-layout-check` | floorplan and layout figures: utilization, SLVT share, keep-out, pin sides, layers, chains |
| `make scan-sim-tile`, `make scan-sim-row` | scan shift through every chain of the final netlists (Icarus) |
| `make fourstate-tile`, `make fourstate-row` | four-state reset simulation of the final netlists (Icarus) |
| `make flat-timing` | flat timing of both levels in sta, both modes, SS and FF, with skew and the X link segments |
| `make ir-flat` | static IR over both grids at 1.25 times virus power, with a drop map per rail and a table of the hot spots (the places of run row-f1, the monitor keep-out corners and each rail's worst node, listed in `flow/ir_hot_spots.txt`) |
| `make scan-in-fanout` | shows that a scan input reaches only scan-data pins, which the functional mode's false path rests on |
| `make views` | the hand-off views of both levels from their final databases, in `build/views/tile` and `build/views/row` (`make tile-views` and `make row-views-handoff` do one level): a copy of the GDS, a LEF abstract, Liberty at SS, TT and FF (check arcs with the 5% derates at two input slews, and at FF the earliest clock-to-output arrival), the scan-inserted netlist, SPEF at the max and min corners, the SDC of the func and shift modes and the scan chains, and for the tile its monitor keep-out. It ends by checking that every file is there and not empty, and that the abstracts hold their supply pins (M6 for the tile, open M9 for the row) and the tile's keep-out obstruction on M1 to M4 |
| `make views-sums` | the SHA-256 of every hand-off file, in `build/views/SHA256SUMS` |
| `make virus-check` | the length and toggle rates of each level's power-virus run, from the activity that sign-off recorded |
| `make known-misses` | the row bench's per-core count under row-wide multicasts (`+test=claim_span`, finding H8), which must fail on release 2.0, and the tests of earlier faults, each of which must fail with its own message on the RTL before its fix: the five tests of release 2.0's mends on the RTL before them (`tests/cases/pre_mend.patch`), F1's test on release 1.1's RTL and D1's and D2's on release 1.0's (that patch, then `eco/rtl2.patch` and `eco/rtl.patch` taken back) |
| `make strap-fails` | the benches' assertions that `tile_index` and `row_id` change only in reset, each seen to fail on a pulsed strap |
| `make clock-gate-case` | one clock gate with SE at 1 in sta, with the kit's view and with the run-time copy that flat timing reads |
| `make model` | the Murphi models (outside CI): the credit protocol, the allocator of release 1.1 and of release 2.0 (rule 6, with claims and data flits first), and three variants that must each fail on their own property (release 1.1's rule on F1, a claim that holds the local output, no turn) |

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
| `eco/` | the ECOs of releases 1.1 and 1.2, which run at commit 99d02eb: their RTL and bench patches (release 2.0's `rtl/` and `tb/` hold both), the patch and route scripts of the tile (`tile/patch.tcl` and `route.tcl` for 1.1, `tile/patch2.tcl`, `hold_nets.py`, `route_held.tcl`, `splice_nets.py`, `splice.tcl` and `repair.tcl` for 1.2) and the worst-path script (`tile/paths.tcl`) |
| `model/` | the Python reference model and the Murphi models |
| `flow/` | constraints by mode and the flow stages of each level, and the make rules of the own checks |
| `scripts/` | the own checks, `make signoff`, the picture scripts and the tree-stage probe (`mirroring_probe.sh`) |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
