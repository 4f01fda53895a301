Run row-ir1: the row's power grid at virus power
================================================

The row's power grid was redesigned and judged by the sign-off drop check
alone, on the routed database of run row-f1. In row-f1 the check read 1.94% on
VDD and 1.75% on VSS at virus power, over the row's share of 1.6% from the
specification (section Power, IR drop)::

    FAIL  ir           drop/VDD: 1.9373 % (at most 1.4), 13.6 mV at g_tile[6].u_tile (691.272, 70.557)

The bar then stood at the first split of 1.4%. VSS had its worst point at
the clock buffer ``clkbuf_3_4_0_clk_regs`` (586.4, 21.6), 1.75%.

Cause
-----

The analysis joins all M6 supply pins of a tile in one node, so a tile's
23.4 mW leaves it wherever the row's grid offers the shortest way to a bump.
That way was thin. The M8 and M9 straps were 1.6 um wide every 10.8 and 10 um
for each net, 30% of each layer, so a 20 um bump pad covered two M9 straps of
its net. The M7 straps were 0.544 um every 10.88 um, with one V6 array on each
M6 pin and one V7 array under each M8 strap that they crossed. Every tile read
between 1.17% and 1.94% on VDD and between 1.38% and 1.73% on VSS.

In the strips the rails are 18 nm wide. A cell's current runs along them to
the nearest M7 strap of its net, up to 5.4 um away, and up a stack whose V5 has
a single cut. The worst such points are clock buffer clusters. Under tile 5,
``clkbuf_3_4_0_clk_regs`` and ``clkbuf_leaf_74_clk_regs`` stand 1.5 um apart
at y = 21.6 um. Under tile 7, ``clkbuf_leaf_50_clk_regs`` and
``clkbuf_leaf_53_clk_regs`` stand on the same spot (795.5, 21.3). These
clusters are left to the clock tree's redesign and are listed below with the
drop that they still see.

Fix
---

``flow/row/pdn.tcl`` changes three things and keeps the via rules (V6 cut pitch
0.078 um, V8 0.114 um).

* Over each tile, a macro grid of M7 straps at 2.176 um for each net takes
  half the layer, where the tiles route nothing, and replaces the core grid's
  M7 there. On VDD the full V6 arrays on the tiles' pins went from 1,108 to
  5,632 and the V7 arrays under M8 from 1,014 to 7,682.
* M8 and M9 straps stay 1.6 um wide but come every 5.2 um for each net, 1.04 um
  apart. Each bump pad now covers three or four M9 straps of its net, and the
  feed points went from 192 to 363 on VDD and from 186 to 357 on VSS.
  ``signoff/rtr_row.bumps.toml`` was regenerated with ``make row-bumps``.
* In the strips and channels, M7 straps come every 5.76 um for each net
  instead of 10.88 um, so no strip cell is more than 2.9 um of rail away from a
  strap of its net.

The strip pitch also settles a trap that the first trial showed. Beside each
tile corner the floorplan leaves two rows of about 8 um in the channel. Where
no M7 strap of a net crosses them, pdngen adds a short repair strap, which in
row-f1 happened to meet an M8 strap. With M8 moved, one such row in the channel
between tiles 1 and 2 (``max_length11856``, 213.8, 24.8) read 2.11% on VSS. At
5.76 um every one of these rows has a full strap of each net, and no repair
strap is left.

Trials
------

The trials were screened by our own static analysis of the same database, with
the instance power of row-f1's sign-off run, its feed points and the kit's
resistances in OpenROAD's ``analyze_power_grid``. On the old grid it gave
row-f1's 1.94% and 1.75%. Only the last line is a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Trial
     - M7 strips (um)
     - M7 tiles (um)
     - M8, M9 (um)
     - VDD (%)
     - VSS (%)
   * - row-f1 grid
     - 10.88
     - 10.88
     - 1.6 every 10.8, 10
     - 1.94
     - 1.75
   * - a
     - 10.88
     - 10.88
     - 2.0 every 6.0
     - 1.33
     - 2.11 (corner row)
   * - b
     - 11.71
     - 2.176
     - 2.0 every 6.0
     - 1.45 (corner row)
     - 1.29
   * - c3
     - 11.71, a pair in each channel
     - 2.176
     - 1.6 every 5.2
     - 1.40
     - 1.25
   * - row-ir1
     - 5.76
     - 2.176
     - 1.6 every 5.2
     - 0.66
     - 0.74

