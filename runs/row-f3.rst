Run row-f3: the row on the signed tile, routed clean
====================================================

The row's flow from the views of run tile-f4 to GDS, with three changes from
run row-f2: registers far from their leaf driver move to a nearer one, the
clock is balanced again on a first global route, and a route-fix stage
follows detailed routing. Floorplan, power grid (run row-ir1) and bumps are
those of row-f2, and the committed bump table equals the one rebuilt.

Clock
-----

In row-f2 one leaf net of station 4's counters also took three of station 3's
registers 67 um from its driver, and their clock slew reached 74 ps at global
route. The tree builder's clusters are meant to span 24 um, but it leaves a
few registers behind. After the tree, ``leaf_reach`` in
``flow/row/clock_branch.tcl`` moves each register that stands more than 24 um
from its driver to the nearest leaf net within reach (33 registers here).

The second change is a balance at global route. At the tree stage each leaf is
balanced with placement parasitics. The routes then made the leaves 10 to 16 ps
later than the tiles' X port registers, and more where a channel crossing
took M3. ``flow/row/clock_route_balance.tcl`` runs the same balance on a first
global route, in a session of its own because the resizer refuses to work
after clock nets have been destroyed in its session (EST-0104). The
global-route stage then routes the result afresh.

.. list-table:: Clock figures at global route, SS / TT / FF (ps, own report)
   :header-rows: 1

   * - Figure
     - Limit
     - row-f2
     - row-f3
   * - worst row flop clock slew
     - 60 at TT
     - 73.9 / 69.7 / 68.6
     - 42.4 / 33.0 / 29.8
   * - X link stages against the tiles' port registers
     - 20
     - 31.5 / 29.2 / 27.7
     - 27.4 / 24.7 / 22.7
   * - tile clock pins, spread
     - 10
     - 6.8 / 5.9 / 5.5
     - 10.4 / 9.4 / 8.5
   * - block skew
     - 100
     - 41.6 / 36.2 / 33.7
     - 53.7 / 46.1 / 42.1
   * - setup (SS), hold (FF)
     - 0
     - +16.5, +6.0
     - +26.7, +5.4

A trial of the same two changes on row-f2's placement (the tile before its
ECO) read 21.3 ps at the X links and 25.4 ps of clock slew at SS. The balance
cannot close the X links: every leaf comes late at SS and early at FF, and a
branch buffer is a step of 24 to 35 ps. That row of figures is an own check
(``skew`` in ``signoff/pending``).

Routing
-------

Detailed routing ran 46 passes in 81 minutes at 8 threads and ended clean::

    15164 3017 2653 247 50 37 37 12 11 ... 2 2 2 1 1 1 1 0
    [INFO DRT-0267] ... elapsed time = 01:18:10, memory = 37934.13 (MB), peak = 41545.85 (MB)

The route-fix stage therefore had nothing to do. It was tried on row-f2's
routed database first: rerouting the violations' nets left two of its four
violations, both at an X link stage flop whose SE pin lies half under a VSS
stack, so the stage now moves such a cell 1 um away before it routes (the move
and legalisation were run, the route after them was not). The router's memory
rose to 41.5 GB in its late passes, and a 24 GB swap file was added to the
machine for the run. It was not touched.

Sign-off's gate simulation then stopped on the netlist: each clock and
scan-enable buffer of the row is named after the net that it drives, and a
Verilog module cannot hold a cell and a wire of one name. The final stage now
renames those 250 nets (suffix ``_net``) and was run again.

Sign-off
--------

``signoff run signoff/rtr_row.toml -D row=build/rtr_row -D tile=build/rtr_tile_f5
-D views=build/rtr_row/views -j 10 --record`` ended OPEN::

    SIGNOFF OPEN rtr_row (not signed off): 27 passed; open: slack, electrical, levels

A first run of the same layout was stopped after its timing, IR and clock
checks. Seven rows of the pending list named misses of row-f1 that no longer
failed (setup at SS, hold at TT and SS in both modes, IR and the clock
checks), and sign-off fails a row with nothing under it. Those rows were
taken out and the run was started again. The slack and slew figures of the
two runs are the same.

.. list-table:: Row figures, sign-off
   :header-rows: 1

   * - Figure
     - Limit
     - row-f1
     - row-f3
   * - setup at SS
     - >= 0
     - -99.8 ps, 446 endpoints
     - +17.1 ps
   * - hold at FF
     - >= 0
     - -24.9 ps, 105 endpoints
     - -10.4 ps, 12 endpoints
   * - slew at SS
     - 320 ps
     - 93 pins, 444 ps worst
     - 114 pins, 441 ps worst
   * - flop clock slew at TT
     - 60 ps
     - 215 ps
     - 28.9 ps
   * - port skew (row registers)
     - 44.4 ps
     -
     - 20.7 ps at SS
   * - IR drop at virus power, VDD / VSS
     - 1.6%
     - 1.94% / 1.75%
     - 0.65% / 0.68%
   * - power at virus load, TT
     -
     - 203.0 mW
     - 207.0 mW (189.4 mW in the tiles)
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - mutants caught
     - 85% and 70%
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

