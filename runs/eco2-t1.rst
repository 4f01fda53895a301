Run eco2-t1: the release 1.2 ECO, step by step
==============================================

Release 1.2 fixes finding F1 with X VC claims, by a functional ECO on the
release 1.1 tile. This run built it with ``make eco2-tile`` and ``make
eco2-row-compare`` in a checkout of commit 1d4d580 (the splice fixes after
commit f8f0655), and its second pass at commit 8828e60, on the release 1.0
and 1.1 layouts that run
release-1.1b had built in that checkout's build folder, and then ran the
sign-off command at each level. It is not the closing ``make signoff`` of
release 1.2: the steps ran one at a time, by hand, and the own checks other
than ``known-misses`` and ``make model`` were not run on release 1.2. The
machine was the same host class as run release-1.1b's, shared with other
jobs, so the times below are not comparable with that run's.

The start
---------

``make eco2-start`` held the release 1.1 tile that the ECO starts from to
release 1.1's date-free sums (run release-1.1b): both the GDS
(``3f76aa1a...``) and the netlist (``21ee838d...``) equal. The tile's tree
stage, changed in this release to mirror in a session of its own, ran again in
that checkout and gave a database byte-identical to the one before, so no
later stage of release 1.0 or 1.1 ran again.

Patch, placement and route
--------------------------

The RTL change (``eco/rtl2.patch``) adds 68 registers to the allocator: a
claim register for each X VC and input VC that can claim it (32), a turn
register for each X VC (4) and an open register for each input VC and X VC
that its head can request (32). Their next-state cones read only registers,
so ``scripts/eco_cones.py`` copies them from the resynthesised netlist, 766
cells once the synthesis buffers are left out, and ``eco/tile/patch2.tcl``
joins them to the registers of the same names. The 32 request pins that took
release 1.1's mask each take their own open register. 168 buffers tap the
registers that the cones read more than once, so each of those registers sees
one more load.

The first placement put each new cell at the mean of its pins. The cones then
piled up over the allocator, whose area was already the densest, and the
detailed route from the guides still had 7,066 violations after three passes
(21,282 after the first, against 10,037 for release 1.1's patch). The global
route showed no overflow, so the trouble was pin access in the pile, not
wire demand. The patch now spreads the new cells with the global placer,
every released cell fixed, at a target density of 0.4 and with a site of room
on each side, and then sizes the cones for setup with every released cell and
net kept as it is (8 cells resized, 17 buffers of design repair). The
picture ``pictures/tile-eco-eco2-t1.png`` shows that placement after the
route.

The route is the held-net route. ``eco/tile/hold_nets.py`` makes every net
that the patch did not change, and that has no wire on M1 to M3 over a new
cell, a special net with its wires as special wires, in a scratch database
read from the DEF. That held 28,268 nets and left 3,510 to route: the 1,322
that the patch changed and 2,188 whose wires lay over the new cells. The
router passed pin access without DRT-1231 and ended with 0 violations in
739 s at 8 threads. Its wiring is spliced into the patched DEF, and the block
is read again from it into the patched database, whose technology and
libraries stay. Three faults of the first splice were found in this run and
fixed: a technology read again from the LEF lacked the flow's layer
resistances, so extraction left out the wires' resistance and the Vt stage
timed the tile 12 ps too well; the supply connections of the block were lost
(the sign-off's grid check found 282,078 supply pins on no net); and the
cells' pin access points of the old block made the sign-off's routing check
crash. The ports also keep their order, which the DEF writer changes.

Vt stage
--------

The tile's own Vt stage gave its whole first round back, because it cost hold
at FF (-4.4 ps), and left the tile at -18.8 ps. ``eco/tile/vt2.tcl`` gives back
only the cells on the paths that then miss hold: 165 cells went to SLVT, 1 was
given back, and setup went from -18.8 to +7.4 ps with hold at +3.7 ps. The
worst paths before it were the new open registers' cones (-18.8 ps into
``alloc.head_open[16]``) and allocator loop paths that the new loads and the
rerouted nets had slowed (-11.0 ps into ``input_port[4].unit.count[0]``).

Sign-off of the tile
--------------------

The first sign-off, at commit 1d4d580, failed equivalence and the RTL check on
6 of the 32 claim registers (``alloc.claim[0]``, ``[4]``, ``[5]``, ``[10]``,
``[14]`` and ``[15]``), and the netlist bench ``+test=multicast``. The same 6
differed on the patch's own database, with its repairs left out, while
their cones read the same 94 registers in both netlists and gave the same
next state for 20,000 random values. The cause was the clock: those 6
registers had joined the nearest leaf, which was a slot-gated leaf of an input
buffer, so they were clocked only while that slot was written. The patch now
takes only leaves behind no clock gate, and equivalence then passed on the
patched database in 17 s. The Vt stage also looked for hold misses at FF
alone and gave its whole round back on a miss at SS. It now looks at every
corner: 138 cells went to SLVT, 1 was given back, and setup went from -18.2
to +4.3 ps with hold at +3.7 ps. The route ran at 10 threads in this pass.

``signoff run signoff/rtr_tile_eco2.toml -j 5`` at commit 8828e60 gave
**SIGNOFF FAIL**: 26 checks passed, and routing, drc and record failed
(excerpt in ``runs/signoff/rtr_tile_eco2-eco2-t1.txt``).

.. list-table:: Tile figures
   :header-rows: 1

   * - Figure
     - Release 1.1 (run release-1.1b)
     - Release 1.2 (this run)
   * - Setup at SS, hold at FF
     - +8.4 ps, +3.6 ps
     - +4.3 ps, +3.7 ps
   * - Cell area
     - 4,523.2 um2
     - 4,636.4 um2
   * - Power at virus load
     - 23.7 mW
     - 24.0 mW
   * - [frozen]: added, removed, resized, moved
     - 27, 0, 187, 13 against release 1.0
     - 1,020, 0, 56, 0 against release 1.1
   * - Nets routed again
     - 20,528
     - 3,401

The failures:

* routing and drc: 362 violations of the router's rules (corner spacing 128
  on M2, 185 on M3 and 10 on M4, end-of-line keep-out and spacing 38, metal
  spacing 1) and in the deck 43 of M2.S.6, 101 of M3.S.6 and 8 of M4.S.2, all
  between rerouted and held nets. The router ended with 0 violations in the
  scratch database, so it does not weigh these rules against special wires.
  A repair pass of the router on the spliced database, or release 1.1's route
  from the guides, is the next try.
