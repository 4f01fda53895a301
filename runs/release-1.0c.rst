Run release-1.0c: the closing make signoff
==========================================

This is the run that release 1.0 rests on. ``make signoff`` ran once, without
a break and without any step by hand, in a clean clone of commit eb3c897. The
clone's build folder lies under ``/var/cache`` and still held the layout
stages of run release-1.0b. Every flow stage's inputs were unchanged, so all
of them were reused, and the two sign-offs and every own check ran again. The
machine has 15 cores and 48 GB. The tile's stages are pinned at 8 threads and
the row's at 12.

Before the run, one last trial on the X link clock (below) was made on a copy
of the routed row. It did not bring the skew under 20 ps, so it was not kept,
and the Vt stage is the one of release-1.0b.

Steps
-----

``make signoff`` started at 23:10 and ended at 01:06, after 116 minutes. It
exited with an error, because the flat timing failed (below), and every
other step passed.

.. list-table:: Steps (wall time from ``build/signoff/logs``)
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - tile layout, 13 stages, every one ``inputs unchanged``
     - 1 s
     - PASS
   * - row layout: tile views, 14 stages and the bump file, every one
       ``inputs unchanged``
     - 3 s
     - PASS
   * - tile sign-off (3 threads)
     - 1,248 s
     - SIGNOFF PASS
   * - tile own checks (scan shift, four-state, layout)
     - 60 s
     - PASS
   * - row sign-off (12 threads)
     - 1,824 s
     - SIGNOFF PASS
   * - timing lane (flat timing and its five failing cases, ``skew-fails``,
       ``clock-gate-case``)
     - 27 min
     - flat timing FAIL on the X link skew, the rest PASS
   * - power lane (flat IR, its failing cases, the hot-spot case, the virus
       check and its failing cases, ``strap-fails``, ``known-misses``)
     - 12 min
     - PASS
   * - layout lane (scan shift and four-state of the row with their failing
       cases, the layout checks and their failing cases, ``scan-in-fanout``,
       ``views``, ``views-lef-fails``, ``views-sums``)
     - 95 min, of which ``views`` 69 min
     - PASS
   * - in all
     - 116 min
     - every step PASS except ``flat-timing``

Memory
------

A sampler read the machine's used memory and its largest process every
30 s. The machine peaked at 30.8 GB of 48 GB at 23:38, with the row's
sign-off, the four flat timing sessions and the row's scan simulation
running together. The largest process reached 14.8 GB at 23:43. No layout stage ran, so the
row's detailed route (21.5 GB in run release-1.0b) did not come into it.

Verdicts
--------

Tile (``runs/signoff/rtr_tile.txt``)::

    SIGNOFF PASS rtr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Row (``runs/signoff/rtr_row.txt``)::

    PASS  drc          3 of 3 items passed, 1685 s
    SIGNOFF PASS rtr_row: 30 passed; not applicable: frozen, antenna, faults, record

