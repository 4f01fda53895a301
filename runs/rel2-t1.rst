Run rel2-t1: release 2.0's tile from synthesis
==============================================

Release 2.0 lays both levels out again from its RTL. This run built the tile
with ``make tile-final TILE_THREADS=8`` from an empty build folder on a new
machine, from commit 24daa42 (the mended RTL) with release 1.0's tile scripts
unchanged. Bench builds and the function checks of both levels ran
beside it, so the stage times are longer than in run release-1.0b.

.. list-table:: Stages (first pass)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - synthesis
     - 94
     -
     -
     - 26,510 cells, 3,591.5 um2
   * - global placement and scan
     - 241
     -
     -
     -
   * - repair
     - 896
     - +0.1
     - +6.1
     -
   * - clock tree and its repair
     - 1,598
     - +1.8
     - +3.3
     - 2,223 hold buffers
   * - global route and its repair
     - 1,828
     - -3.2
     - +6.0
     - no overflow, 4,643 um2 at 53%
   * - detailed route
     - 3,747
     - -46.0
     - +1.8
     - 10,179 violations after the first pass, 0 after the seventh
   * - ECO (slew and hold repair, every signal net routed again from its
       guides)
     - 3,073
     - -71.7
     - +1.6
     - 79 buffers and 92 hold buffers, 0 violations after five passes
   * - Vt stage
     - 90
     - -27.1
     - +1.6
     - 542 cells to SLVT in six rounds
   * - final
     - 96
     - -27.1
     - +1.6
     -

The setup figures after routing come from the extracted wires of each stage
(``10_route.spef``, ``11_eco.spef``), read in a session of their own for the
detailed route.

Cause
-----

At global route the worst paths were the allocator's own loop
(``alloc.x_vc_open``, the input units' ``front_route``, an output's
``vc_credit``), all within 3.2 ps. On the routed tile the worst were the
crossbar data paths of the ``xe`` output, from the select registers through
the repair's fanout trees::

    16   39.1  189.2   89.3  440.8 v fanout9600/Y (BUFx2_ASAP7_75t_L)
    24   51.9  216.9  151.0  591.8 v fanout9597/Y (BUFx2_ASAP7_75t_SL)
    24   42.1  234.7  110.6  809.1 ^ fanout8767/Y (BUFx2_ASAP7_75t_SL)
    24   33.7  224.6  117.7  926.8 ^ fanout8766/Y (BUFx2_ASAP7_75t_L)
                          -46.0   slack (VIOLATED)   out_data[54] of xe

Each BUFx2 drives 24 loads and 34 to 52 fF of routed wire, 90 to 150 ps a
stage, where the global route's estimate had them met. The ECO stage then
routed every signal net again from its guides, and the Vt stage started
from -71.7 ps. After its swaps the worst paths end at the input units'
``front_route`` registers, from the registered partner ready through the
allocator loop, with a BUFx2 fanout buffer of 24 loads taking 68 ps on the
way.

Fix
---

The ECO stage repaired slew and hold but never setup, because release 1.0's
routed tile met setup. It now runs ``repair_timing -setup`` with a 10 ps
margin on the extracted wires before the hold repair, so that the fanout
trees are sized for their routed load before the reroute (commit 652f6cf).
The second pass of the ECO stage ran from this run's routed database, with
every earlier stage's inputs unchanged, so stages 1 to 10 were not run
again.

.. list-table:: Stages (second pass)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - ECO (slew, setup and hold repair, every signal net routed again
       from its guides)
     - 4,734
     - -4.4
     - +2.5
     - 79 buffers for slew; the setup repair took the tile from -49.9 to
       +10.0 ps by the resizer's own estimate (31 cells resized, 13 up
       and 18 to SLVT, pins swapped on 13); 92 hold buffers; 10,665
       violations after the first route pass, 0 after the fifth
   * - Vt stage
     - 99
     - +0.3
     - +2.5
     - 24 cells to SLVT in one round
   * - final
     - 117
     - +0.3
     - +2.5
     - 4,661 um2 at 53%; clock latency 234.7 ps mean at SS (227.7 to
       240.7), 142.3 ps at FF, over 555 registers

The figures after the ECO stage come from its extracted wires
(``11_eco.spef``). Between the resizer's estimate and the extracted route
the tile lost 14.4 ps, against 21.8 ps in the first pass, and the Vt stage
closed the rest with 24 swaps where the first pass had needed 542.

Not run
-------

The second pass of the ECO stage ran paused for 19 minutes while a CI
trial's row function checks ran alone, which lengthens its time. The
tile's sign-off and the row's layout follow in run release-2.0
(``runs/release-2.0.rst``), which reused this build.
