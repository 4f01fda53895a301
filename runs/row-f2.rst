Run row-f2: the row on the 94.50 um tile, with its clock plan and new grid
=========================================================================

The row's flow from its views to detailed routing, with the clock
distribution of run row-c1 (leaf clusters of 12 registers in place of 16),
the power grid of run row-ir1 and the tile of run tile-f3 as routed before its
ECO (the ECO changes no pin). The floorplan follows from the tile's LEF: a
pitch of 105.984 um, channels of 11.484 um, the first tile 10.944 um from the
west edge and a die of 859.356 x 141.48 um.

Tree and global route
---------------------

Our clock report (``flow/row/clock_report.tcl``, one corner a session) gives
these figures. The tree stage uses estimated parasitics and global route its
own.

.. list-table:: Clock and timing of run row-f2 (ps)
   :header-rows: 1

   * - Figure
     - Limit
     - tree, SS / TT / FF
     - global route, SS / TT / FF
   * - tile clock pins, spread
     - 10
     - 4.1 / 3.2 / 2.7
     - 6.8 / 5.9 / 5.5
   * - block skew
     - 100
     - 26.7 / 21.3 / 19.2
     - 41.6 / 36.2 / 33.7
   * - X link stages against the tiles' port registers
     - 20
     - 19.4 / 13.4 / 12.8
     - 31.5 / 29.2 / 27.7
   * - worst row flop clock slew (TT)
     - 60
     - 46.3
     - 69.7
   * - worst scan-enable slew
     - 320
     - 119.4 / 83.4 / 65.5
     - 135.5 / 99.3 / 82.8
   * - setup WNS (SS), hold WNS (FF)
     - 0
     - +23.8, +6.1
     - +16.5, +6.0

Global routing had no overflow (M3 at 37% and M7 at 11% of their
resources). Setup and hold are met at global route, and no delay cell sits
on a Y input. Two clock figures get worse from the tree to global route:
the X link stages at tile 3's west side and tile 1's east side drift 30 ps
from the tiles' port registers, and the clock slew on one cluster of
station 3's counter flops (``flit_count[78]``) reaches 69.7 ps. In run row-c1
the same cluster read 59.3 ps with 16 registers, so the smaller clusters did
not cure it. Both leaves need their branch wires and leaf drivers looked at
on the routed layout.

Detailed routing
----------------

The router came down from 14,625 violations to 26 in five passes and then
stayed there. All 26 are on M3 in the strips, between signal wires and the
supply via stacks that run from the M2 rails to the M7 straps::

    Short | net:_08108_ net:VSS | 532.8360 22.1230 M3
    Metal Spacing | net:VSS net:scan_enable_south_5_7 | 584.9640 19.9970 M3

The grid of run row-ir1 put the strips' M7 straps every 5.76 um for each net
instead of 10.88 um, so there are about twice as many stacks, and their M3
pads now block tracks that the strip's signals need. The first attempt ran
out of memory (the kernel stopped it at 36 GB) in the search-and-repair
passes on these 26 while the tile's ECO ran beside it. A second attempt,
limited to eight passes with ``ROW_ROUTE_END_ITER``, reached the same 26
violations and was stopped at 45.7 GB in its last pass, since the machine has
47 GB. No routed database was written.

What follows: the strip straps keep the drop low (0.74% on VSS in run
row-ir1), so the fix belongs in the stacks, with M3 pads on the track grid,
fewer cuts in a stack, or a strip pitch that leaves the signal tracks free,
judged at global route with the strips' M3 use in view.

Not run: detailed routing to the end, extraction, sign-off, the own flat
timing, skew, IR and layout checks on this row.