Trial c3 shows that the strips decide once the tiles are fed well: at 11.7 um
their clock clusters read 1.40% and 1.25%.

Results
-------

The grid was rebuilt on a copy of row-f1's final database, with the supply
nets' special wiring removed and the script sourced again. At the floorplan
(``make row-floorplan`` in a scratch build) the same script gives exactly the
same VDD and VSS shapes. The run was ``signoff run --only ir``, which also
repeated the activity, parasitics and power of row-f1 (203.0 mW)::

    PASS  ir           2 of 2 items passed, 961 s
            note: static, with ideal supplies: VDD at the 363 points of power.sources; VSS at the 357 points of power.sources
    drop/VDD: 0.65771 % (at most 1.6), 4.6 mV at g_tile[6].u_tile (691.272, 70.557)
    drop/VSS: 0.74 % (at most 1.6), 5.18 mV at clkbuf_leaf_74_clk_regs (587.898, 21.6)

.. list-table:: Hot spots at virus power
   :header-rows: 1

   * - Level
     - Rail
     - Place
     - row-f1 (%)
     - Fix
     - row-ir1 (%)
   * - tile
     - VDD
     - tile 6, ``g_tile[6].u_tile`` (691.3, 70.6)
     - 1.94
     - M7 over the tile, M8 and M9
     - 0.66
   * - tile
     - VSS
     - tile 2, ``g_tile[2].u_tile`` (269.6, 72.9)
     - 1.73
     - M7 over the tile, M8 and M9
     - 0.48
   * - south strip
     - VSS
     - clock cluster under tile 5, ``clkbuf_3_4_0_clk_regs`` (586.4, 21.6)
     - 1.75
     - M7 in the strip
     - 0.66
   * - south strip
     - VSS
     - same cluster, ``clkbuf_leaf_74_clk_regs`` (587.9, 21.6)
     - 1.73
     - M7 in the strip
     - 0.74
   * - south strip
     - VDD
     - clock cluster under tile 7, ``clkbuf_leaf_53_clk_regs`` (795.5, 21.3)
     - 1.71
     - M7 in the strip
     - 0.64
   * - north strip
     - VSS
     - channel between tiles 2 and 3, ``wire11862`` (324.8, 120.4)
     - 1.45
     - M7 in the channel
     - 0.28
   * - north strip
     - VDD
     - clock buffer over tile 6, ``clkbuf_4_14__f_clk_regs`` (644.3, 121.8)
     - 1.31
     - M7 in the strip
     - 0.45

.. list-table:: Share of each layer taken by the grid
   :header-rows: 1

   * - Layer
     - row-f1
     - row-ir1
   * - M7 in the strips and channels
     - 10%
     - 19%
   * - M7 over the tiles
     - 10%
     - 50%
   * - M8
     - 30%
     - 62%
   * - M9
     - 32%
     - 62%

In row-f1 the row's signals had 53,000 um of M7 wire, none of it over the tiles,
which is about 7% of the M7 tracks in the strips and channels.

The sign-off grid check also passes on the test database (7 of 7 items). With
the 94.50 um tile (views written from its globally routed database) the row's
floorplan at a 105.98 um tile pitch gets this grid without any repair
strap, and with the same spacings between nets.

Not checked
-----------

The test database keeps row-f1's signal wires, which now cross the new straps,
so routing and DRC were not judged on it, and the row was not routed again. The
router's own checker does not judge spacing between supply wires (a trial grid
with M9 straps 0.5 um apart passed it), so only the deck can. Our own check of
the new shapes found the deck's widths and spacings kept (M7 0.544 um wide and
at least 0.35 um from the other net; M8 and M9 1.6 um wide and 1.04 um apart),
with the V6 and V8 cut pitches above. The partial V7 arrays where a tile's M7
strap ends under an M8 strap are new. The flat IR over both grids was not run.
The row will be floorplanned again for the 94.50 um tile, and the bump feed
points must then be regenerated.
