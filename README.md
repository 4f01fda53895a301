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

The tile after placement (`rtr_tile/7_placed.odb` of run release-1.0c),
its cells coloured by the unit whose registers they reach, with the pins by
group on each side and the monitor keep-out at the southwest corner.

![row floorplan](runs/pictures/row-floorplan.png)

The row (`rtr_row/final.odb` of run release-1.0c): the eight tiles, the
north and south strips of row logic with the X link stages of each ring, the
configuration stations and the port buffers, and the clock from its pin
through the trunk and taps to each tile and to the strips' trees.

<img src="runs/pictures/tile-release-1.0c.png" width="30%"> <img src="runs/pictures/row-release-1.0c.png" width="68%">

The routed tile and row of run release-1.0c (`rtr_tile/final.def` and
`rtr_row/final.def`, drawn by `scripts/layout_picture.py`). At this scale
the wires merge into solid areas, so the pictures show the outlines, the pin
edges, the monitor keep-out and the tiles' abstracts between the two strips
rather than single routes.

## Status

Release 1.2 fixes review finding F1, a multicast's unbounded wait before it
reserves the local output, by a functional ECO on the release 1.1 tile. It is
built and signed level by level in run eco2-t1 (below), and its closing
`make signoff` from an empty build folder has not run yet, so release 1.2 is
**not signed off**. Release 1.1 (run release-1.1b) stays the last release
whose closing run passed both levels, with every own check passing except
the flat timing's X link skew at FF.

- Tile 1.2: **SIGNOFF FAIL** in run eco2-t1, on `routing` and `drc` alone
  (and `record`, since a trial is not recorded). Setup +4.3 ps at SS and hold
  +3.7 ps at FF; the lock, [frozen], equivalence, the RTL check, the bench on
  the netlists, LVS, the grid and every timing check pass. The 362 router-rule
  and 152 deck violations lie between nets that the held-net route rerouted
  and nets that it held (pending rows `eco_route`, `routing` and `drc`). The
  repair pass (`eco/tile/repair.tcl`) runs on run eco2-t2's rebuild, in
  rounds judged by the router's checker (run eco2-t3, `runs/eco2-t3.rst`).
  Its first round took the checker's markers on nets that an ECO route laid
  from 585 to 61 (817 to 293 in all, the other 232 lying between release
  1.1's wires and unchanged), and 435 corner-spacing pairs to 4. The router's
  own count stays at about 260: it also applies the clock tree's wider
  spacing next to the kept clock wires, which the checker does not, and
  which release 1.1's wires show too. The run was stopped in the second round,
  so the fix has no sign-off count yet. In the same rebuild the X port
  paths and clock nets were kept out of the held-net route,
  `xw_out_data[35]`'s net among them, but `make eco2-row-compare` has not run
  on it.
- Row 1.2: with the tile of the first pass (commit 1d4d580), the row's GDS
  and database equal the released row's and the tile's abstract is unchanged
  (`make eco2-row-compare`); it was not run again on the second pass. Its sign-off in run eco2-t1
  ran beside the tile's and read no tile report, so its power and IR checks
  could not run, and it is not a verdict.
- Function checks of both 1.2 configurations (`signoff run ... --only
  lock,design,bench,coverage,mutants`): the benches and coverage pass at both
  levels. The mutants at commit ec28a79 are 28 of 30 and 18 of 20 at the
  tile. At the row they are 26 of 30 and 20 of 20 where the check's proof
  replaces mutant 20 within its CPU limit, and 25 of 30 where it does not
  (the project's CI at commit fa12c5d), against a bar of 26 (pending row
  `row_mutants`).
- `make model` passes the release 1.2 allocator and fails as it must on its
  three variants. `make known-misses` passes, with F1's test failing on
  release 1.1 and passing on 1.2.

Open: the closing run of release 1.2; the X link skew (20.8 ps at FF against
20 ps in release 1.1, pending rows `skew` and `flat_timing`); the clock-gate
arc in flat shift timing (`tool:` row `flat_timing_clock_gates`); the row's
unfairness under sustained row-wide multicasts and its per-core count
(finding H8, a listed miss in `make known-misses`); the surviving mutants
listed below; and every open row of the review table (`doc/design_review.rst`).
The frozen RTL stays at commit 1f8c2f4, and each release's RTL and bench
changes are the patches in `eco/`.

## Release 1.2

Release 1.2 fixes finding F1 by a functional ECO on the release 1.1 tile. It
has not yet had its closing `make signoff`. The figures in this section come
from run eco2-t1 unless they name another run: the steps of `make signoff`
for release 1.2 run one at a time by hand, in a checkout of commit 8828e60
on the release 1.0 and 1.1 layouts of run release-1.1b (record in
`runs/eco2-t1.rst`). The tile's start was release 1.1's by its date-free sums.

What changed:

- F1 is fixed. A multicast, barrier token or write, that waits for the local
  output claims its X VC. From the next cycle that VC counts as taken for
  every other head that does not rank above it, so it stays free for the
  multicast once its owner has gone and its credits are back. Each X VC has a
  turn, so that claims cannot starve heads that need only the X output, and
  under static priority the claim goes in every cycle to the highest-ranked
  waiting multicast. Under round-robin a multicast's wait is bounded (design
  specification, section Claims; "Ports and registers", section Arbitration).
  Release 1.1's limit of use, unicast tokens for bounded barriers, is gone.