What is open:

* Hold at FF misses by 10.4 ps on 12 endpoints, the configuration write-data
  registers that pass ``cfg_wdata`` from one station to the next (worst
  ``g_station[4]`` to ``g_station[5]``, bit 21). Global route read +6.0 ps,
  and the extracted wires are about 16 ps worse.
* 114 pins exceed the 320 ps slew limit at SS, 7 at TT and 2 at FF, on data
  nets of the X links and of the row logic (worst the D pin of an X link stage
  flop of link 7, 441 ps). Repair before routing judges slew without the 5%
  derate and on estimated wires.
* Levels: the tile's run (tile-f4) ends OPEN on its locked goal, so the row's
  levels check cannot pass.

The first two are what the tile's ECO mends on its own routed database
(repair with the extracted parasitics, legalisation of the new cells, and a
detailed route from the guides). The row has no such stage yet. One attempt
was run outside the flow on the routed row, routing only the changed nets:
with the extracted wires the resizer found 613 slew violations (at its 20%
margin) and 78 hold endpoints, and added 357 cells. The router then stopped,
as the tile's ECO had in run tile-f3::

    [ERROR DRT-1231] Pin g_link\[7\].u_stage_plus.out_data\[96\]$_DFF_P_/SE does not have access point

The tile's remedy, a detailed route of every net from the guides, takes
about 80 minutes on the row and was not run. Note also that OpenROAD's timing
of the same database and parasitics read +0.7 ps of hold at FF, where
sign-off reads -10.4 ps, so the ECO's hold margin must cover that difference.

The drop's worst points are clock buffers of the north strip's leaves:
``clkbuf_1_1__f_clock_north_4`` at (487.0, 126.1) on VDD, 4.57 mV, and
``clkbuf_1_0__f_clock_north_2`` at (265.0, 125.8) on VSS, 4.73 mV.


Own checks
----------

The project's own checks ran on the final databases of tile-f4 and row-f3
(the targets of ``scripts/signoff.sh`` one by one, with the build folders
given on make's command line, not ``make signoff`` from a clean checkout).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - layout checks of both levels, with the SLVT, layer, keep-out and floorplan cases
     - pass; tile SLVT share 3.0% (920 of 30,555)
   * - scan shift of every chain
     - pass; tile 16 of 16, row 32 of 32 chains of 1,447 to 1,452 flops
   * - four-state reset
     - pass; tile 30 of 30, row 18 of 18 control outputs known from cycle 15
   * - scan inputs reach only scan-data pins, with its case
     - pass
   * - flat timing of both levels, SS and FF, both modes
     - fail, see below
   * - the flat timing's failing cases (period, load, annotation, skew, clock gate views, shift period)
     - pass, after one correction (below)
   * - strap assertions, known misses D1 and D2, power-virus definition with its cases
     - pass
   * - hand-off views with the LEF case
     - pass
   * - flat IR over both grids
     - pass; 1.19% VDD and 1.05% VSS over both grids at 1.25 times virus
       power against 3%, each level alone within 5% of sign-off (maps in
       ``pictures/ir-row-f3-flat-*.png``)

The flat timing reads both netlists and both SPEF files, so it sees paths
through the tiles that the views hide::

    == row func SS
    FAIL constrained: 32 unconstrained endpoints or unclocked registers {g_tile[0].u_tile/input_port[2].unit.buffer[0].entry[1].value[122]$_DFFE_PP_/SI ...
    FAIL setup: worst -18.3 ps, TNS -91.5 ps, 12 violating endpoints
    PASS skew block: 78.8 ps over 46389 registers, limit 100.0 ps
    FAIL skew X link: 54.9 ps over 548 registers of the stages and port registers at g_tile[3].u_tile/xe, the worst side, limit 20.0 ps
    == row func FF
    FAIL hold: worst -10.9 ps, TNS -159.6 ps, 42 violating endpoints

The setup misses start at ``row_id`` and at the Y credit inputs and end in
tile 7's input unit. The X link figure is three times what global route read
(27.4 ps at SS). The 32 unconstrained scan-data pins are all in tile 0 and
were 0 in run row-f1; their cause was not traced. All of these are in
``signoff/pending``.

The heavy-net case of the flat timing first failed its own path test: the
kit's SPEF is in pF, and the case script added its 20,000 fF as 20,000 pF.
``tests/cases/spef_heavy_net.tcl`` now reads the SPEF's unit, and the case
passes.


.. image:: pictures/row-f3.png
