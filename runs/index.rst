Runs
====

Every run that decided something, newest last. Timing is at SS for setup and
FF for hold, with ideal clocks until a clock tree exists. Overflow and DRC
stay empty until a run reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Decided
   * - tile-t1
     - tile, depth 3
     - detailed placement
     - -115.2
     - -61,979
     - +4.9
     - 
     - 
     - about 5,100
     - restructure the allocator loop
   * - tile-t2
     - tile, depth 3
     - detailed placement
     - -5.3
     - -55.9
     - +4.9
     - 
     - 
     - 4,862.1
     - trial timing target met
   * - tile-d
     - tile, depths 2 to 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,484.5 / 4,295.9 / 5,120.8
     - ``VC_DEPTH`` = 2
   * - row-r1
     - row, depth-3 tile
     - detailed placement
     - +10.6
     - 0
     - +6.4
     - 
     - 
     - 
     - floorplan and strips hold
   * - tile-t3
     - tile, depth 2
     - detailed placement
     - -3.1
     - -23.8
     - +5.1
     - 
     - 
     - 3,997.4
     - trial netlist of the tile
   * - row-r2
     - row, depth-2 tile
     - detailed placement
     - +20.6
     - 0
     - +6.4
     - 
     - 
     - 
     - trial netlist of the row
   * - tile-f1
     - tile, 89.1 um
     - global route
     - -0.7
     - -0.9
     - +7.5
     - 0
     - 
     - 4,659
     - delay cells for hold, 16% growth in the outline
   * - tile-f2
     - tile, 93.42 um
     - GDS and sign-off
     - +1.3
     - 0
     - -2.4
     - 0
     - 0
     - 4,499.0
     - ECO for slew and the last hold miss
   * - row-f1
     - row, 93.42 um tile
     - GDS and sign-off
     - -99.8
     - 
     - -24.9
     - 0
     - 0
     - 
     - Y input budgets, X link balance and IR share open
   * - row-ir1
     - row grid on row-f1's routed database
     - sign-off drop check only
     - 
     - 
     - 
     - 
     - 
     - 
     - M7 grid over each tile, M7 every 5.76 um in the strips, M8 and M9 at 5.2 um: 0.66% VDD, 0.74% VSS
   * - row-c1
     - row, 93.42 um tile
     - global route
     - +17.8
     - 
     - +6.1
     - 0
     - 
     - 
     - clock distribution from the floorplan, scan_en along the strips, hold repair with setup margin
   * - tile-f3
     - tile, 94.50 um die
     - detailed route; ECO stopped (DRT-1231)
     - -0.93 (global route)
     - 
     - +4.21 (global route)
     - 0
     - 0 before the ECO
     - 4,529 at global route
     - fixed die routes clean; the ECO's router stops on an SI pin without access point
   * - row-f2
     - row, 94.50 um tile
     - global route; detailed route stopped at 26 violations
     - +16.5 (global route)
     - 0
     - +6.0 (global route)
     - 0
     - 26 (M3, strip via stacks)
     - 
     - the strips' denser supply stacks block M3; X link balance and one leaf's slew drift at global route
   * - tile-f4
     - tile, 94.50 um die
     - sign-off (OPEN on one locked goal that names no measured figure)
     - +5.3
     - 0
     - +4.3
     - 0
     - 0
     - 4,520.9
     - the ECO routes every net again from the guides; setup mended by SLVT swaps on the routed database
   * - row-f3
     - row, 94.50 um tile of tile-f4
     - sign-off (OPEN: hold at FF, slew, levels)
     - +17.1
     - 0
     - -10.4
     - 0
     - 0
     - 3,862.4 (row's own cells)
     - far leaf sinks move and the clock is balanced again at global route; the row routes clean; hold and slew need an ECO on the routed row
   * - row-t13-timing
     - row, 94.50 um tile of tile-f4
     - global route and extraction of row-f3's layout (comparison)
     - 
     - 
     - 
     - 
     - 
     - 
     - the flow's session agrees with sign-off within 0.75 ps on renamed nets; long nets buffered every 150 um, slews repaired 30% low, hold margin 12 ps
   * - row-t13-clock
     - row, 94.50 um tile of tile-f4
     - clock tree and a first global route (trial)
     - 
     - 
     - 
     - 
     - 
     - 
     - extraction doubles the X link skew through trunk and branch wire resistance and coupling; clock nets above the leaves on double spacing
   * - row-t13-flat
     - tile views and flat timing on row-f3
     - timing views (comparison)
     - 
     - 
     - 
     - 
     - 
     - 
     - tile views with derated check arcs and the earliest clock-to-output at FF agree with flat timing within 5.2 ps
   * - row-f4
     - row, 94.50 um tile of tile-f4
     - detailed route and Vt stage; ECO route stopped; sign-off lost with the machine
     - +2.1 (Vt stage)
     - 
     - +1.6 (Vt stage)
     - 0
     - 0
     - 
     - stack keep-out and new views route clean at 20.4 GB; the changed-net ECO route fails, a Vt stage takes its place
   * - release-1.0
     - both levels, make signoff from a clean checkout
     - tile sign-off PASS; row sign-off on the GDS merged again not ended
     - +6.1 (row, sign-off)
     - 0
     - +6.7 (row, sign-off)
     - 0
     - 0 (route); LVS clean, DRC not ended
     - 4,520.9 (tile)
     - Vt stage balances the clock by buffer flavour (X link 25.9 ps flat); the final stage's GDS merge needs the SLVT and RVT LEFs (make row-gds)
   * - release-1.0b
     - both levels, make signoff on a new machine, row sign-off again by hand
     - tile and row sign-off PASS
     - +10.8 (row, sign-off)
     - 0
     - +7.1 (row, sign-off)
     - 0
     - 0
     - 4,519.3 (tile)
     - the Vt stage's extraction dropped the router's patches (DRC) and the GDS merge cut short wire ends (LVS); both fixed; X link 20.9 ps flat
   * - release-1.0c
     - both levels, the closing make signoff, every layout stage reused
     - tile and row sign-off PASS; every own check ends
     - +10.8 (row, sign-off)
     - 0
     - +7.1 (row, sign-off)
     - 0
     - 0
     - 4,519.3 (tile)
     - release 1.0; a Vt balance judged as the flat timing judges reads 20.8 ps and is not kept (X link 20.9 ps flat)
   * - release-1.1
     - both levels, release 1.1's make signoff at 2019f62 from an empty build folder
     - tile SIGNOFF PASS; row stopped on [frozen] of an unchanged database; stopped before the views
     - +8.4 (tile, sign-off)
     - 0
     - +3.6 (tile, sign-off)
     - 0
     - 0
     - 4,523.2 (tile)
     - the row's [frozen] table goes, and make eco-row-compare holds the row's database instead (record in release-1.1b)
   * - release-1.1b
     - both levels, the closing make signoff of release 1.1 at 551ef36 from an empty build folder
     - tile and row sign-off PASS; every own check ends
     - +12.6 (row, sign-off)
     - 0
     - +7.3 (row, sign-off)
     - 0
     - 0
     - 4,523.2 (tile)
     - release 1.1; the ECO starts from the released tile; the tree stage's mirroring does not repeat between sessions (X link 20.8 ps flat at FF)
   * - eco2-t1
     - tile and row, the release 1.2 ECO step by step at 8828e60 on run release-1.1b's layouts
     - tile sign-off FAIL on routing and DRC alone; row compare PASS
     - +4.3 (tile, sign-off)
     - 0
     - +3.7 (tile, sign-off)
     - 
     - 362 (router rules), 152 (deck)
     - 4,636.4 (tile)
     - cones spread by the global placer; new registers only on ungated clock leaves; held-net route and Vt stage of its own; the held-net route leaves spacing violations
   * - eco2-t2
     - tile, the release 1.2 rebuild from an empty build folder at cb15ca9 to the repair pass
     - held-net route with X port paths and clock nets kept (0 router violations); repair stopped in its first round
     - 
     - 
     - 
     - 
     - 817 markers before the repair (506 between two nets), 4,533 after its first iteration
     - 
     - the checker runs in nine boxes to fit in memory beside the row's route
   * - eco2-t3
     - tile, the release 1.2 repair pass on run eco2-t2's build, at fa12c5d, 2049f6e and bd10dbd
     - the router's count stalls on clock spacing; judged by the checker, round 1 leaves 61 markers on laid nets; stopped in round 2
     - 
     - 
     - 
     - 
     - checker 817 before, 293 after round 1 (61 on laid nets); router 257 to 267
     - 
     - the repair is judged by the checker, as the sign-off's routing check, and routes no kept net
   * - rel2-t1
     - tile, release 2.0 from synthesis at 24daa42 with release 1.0's scripts; the ECO stage again at 652f6cf
     - final, second pass
     - +0.3
     - 0
     - +2.5
     - 0
     - 0
     - 4,626.0
     - on the routed tile the crossbar selects' fanout trees miss by 46 ps and the first pass's full reroute by 72; the ECO stage repairs setup on the extracted wires, and the second pass closes at +0.3 ps with 24 SLVT swaps
   * - release-2.0
     - both, make signoff at 31fd111 in run rel2-t1's build
     - sign-off of both levels and every own check
     - +0.5 (row), +0.3 (flat)
     - 0
     - +5.5 (row), +3.3 (flat)
     - 0
     - 0
     - 4,124.8 (row)
     - tile SIGNOFF PASS; row SIGNOFF OPEN on its mutant draw (25 of 30 against 26) only; flat timing fails only on the X link skew at FF (22.6 ps against 20)

Each run's record is the file of its name. The pictures are in ``pictures/``.