- `+test=barrier_wait_late_credit` passes on release 1.2 (the token waits 14
  cycles against a bound of 53) and still fails on release 1.1 (1,025
  cycles), which `make known-misses` requires. Over seeds 1 to 8 at X+ credit
  delays of 4, 6, 8 and 10, under round-robin and static priority, every
  token and multicast write stayed within its bound (`+test=claim_sweep`,
  longest 16 cycles against 61), and three and four multicasts for one X VC
  too (`+test=claim_groups`).
- Under the mixed load of `+test=claim_turn` the core's unicasts take 50% of
  X+ VC 0's heads, against 33% on release 1.1, and no unicast is passed by
  more than one multicast. Under static priority `loc`'s unicasts keep all of
  the VC, as on release 1.1 (`+test=claim_static`).
- Tile mutant 22, the claim register of X- VC 1 for `loc` VC 1 stuck at 0,
  is caught by `+test=claim_hold`, in which a multicast for that VC arrives on
  each input VC that the X output ranks above the claimant while the claim
  holds. Row mutant 92, the preference for a unicast beside a reservation at
  tile 3's `ym` input, is caught by the row bench's `+test=reserve_turn`.
  Review findings H2 and H5 have tile bench tests of their own,
  `+test=reserve_claimed` and `+test=claim_arrival`, which also failed on
  faults written by hand into a copy of the RTL (a reservation held back by
  another VC's claim, an empty VC's open bit forced open, and an empty VC
  left open by a turn). The RTL holds a new head during a turn only once a
  head that needs only the X output has waited, which the specification
  states (found by the model).
- The tile's tree stage mirrors cells in a session of its own
  (`flow/tile/mirror.tcl`). Five fresh sessions from one placed database gave
  one layout, byte-identical to release 1.0's, and a clean rebuild of the
  tile gave release 1.0's GDS and netlist by their date-free sums, so
  `ECO_START=rebuild` is no longer needed.
- The ECO routes only the nets that the patch changed and those with wires
  over its cells (3,510 of 31,796) with every other net held, where release
  1.1 routed every signal net again. The router ended with 0 violations in
  739 s, but the sign-off finds spacing violations between rerouted and held
  nets, which the router does not weigh against held wires (pending rows
  `eco_route`, `routing` and `drc`).

![tile ECO of release 1.2](runs/pictures/tile-eco-eco2-t1.png)