* record: the trial was not run with ``--record``.

Passed, among others: lock, design, bench (15 runs), the bench on both
netlists, coverage, mutants (27 of 30 and 18 of 20), equivalence, the RTL
check, [frozen] (the 68 new registers on clock leaves that clock no X port
register and lie behind no clock gate), placement, grid, LVS, every timing
check at the three corners in both modes, electrical, crossings, IR, power and
the goals.

Cause of the spacing violations
-------------------------------

One pair was read in full: the M2 corner spacing between ``_00007_``, which
the held-net route routed, and ``_09653_``, which it held, at (15.161,
69.246) to (15.178, 69.264) um. Both nets have the same wires in the scratch
database, where ``_09653_`` is a special wire, and in the spliced database,
where it is a regular one. The router's own checker (``drt::check_drc``) over
the box 12 to 18 by 64 to 72 um finds no marker in the scratch database and 4
in the spliced one, this pair among them. So the router placed ``_00007_``
under rules that it did not apply against the held shape.

The router's source was read in the public OpenROAD repository, not in the
installed build. It reads a net's special wires only when the net is marked
special, into the fixed shapes that each checker worker sees. The corner
spacing, end-of-line spacing and end-of-line keep-out checks skip a pair only
when both shapes are fixed, and corner spacing also needs a corner of the
other net's merged shape. No line was found that skips a routed wire against
a special wire, so the reading does not explain the missing markers. What the
run does show is that they are missing with the held nets as special wires
and found with every net regular. A regular net that has wires and no guides
is read as ordinary route objects, which the checker weighs against every
wire it routes. The fix therefore routes the nets of each pair again on the
spliced database, where every net is regular (``eco/tile/repair.tcl``).

A first trial of the repair pass on this run's spliced database took, of
each pair, the net that the held-net route had routed, 311 nets in all, and
routed them again from a global route with every other net's guides removed.
The router's violations went from 2,971 after its first iteration to 284,
242, 152 and 149, and stayed at 148 to the twentieth, so one round does not
converge. Its reports were lost with that machine. The pass now runs in
rounds, and a round that leaves markers routes every net of each marker
again, held nets included, except the clock and X port nets.

Row
---

``make eco2-row-compare`` passed: the row's GDS and netlist equal release
1.0's, the row's database equals the released row (2,190,072 DEF lines), and
the 1.2 tile's abstract equals the released one once the ports keep their
order. This was the tile of commit 1d4d580, before the clock leaf and Vt
fixes, and was not run again. Against release 1.1's tile the X port latency moved by up to 1.8 ps at
SS and 1.2 ps at FF, and the X port arcs by up to 15.9 ps at SS
(``xw_out_data[35]``) and 8.8 ps at FF, more than the ECO's target of 1 ps.
The row's sign-off ran beside the tile's, found no tile report for its power
and IR checks and was stopped, so it gives no verdict.

Benches, model and tree stage
-----------------------------

The function checks of both 1.2 configurations passed on the RTL (benches,
coverage, mutants 27 of 30 and 18 of 20 at the tile, 26 of 30 and 19 of 20 at
the row). ``make known-misses`` passed. ``make model`` passed its 1.2 runs and
failed, as it must, on release 1.1's rule, on a claim that holds the local
output and without the turn. The tree stage's probe gave one layout in five
fresh sessions, and a clean rebuild of the tile gave release 1.0's sums. CI
passed on a clean clone of commit 67c9b77 in 25 minutes 38 seconds on the
loaded machine.

Not run
-------

The closing ``make signoff`` of release 1.2, and on release 1.2 the flat
timing, flat IR, the virus check, scan shift, four-state simulation, the
layout checks, the hand-off views and their sums.