The lock check passed at both levels. Every sign-off figure equals that of
run release-1.0b, as it should on the same databases: tile setup +6.6 ps at
SS and hold +4.6 ps at FF, row setup +10.8 ps and hold +7.1 ps, row slew
305.7 ps worst at SS, IR 0.60% (tile) and 0.68% (row) at virus power, row
port skew 5.1 ps, block power 207.1 mW at TT, 27 of 30 and 18 of 20 tile
mutants and 27 of 30 and 20 of 20 row mutants caught.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result in this run
   * - ``flat-timing``
     - FAIL on the X link skew only: 20.9 ps at SS and 20.8 ps at FF on
       tile 6's xe side against 20 ps. Setup +3.8 ps at SS and hold +4.4 ps
       at FF in the functional mode, no unconstrained endpoint, block skew
       50.0 ps at SS and 35.8 ps at FF
   * - its failing cases (period, load, annotation, shift gate, shift
       period) and ``skew-fails``
     - PASS
   * - ``clock-gate-case``
     - PASS: with SE at 1 the kit's view still gives no rising edge at the
       register, and the run-time copy gives 7.84 ps at FF (the
       ``flat_timing_clock_gates`` row stays)
   * - ``ir-flat``
     - PASS: 1.188% on VDD and 1.046% on VSS at 1.25 times virus power
       against 3%
   * - ``ir-flat-fails``, ``ir-hot-spots-fails``
     - PASS
   * - ``virus-check``, ``virus-check-fails``
     - PASS
   * - ``strap-fails``, ``known-misses``
     - PASS (D1 and D2 still fail on their faults)
   * - ``scan-sim-tile``, ``scan-sim-row``, ``scan-sim-fails``
     - PASS (16 of 16 and 32 of 32 chains)
   * - ``fourstate-tile``, ``fourstate-row``, ``fourstate-fails``
     - PASS (30 of 30 and 18 of 18 control outputs)
   * - ``tile-layout-check``, ``row-layout-check`` and their failing cases
     - PASS
   * - ``scan-in-fanout``, ``scan-in-fanout-fails``
     - PASS
   * - ``views``, ``views-lef-fails``, ``views-sums``
     - PASS: every file present, the abstracts hold their supply pins and the
       tile's keep-out obstruction, each failing case fails, and 23 checksums
       are written

IR at release
-------------

The flat solve of both grids at 1.25 times virus power gives the maps
``runs/pictures/ir-release-1.0c-flat-VDD.png`` and ``-VSS.png``. The table
below comes from ``make ir-flat`` (``build/irflat/maps/hot_spots.rst``).
Each place of the first grid's hot spots (run row-f1, as run row-ir1 lists
them) is read at the worst M1 node within 2 um. The row-f1 figures come from
the sign-off command's row level at virus power, with each tile as one
current sink, on the first grid and floorplan. The figures of this run come
from the flat solve, so the two columns compare the place, not the model.

.. list-table:: Hot spots in the flat solve, worst M1 drop within 2 um, in % of 0.70 V
   :header-rows: 1

   * - place
     - rail
     - at (um)
     - row-f1
     - 1.0 times
     - 1.25 times
     - worst M1 node (um)
     - in

   * - ``tile_6_centre``
     - VDD
     - (691.300, 70.600)
     - 1.94%
     - 0.3096%
     - 0.3871%
     - (690.210, 72.090)
     - ``g_tile[6].u_tile``

   * - ``south_strip_under_tile_7``
     - VDD
     - (795.500, 21.300)
     - 1.71%
     - 0.2709%
     - 0.3386%
     - (793.962, 20.250)
     - the row

   * - ``north_strip_over_tile_6``
     - VDD
     - (644.300, 121.800)
     - 1.31%
     - 0.2924%
     - 0.3655%
     - (644.544, 122.310)
     - the row

   * - keep-out corner
     - VDD
     - (222.912, 25.920)
     - not measured
     - 0.5522%
     - 0.6903%
     - (232.578, 43.470)
     - ``g_tile[2].u_tile``

   * - worst node
     - VDD
     - (820.602, 60.210)
     - not measured
     - 0.9503%
     - 1.1879%
     - (820.602, 60.210)
     - ``g_tile[7].u_tile``

   * - ``tile_2_centre``
     - VSS
     - (269.600, 72.900)
     - 1.73%
     - 0.3687%
     - 0.4609%
     - (270.702, 73.440)
     - ``g_tile[2].u_tile``

   * - ``south_strip_under_tile_5``
     - VSS
     - (586.400, 21.600)
     - 1.75%
     - 0.2786%
     - 0.3483%
     - (588.006, 21.060)
     - the row

   * - ``south_strip_under_tile_5b``
     - VSS
     - (587.900, 21.600)
     - 1.73%
     - 0.2825%
     - 0.3531%
     - (588.735, 21.060)
     - the row

   * - ``north_channel_tiles_2_3``
     - VSS
     - (324.800, 120.400)
     - 1.45%
     - 0.1533%
     - 0.1917%
     - (323.730, 122.040)
     - the row

   * - keep-out corner
     - VSS
     - (10.944, 25.920)
     - not measured
     - 0.6019%
     - 0.7524%
     - (20.016, 42.660)
     - ``g_tile[0].u_tile``

   * - worst node
     - VSS
     - (19.692, 50.760)
     - not measured
     - 0.8371%
     - 1.0464%
     - (19.692, 50.760)
     - ``g_tile[0].u_tile``