The cells that the release 1.2 ECO changed against the release 1.1 tile
(`scripts/eco_picture.py`): 68 registers (32 claim, 4 turn and 32 open
registers), their next-state cones of 766 cells copied from the
resynthesised netlist, 168 buffers that tap the registers that the cones
read more than once, and 18 cells of design repair, 1,020 in all. The Vt
stage swapped 138 cells to SLVT, 56 of them release 1.1's. The cones lie
over and around the allocator, where the global placer spread them with
every released cell fixed.

| Timing (ps) | Release 1.1 tile | Release 1.2 tile |
|---|---|---|
| Setup at SS, sign-off | +8.4 (run release-1.1b) | +4.3 (sign-off of run eco2-t1, FAIL on routing and DRC) |
| Hold at FF, sign-off | +3.6 (run release-1.1b) | +3.7 |
| Allocator loop from `write_idle`, setup at SS and hold at FF (`eco/tile/paths.tcl`) | +14.0, +13.3 | +9.1, +12.3 |
| From the reservation registers | +8.4, +10.1 | +5.4, +8.6 |
| From release 1.1's mask registers | +10.1, +22.2 | +644.0, +11.0 |
| From the open registers | | +31.1, +6.1 |
| Into the open registers | | +11.2, +40.8 |
| Into the claim and turn registers | | +160.7, +48.3 |

The worst-path figures come from `eco/tile/paths.tcl` on each tile's final
database and SPEF, which now times one corner a session as the sign-off
command does, so its whole-tile figures equal the sign-off's (+8.4 and +3.6
ps on release 1.1's tile, and +6.6 and +4.6 ps on release 1.0's, where it
read +4.7 before). The picture's counts now follow [frozen] too, which counts
release 1.1's 13 moved cells, all of them also resized.

The allocator model (`make model`) has the release 1.2 rule as built (rule
6), and proves no deadlock for two opposing multicasts and a ring of two
claims, with bounded passes for multicasts and unicasts. Release 1.1's rule
fails it on F1, a claim that holds the local output deadlocks, and without the
turn a unicast starves, each on its own property (`doc/models.rst`).

Open in release 1.2:

- The held-net route's spacing violations, which must be fixed before the
  layout can be signed.
- Its closing `make signoff`. The own checks other than `known-misses` and
  `make model` (flat timing, flat IR, the virus check, scan shift,
  four-state, the layout checks, the views and their sums) have not run on
  release 1.2.
- Under sustained row-wide multicasts from every core in one direction the
  ring is unfair, in release 1.1 as in 1.2: a multicast from the core
  farthest upstream reached its last core 20,305 cycles after it was driven in
  a 20,000-cycle run of the row bench (integration notes, section Barriers
  under load). The per-core count that the first text of the release stated
  fails there (303 packets where 23 were allowed) and stays as a listed miss
  in `make known-misses` (finding H8). The row's own bound, the sum along the
  span, holds but no run can fail it.
- The row's mutant check on the 1.2 draw passes or fails on the time of
  one proof. The check replaces a mutant that a proof shows to change no
  output, within a CPU limit of 50 s a proof. Mutant 20 is proved so in 24
  to 29 s (the function checks of a clean-clone CI run at commit 2b2609a)
  and in 37.5 s beside the row's and the tile's layout runs (`signoff run
  signoff/rtr_row_eco2.toml --only mutants -j 2` at commit fa12c5d). The
  draw then catches 26 of 30 against a bar of 26, and 20 of 20 of the
  control draw against 14. The project's CI at commit fa12c5d ran the check
  beside the tile's flow and three other sign-off runs; the proof did not
  finish there, and the check failed at 25 of 30 (pending row
  `row_mutants`). `make ci` now runs the 1.2 row's
  function checks alone, after the rest. The survivors 10, 13, 18 and 21 (and
  20 when its proof does not finish) change no output that traffic at the
  row's ports can reach, as the next items give.
