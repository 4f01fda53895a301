Run tile-f4: the tile's ECO on its fixed die, and its sign-off
==============================================================

Run tile-f3 routed the tile clean on its 94.50 um die, but its ECO stopped in
the router on a scan pin without an access point (DRT-1231). This run starts
from tile-f3's routed database and changes only the stages after it.

ECO
---

The edits are the same as before: 68 slews over the derated limit and 150
hold endpoints, mended with 119 buffers and 148 hold cells, and only new and
resized cells move in legalisation. What changed is the routing. Routing only
the changed nets lets the router rip up nets that the ECO did not touch, and
one of those met a pin with no access point. Now every signal net loses its
wires after the edits and the router starts over from the guides, which is
the route stage's own job on an almost unchanged placement::

    eco: 494 nets changed
    eco: wires of 30252 nets taken off, guides kept
    [INFO DRT-0199]   Number of violations = 9616.     (pass 0)
    [INFO DRT-0199]   Number of violations = 0.        (pass 6)

The stage took 40 minutes, 35 of them in the router at 8 threads, and it now
stops with an error if any violation remains.

Setup by threshold voltage
--------------------------

The routed tile missed setup at SS by 6.7 ps on one endpoint, the same in our
own timing and in sign-off::

    fail setup/func/SS: -0.006742 ns (at least 0), alloc.select[0]$_SDFF_PN0_/QN to eject.next_addr[14]$_SDFFE_PN0P_/D

An LVT cell and its SLVT twin have the same footprint and pins, so a swap
changes no placement and no wire. The new stage ``tile-vt``
(``flow/tile/vt_swap.tcl``) swaps the cells of every path under 5 ps of slack
to SLVT, a round at a time, and takes a round back if it costs hold::

    vt swap: setup -6.7 ps, hold 4.3 ps before
    vt swap: round 0, 1 paths, 12 cells to SLVT, setup 5.3 ps, hold 4.3 ps

Sign-off
--------

``signoff run signoff/rtr_tile.toml -D tile=build/rtr_tile_f5 -j 4 --record``
ended OPEN. Every check passed except one goal, which the command could not
evaluate::

    ERROR goals        4 of 5 items passed
            error outline_aspect: this run measured no figure width_um; it has ... die_height_um, die_width_um ...
    SIGNOFF OPEN rtr_tile (not signed off): 26 passed; open: goals

The locked goal divides ``width_um`` by ``height_um``, and the command names
the outline figures ``die_width_um`` and ``die_height_um``. Both are 94.5 um,
so the ratio is 1.000 against the required 0.999 to 1.001, but the goal as
written cannot pass. It is listed in ``signoff/pending``. The first run of
the same layout ended FAIL on it before the row was added to the list.

.. list-table:: Tile figures, run tile-f4 sign-off
   :header-rows: 1

   * - Figure
     - Limit
     - tile-f2 (93.42 um die)
     - tile-f4 (94.50 um die)
   * - setup at SS
     - >= 0
     - +1.1 ps
     - +5.3 ps
   * - hold at FF
     - >= 0
     - +2.8 ps
     - +4.3 ps
   * - IR drop at virus power, VDD / VSS
     - 0.8%
     - 0.52% / 0.56%
     - 0.60% / 0.57%
   * - clock skew
     - 80 ps
     - 29.6 ps
     - 23.4 ps
   * - die area
     - 8,840 to 8,935 um2
     - 8,727 um2
     - 8,930 um2
   * - cell area as sign-off counts it, utilisation
     -
     - 4,491.7 um2
     - 4,520.9 um2, 52.2%
   * - power at virus load, TT
     -
     - 23.6 mW
     - 23.7 mW
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - mutants caught
     - 85% and 70%
     - OPEN
     - 27 of 30, 17 of 20

The drop's worst points are clock buffers of the input buffers' slot clocks:
``clkbuf_0_input_port[1].unit.buffer[0].entry[1].slot_clk`` at (67.8, 34.3)
on VDD, 4.19 mV, and ``clkbuf_0_input_port[2].unit.buffer[0].entry[0].slot_clk``
at (13.9, 31.9) on VSS, 4.0 mV.

Not run on this tile: the own flat IR, flat timing and layout checks, which
need the row built on it (run row-f3).

.. image:: pictures/tile-f4.png