The monitor keep-out at each tile's southwest corner cuts M1 to M4, so the
rails there end at the keep-out's edge and reach the cells beside it from
one side only. The worst tile corner, read over a 20 x 20 um window around
the keep-out, is tile 2 on VDD (0.69% at 1.25 times) and tile 0 on VSS
(0.75%). Both lie below the tile's own worst node, which on both rails lies
in the tile's core (tile 7 at 1.19% on VDD, tile 0 at 1.05% on VSS).

X link clock, the last trial
----------------------------

The Vt stage balances each X link leaf by the flavour of its clock buffers.
Its own measure read 18.3 ps on leaf south 7 in run release-1.0b, where the
flat timing read 20.9 ps at SS. The measure differed from the flat timing in
three ways. It took the mean of the early and late clock arrival, where the
flat timing takes the late arrival with the row's 5% derates. It took the
port registers' latency inside the tile without derates. And it judged each
leaf's stage flops against the port registers of both sides of every tile
that they meet, where the flat timing judges one tile side at a time.

For the trial, a session on the tile's database and SPEF wrote the late
latency of each side's port registers with the row's derates (278 registers
a side). The Vt stage then judged every leaf by the sides whose stage flops
it clocks, each side as the flat timing does. The stage ran on a copy of the
routed row of release-1.0b (12.5 minutes at 12 threads), then its final
stage and the flat timing in the functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0b
     - trial
   * - Vt measure, worst side before the leaves
     - 23.0 ps (old measure, leaf north 4)
     - 25.1 ps (tile 5 xw)
   * - Vt measure, worst side after the leaves
     - 18.3 ps (old measure, leaf south 7)
     - 20.8 ps (tile 6 xe and tile 7 xe)
   * - clock cells swapped
     - 11
     - 21
   * - flat X link skew, SS
     - 20.9 ps
     - 20.9 ps
   * - flat X link skew, FF
     - 20.8 ps
     - 20.8 ps
   * - flat setup at SS, hold at FF
     - +3.8 ps, +4.4 ps
     - +3.8 ps, +4.6 ps

The new measure agrees with the flat timing, exactly at FF and within
0.3 ps at SS. It did not lower the figure. Leaf south 7 clocks the stage
flops of the link between the xe sides of tiles 6 and 7 (``g_link[3]``),
which lie next to both sides, and after the balance both sides read 20.8 ps. At FF the two
extremes of tile 6's side are both stage flops of that leaf (link 3's
minus-ring and plus-ring stages), so the leaf's own spread, not the tiles'
pins, sets the figure. A swap under that leaf that helps one corner costs
the other. Since the figure stayed above 20 ps, the Vt stage was left as it
was and the pending row ``skew`` keeps its figure.

Checksums
---------

``make views-sums`` wrote the SHA-256 of every hand-off file: the GDS, LEF
abstract, Liberty at SS, TT and FF, scan-inserted netlist, SPEF at the max
and min corners, SDC of each mode and scan chains of both levels, and the
tile's keep-out list. The list is ``runs/release-1.0c.sha256``
(``sha256sum -c`` in ``build/views``). The max and min SPEF of a level are
one file, since the kit's extraction rules hold a single model.

The hand-off views took 69 minutes, most of it in the row's Liberty, which
is written one corner at a time at 2 threads (about 15 minutes a corner). A rebuild on another machine may differ, as
the tile's layout did between runs release-1.0 and release-1.0b at the same
thread count, and the list shows which files changed.

Not run or not judged here
--------------------------

- No layout stage ran, so this run does not show that the stages repeat.
  The layouts come from run release-1.0b, and the row's last two stages there
  ran again after the two GDS fixes.
- The changed-net ECO route (``make row-eco``) was not run.
- The Murphi models (``make model``) were not run.