- Row 18 holds tile 4's open bit of `xe` VC 1 for `xw` VC 0, which no head
  reads, because a head that enters an X input on VC 1 always leaves an X
  output on VC 1. Row 21 holds the turn of tile 4's X+ VC 1, whose heads all
  arrive on `xw` VC 1, so neither a claim nor a turn there can close any
  head's open bit. `+test=claim_pass` catches both only when the line is
  changed in every tile. Row 13 is argued under release 1.1 below.
- Row 10 inverts the clock of the gate of slot 0 of VC 1 in tile 0's `ym`
  input, so that the slot captures at the falling edge. Its data and write
  enable come only from registers, so a `ym` flit that arrives as late as
  its 450 ps budget allows reaches the slot after the next rising edge, and
  the early capture takes the same flit. The slot differs only in the second
  half of the cycle in which it is written, and no slot is read in that
  cycle, because a sender can refill a slot two cycles after its read at the
  earliest.
- Row 20 holds `discard` of VC 1 of tile 0's `xe` output at 0 in the branch
  for an owned VC whose partner's ready is low. Every tile and X link stage
  takes its reset from identical station flops ("Ports and registers",
  section Row reset), so outside reset an X output's registered partner
  ready is low only in cycles r + 1 to r + 3 of the tile's reset sequence
  (section Reset timing). No output VC is owned before cycle r + 5, so the
  branch is never taken.
- The tile's survivors are 4, 18, 106 and 109 (28 of 30 and 18 of 20), which
  are release 1.1's survivors at the same lines.
- The tile's X port timing moved more than the ECO's 1 ps target: against
  release 1.1's tile, the X port latency by up to 1.8 ps at SS and 1.2 ps at
  FF, and the X port arcs by up to 15.9 ps at SS (`xw_out_data[35]`) and
  8.8 ps at FF. The abstract and the row's database equal the released ones
  (`make eco2-row-compare`), so the row is judged on the new views by its
  sign-off, and by the flat timing, which has not run on release 1.2.
