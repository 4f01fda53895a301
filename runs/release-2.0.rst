Run release-2.0: make signoff of release 2.0
============================================

Release 2.0 lays both levels out from its own RTL (commit 24daa42) with the
scripts of release 1.0 and the tile ECO stage's setup repair (commit
652f6cf). ``make signoff`` ran once, without any step by hand, at commit
31fd111 in the build folder of run rel2-t1, on an AMD EPYC family 25 host
with 15 cores and 48 GB. The tile's stages run at 8 threads and the row's
at 12. Every tile stage's inputs were unchanged against the build (each
stage keeps a hash of its inputs' content), so the tile's layout step
reused run rel2-t1's databases, whose second pass of the ECO stage ran at
the same inputs, and took 3 s. Every other step ran in full. The run
started at 10:40 and ended at 15:24, after 4 hours 44 minutes. It exits
with an error, since two steps did not pass: the row's sign-off (SIGNOFF
OPEN) and the flat timing.

This is not a run from a clean clone with an empty build folder. The tile's
databases come from run rel2-t1 (``runs/rel2-t1.rst``), built from an empty
folder at the same commits' flow inputs.

Steps
-----

.. list-table:: Steps (wall time from ``build/signoff/logs``)
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - tile layout (every stage's inputs unchanged)
     - 3
     - PASS
   * - row layout, 14 stages and the bump file, beside the next three steps
     - 10,761
     - PASS
   * - tile sign-off (3 threads)
     - 4,315
     - SIGNOFF PASS, 27 passed
   * - tile own checks (scan shift, four-state, layout)
     - 173
     - PASS
   * - tile hand-off views
     - 1,288
     - PASS
   * - row sign-off (12 threads)
     - 3,986
     - SIGNOFF OPEN: 29 passed, open ``mutants`` (a pending row)
   * - timing lane (flat timing and its failing cases, ``skew-fails``,
       ``clock-gate-case``)
     - 4,034
     - flat timing FAIL on the X link skew at FF; the rest PASS
   * - layout lane (scan shift and four-state of the row with their failing
       cases, the layout checks and their failing cases, ``scan-in-fanout``
       and its failing case)
     - 3,648, of which ``scan-sim-row`` 2,595
     - PASS
   * - views lane (the row's views, ``views-lef-fails``, ``views-sums``,
       ``views-sums-fails``)
     - 3,024
     - PASS
   * - power lane (flat IR and its failing cases, the hot-spot case, the
       virus check and its failing cases, ``strap-fails``,
       ``known-misses``), after the row sign-off; ``known-misses`` builds
       the earlier RTL and checks that each listed miss still fails
     - 2,236
     - PASS (flat IR 0.991% VDD and 1.020% VSS against 3%)

The row layout took 179 minutes against 83 in run release-1.1b, since the
tile's sign-off (3 threads) and views ran beside it and the load average
reached 49 in its first hour. Its global route took 3,824 s and its
detailed route 3,474 s.

Tile
----

Run rel2-t1 gives the tile's stages. The sign-off command reads setup
+0.3 ps at SS and hold +2.5 ps at FF, 23,856 cells, 4,626.0 um2 of cells
on a die of 8,930.2 um2, and 24.1 mW at virus load. Its mutant draws catch
28 of 30 and 18 of 20, with survivors 4, 18, 105 and 108.

Row
---

.. list-table:: Row stages (the flow's own sessions; setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - synthesis to placement
     - 683
     -
     -
     - 3,428 input and 3,538 output port buffers, 534 repair buffers
   * - clock tree and its repair
     - 896
     - -4.9
     - +6.2
     - 98 hold buffers; block skew 30.5, 37.0 and 32.2 ps at SS, TT and FF
   * - global route and its repair
     - 3,824
     - -9.2
     - +12.0
     - no overflow (25.9% of the capacity used); 236 hold buffers; the
       four misses end at the ``yp_peer_rdy`` pins of tiles 1, 3, 5 and 7
   * - detailed route
     - 3,474
     -
     -
     - 12,875 violations after the first pass, 0 after the seventh; peak
       21.8 GB
   * - route fix
     - 16
     -
     -
     - nothing to mend
   * - Vt stage
     - 1,108
     - +6.7
     - +5.3
     - tile clock pins 13.0 ps apart before, 8.4 ps after; 33 slew
       drivers to SLVT, one hold cell to RVT
   * - final and bump file
     - 136
     -
     -
     -

The sign-off command reads setup +0.5 ps and hold +5.5 ps, 20,896 cells
from synthesis, 4,124.8 um2 of cells on a die of 121,580 um2, 210.8 mW at
virus load. Every item of its ``slack`` (30), ``corners`` (11),
``electrical`` (13) and ``parasitics`` (3) checks passes.

At global route the worst paths ran from the row's ``yp_peer_rdy`` pins into
the tiles. In the tile a partner's ready reaches the allocator's head
requests (``rtl/rtr_alloc.sv``) and each output's ``vc_free`` register
unregistered, behind a hold buffer that the tile's own hold repair put at
the pin (107 ps at SS on the tile's worst path from ``yp_peer_rdy``, which
meets by 11.3 ps in the tile's own constraints). The tile model gives the
pin a setup of 85.6 ps against the tile's clock pin. The row's budget counts
from its own registers' mean arrival, taken at the register nearest it, a
station register in the south strip clocked at 645 ps, while tile 7's clock pin was at
342 ps and the tile's registers sit a mean 234.7 ps behind it, so about
68 ps earlier (a session of its own on the global-route database with
placement parasitics, SS). On the extracted row the same paths set the
row's setup: the sign-off's SS setup report for the functional mode lists
``yp_peer_rdy[7]`` into tile 7 at +0.5 ps, ``yp_peer_rdy[3]`` into tile 3
at +3.4 ps and ``yp_peer_rdy[5]`` into tile 5 at +7.0 ps.

Flat timing
-----------

``make flat-timing`` reads both levels together, extracted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - setup, functional mode
     - 0
     - +0.3 ps
     - +186.1 ps
   * - hold, functional mode
     - 0
     - +14.8 ps
     - +3.3 ps
   * - X link stages against the tiles' port registers
     - 20 ps
     - 19.5 ps (tile 0, ``xe``)
     - 22.6 ps (tile 2, ``xw``), FAIL
   * - block skew
     - 100 ps
     - 38.4 ps
     - 38.8 ps
   * - skew within each tile
     - 80 ps
     -
     - 28.5 to 28.8 ps

No endpoint is unconstrained and no loaded driver lacks parasitics in
either mode. The X link skew is the only failing figure, as in release
1.1 (20.8 ps at FF, run release-1.1b). At FF its extremes are a port
register of tile 2's ``xw`` input (earliest) and a stage flop of the link
``g_link[0]`` (latest).

``make clock-gate-case`` shows the same behaviour of the ASAP7 clock gate's
arcs in sta as in run release-1.0c: with SE at 1 no rising edge reaches the
gated register through the kit's view, and one does through the run-time
copy.

Power
-----

``make ir-flat`` solves both grids together, fed at the bumps, at 1.25 times
the virus power that the row's sign-off recorded: 0.991% of VDD and 1.020%
of VSS against 3% (maps ``pictures/ir-release-2.0-flat-VDD.png`` and
``-VSS.png``). The worst nodes lie in tile 7 (VDD, at 825.2, 57.5 um) and
tile 5 (VSS, at 562.0, 59.4 um). On the sign-off command's own nodes each
level alone agrees with the command within 5% on every rail; the command
reads 0.479% (VDD) and 0.531% (VSS) for the tile and 0.624% and 0.681% for
the row at virus power. ``make virus-check`` passes
at both levels: the row's virus run is 17,667 cycles against at most
20,000, and every data net of a port that carries flits toggles.
