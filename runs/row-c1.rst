Run row-c1: the row's clock plan
================================

The row's flow of run row-f1 through global routing, against the views of
the 93.42 um tile of run tile-f2, with a clock distribution built from the
floorplan in place of the tree builder's own tree. Detailed routing and
sign-off were not run.

Cause
-----

In run row-f1 the tree builder gave the eight tile clock pins a tree of
their own, and the row's registers a second tree that was then delayed at
its root to meet the tiles' registers at SS alone. Our clock report on that
run's tree stage (estimated parasitics, one corner a session) reads::

    Clock at SS, 8_cts.odb
    tile pins: 340.1 285.8 260.8 315.4 313.2 258.6 274.6 329.1 ps, spread 81.6 ps
    row registers: 4205, 461.9 to 597.0 ps, mean 527.5
    block skew: 135.3 ps (limit 100)
    X link worst spread: 98.0 ps at g_tile[1].u_tile/xe (limit 20)
    Clock at FF, 8_cts.odb
    tile pins: 253.8 198.1 172.7 228.5 227.9 172.1 188.5 244.2 ps, spread 81.7 ps

The row's port budgets count from its registers' mean arrival, so a tile
whose pin is late against that mean loses hold on its Y inputs, and one
whose pin is early loses setup. At FF tile 0's registers sat at least 48 ps
after the row's reference, and hold repair put delay cells on its Y inputs
(3,980 HB cells in the tree stage's database, 1,602 of them on Y inputs).
The same cells are much slower at SS, where they took the Y inputs' setup
window (-99.8 ps at sign-off). The register tree's late root also left long
leaf nets, which the dont_touch after the balance kept from repair (215 ps of
clock slew at TT).

Fix
---

The tree is now ``flow/row/clock_trunk.tcl`` and ``flow/row/clock_balance.tcl``:

- an H-tree along the south strip from ``clk`` to a tap under each tile
  clock pin: one BUFx16f at the pins' centre, a BUFx16f repeater in each
  211 um half, BUFx16f at the centre of each group of four and of each pair,
  and a BUFx12 tap. Mirror runs are equal in length (211, 105 and 53 um).
- from each tap, one branch a strip to a leaf driver at the centre of that
  pitch's registers. A branch is a chain of BUFx12, so that the row's
  registers reach the tile's own insertion delay with the cells of the
  tile's tree. North branches cross in the channel west of their tile.
- under each of the 12 leaf drivers, the tree builder's clusters
  (``clock_tree_synthesis -clk_nets``, 16 sinks, 24 um).
- the chain lengths, then the sizes of the chain buffers and leaf driver,
  are chosen so that each leaf's X link stage flops (its registers, where it
  has no stage) meet the tiles' X port registers at SS and at FF.

The tiles' X port latency is measured from the tile's clock pin on the
tile's database and parasitics, at the slew that a tap gives (212.3 ps at
SS, 132.8 ps at FF). The tile flow's own figure counts from its first
buffer behind its constraints' driving cell and differs by 3 ps.

Clock nets are routed on M5 and M6 only. With M4 to M7 open, global routing
put mirror runs of the trunk on different layers (tile pins 19 ps apart) and
took the north branches round the tiles (north leaves 20 to 40 ps late).

``scan_en`` now has its own distribution (``flow/row/scan_enable.tcl``): a
buffer at the pin, one chain of pitch drivers along each strip, and a BUFx4
for every 24 loads. Hold repair puts a delay cell in only where its path
keeps 25 ps of setup slack.

From the tree stage's log::

    balance round 1: worst leaf gap 10.4 ps, 0 branches changed
    balance: leaf north 0  driver x16f, chain x12,x12,x12, slow -4.1 ps, fast -2.6 ps
    balance: leaf south 7  driver x16f, chain x12,x12,x12,x12,x12, slow -8.2 ps, fast +0.9 ps
    [INFO RSZ-0046] Found 67 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 96 hold buffers.

Latency at the tree stage
-------------------------

.. list-table:: Clock arrival along the tree (ps, estimated parasitics)
   :header-rows: 1

   * - Point
     - SS
     - TT
     - FF
   * - first trunk buffer, input
     - 32.1
     - 23.3
     - 18.3
   * - repeater output
     - 123.3
     - 91.2
     - 73.2
   * - tile clock pin (mean of eight)
     - 272.2
     - 208.1
     - 171.7
   * - leaf driver output, north 0
     - 414.8
     - 317.9
     - 262.6
   * - row registers, mean
     - 486.2
     - 368.8
     - 302.4
   * - tiles' X port registers, mean
     - 484.5
     - 369.5
     - 304.5

Results
-------

.. list-table:: Before (row-f1) and after (row-c1)
   :header-rows: 1

   * - Figure
     - row-f1, tree stage
     - row-f1, sign-off
     - row-c1, tree stage
     - row-c1, global route
   * - tile clock pin spread, SS / FF (ps)
     - 81.6 / 81.7
     - 56
     - 3.8 / 2.5
     - 9.6 / 7.8
   * - block skew, SS / FF (ps, limit 100)
     - 135.3 / 113.7
     - 176 / 156
     - 41.0 / 29.7
     - 49.2 / 35.3
   * - X link stages against port registers, SS / TT / FF (ps, limit 20)
     - 98.0 / 80.1 / 79.3
     - 122 to 149
     - 18.3 / 14.4 / 14.7
     - 23.0 / 20.2 / 19.4
   * - worst row flop clock slew at TT (ps, limit 60)
     - 132.9
     - 215
     - 41.8
     - 59.3
   * - worst SE slew at SS (ps, limit 320)
     - 159
     - 444
     - 118.9
     - 138.3
   * - setup WNS at SS (ps)
     - -99.2
     - -99.8
     - +30.8
     - +17.8
   * - hold WNS at FF (ps)
     - -58.5
     - -24.9
     - +5.6
     - +6.1
   * - global route overflow
     -
     - 0
     -
     - 0

The tree-stage columns come from ``reports/8_cts_clock_CORNER.rpt`` (one
corner a session, estimated parasitics), the global-route column from
``reports/9_global_route_clock_CORNER.rpt`` (parasitics of the global routes)
and the sign-off column from run row-f1. The Y inputs keep 30.8 ps of setup
at SS; their worst path (``yp_out_credit[14]`` into tile 7) spends 62.8 ps
in the strip against a share of 60, 44.7 ps of it in the BUFx2 port buffer.
No delay cell stands on a Y input.

Global routing moves the balance by a few picoseconds. The tile pins come
9.6 ps apart at SS, falling from west to east, and three tile sides then
miss the 20 ps for the X link stages at SS: tile 7 east (23.0 ps, the link
round tile 7), tile 5 west (21.5 ps) and tile 6 east (20.2 ps). At TT the
worst is 20.2 ps and at FF 19.4 ps. The worst clock slew at TT, on a
cluster of station 4's counter flops, reads 59.3 ps against 41.8 at the tree
stage, so the routed tree has little margin there. From the routing stage's
log::

    Total          6735544       1689314           25.08%             0 /  0 /  0
    [INFO RSZ-0046] Found 13 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    worst slack max 17.76
    worst slack min 6.13

Not run
-------

Detailed routing, extraction, sign-off and flat timing were not run, so the
routed clock has not been judged. The tile of 94.50 um (run tile-f3) had no
final database when this run started, and the row has not been built
against it.