- The X link skew, the clock-gate tool row and every open row of the review
  table, as in release 1.1.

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
| `make ci` | the test command: function checks, coverage and mutants of both levels, the tile through scan stitching, `signoff --early` at both levels, the floorplan check with its failing case, and the tile bench's known misses |
| `make signoff` | release 1.0's layouts of both levels from a clean checkout, the ECO of release 1.1 on them, the ECO of release 1.2 on that, the sign-off command at each level on the 1.2 tile and the row that holds it, and every own check with its failing case, outside CI (release 1.1's took 3 hours 49 minutes from an empty build folder on 15 cores in run release-1.1b; release 1.2 adds its ECO and has not yet run end to end). `RELEASE=1.1` builds and signs release 1.1 instead. The tile's stages run at 8 threads (`THREADS`), the row's at 12 (`ROW_THREADS`). The row's layout runs beside the tile's ECOs, the tile's sign-off and the tile's views, and the own checks and the row's views beside the row's sign-off. Each step's log and result are in `build/signoff/logs`. `ECO_START=rebuild` lets the ECOs go on from a layout that differs from the release they patch |
| `make eco-tile` | release 1.1's ECO on the released tile: the start held to release 1.0's date-free sums (`make eco-start`), the patch by query, the route from the guides with the clock wires kept, the Vt stage, and the final database, views and GDS in `build/eco/rtr_tile` |
| `make eco2-tile` | release 1.2's ECO on the release 1.1 tile: the start held to release 1.1's date-free sums (`make eco2-start`), the new registers' cones copied from the resynthesised netlist (`scripts/eco_cones.py`), spread and sized with the released cells fixed, the held-net route of the changed nets, the Vt stage, and the final database and GDS in `build/eco2/rtr_tile` |
| `make eco-row-compare`, `make eco2-row-compare` | the row with release 1.1's or 1.2's tile views and GDS (`make eco-row`, `make eco2-row`), its abstract and database held to the released row's, and the X port latency and arcs that moved |
| `make tile-final`, `make row-final` | a level through clock tree, routing and GDS; the tile with its ECO (repair on the routed database, detailed route again from the guides) and its SLVT setup swaps, the row with its route-fix stage and its Vt stage (clock balance by buffer flavour, slew and setup to SLVT, hold to RVT, no wire changed). `make row-eco`, the row's ECO with changed-net routing, stands outside `row-final` (see the open items) |
| `make tile-check`, `make tile-layout-check`, `make row-layout-check` | floorplan and layout figures: utilization, SLVT share, keep-out, pin sides, layers, chains |
| `make scan-sim-tile`, `make scan-sim-row` | scan shift through every chain of the final netlists (Icarus) |
| `make fourstate-tile`, `make fourstate-row` | four-state reset simulation of the final netlists (Icarus) |
| `make flat-timing` | flat timing of both levels in sta, both modes, SS and FF, with skew and the X link segments |
| `make ir-flat` | static IR over both grids at 1.25 times virus power, with a drop map per rail and a table of the hot spots (the places of run row-f1, the monitor keep-out corners and each rail's worst node, listed in `flow/ir_hot_spots.txt`) |
| `make scan-in-fanout` | shows that a scan input reaches only scan-data pins, which the functional mode's false path rests on |
| `make views` | the hand-off views of both levels from their final databases, in `build/views/tile` and `build/views/row` (`make tile-views` and `make row-views-handoff` do one level): a copy of the GDS, a LEF abstract, Liberty at SS, TT and FF (check arcs with the 5% derates at two input slews, and at FF the earliest clock-to-output arrival), the scan-inserted netlist, SPEF at the max and min corners, the SDC of the func and shift modes and the scan chains, and for the tile its monitor keep-out. It ends by checking that every file is there and not empty, and that the abstracts hold their supply pins (M6 for the tile, open M9 for the row) and the tile's keep-out obstruction on M1 to M4 |
| `make views-sums` | the SHA-256 of every hand-off file, in `build/views/SHA256SUMS` |
| `make virus-check` | the length and toggle rates of each level's power-virus run, from the activity that sign-off recorded |
| `make known-misses` | the tile bench's tests of review findings D1 and D2, which must each still fail on the frozen RTL with its own message, the 1.1 bench's test of finding F1, which must fail on the 1.1 RTL, and the 1.2 row bench's per-core count under row-wide multicasts (`+test=claim_span`, finding H8), which must fail on the 1.2 RTL |
| `make strap-fails` | the benches' assertions that `tile_index` and `row_id` change only in reset, each seen to fail on a pulsed strap |
| `make clock-gate-case` | one clock gate with SE at 1 in sta, with the kit's view and with the run-time copy that flat timing reads |
| `make model` | the Murphi models (outside CI): the credit protocol, the allocator of release 1.1 and of release 1.2 (rule 6, with claims), and three variants that must each fail on their own property (release 1.1's rule on F1, a claim that holds the local output, no turn) |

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
| `eco/` | the ECOs: release 1.1's RTL and bench patches and release 1.2's (`rtl2.patch`, `tb2.patch`, `tb_row2.patch`), applied in that order to a copy, the patch and route scripts of the tile (`tile/patch.tcl` and `route.tcl` for 1.1, `tile/patch2.tcl`, `hold_nets.py`, `route_held.tcl`, `splice_nets.py` and `splice.tcl` for 1.2) and the worst-path script |
| `model/` | the Python reference model and the Murphi models |
| `flow/` | constraints by mode and the flow stages of each level, and the make rules of the own checks |
| `scripts/` | the own checks, `make signoff`, the picture scripts and the tree-stage probe (`mirroring_probe.sh`) |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
