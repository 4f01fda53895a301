Run release-1.1b: the closing make signoff of release 1.1
========================================================

Release 1.1 fixes review findings D1 and D2 by a functional ECO on the
released tile, and rests on this run. ``make signoff ECO_START=rebuild`` ran
once, without a break and without any step by hand, in a clean clone of
commit 551ef36 with an empty build folder under ``/var/cache``. The machine
is an AMD EPYC family 25 model 1 host with AVX2, 15 cores and 48 GB. The
tile's stages are pinned at 8 threads and the row's at 12. The run started
at 16:13 and ended at 20:02, after 3 hours 49 minutes.

An earlier run, release-1.1, ran the same flow at commit 2019f62 from an
empty build folder on a host of the same class. Its layouts and sign-off
figures equal this run's, and it was stopped before its views, sums, virus
check and known misses had ended.

Steps
-----

.. list-table:: Steps (wall time from ``build/signoff/logs``)
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - release 1.0's tile layout, 13 stages
     - 5,123 s
     - PASS
   * - release 1.0's row layout, 14 stages and the bump file, beside the
       next four steps
     - 5,008 s
     - PASS
   * - tile ECO: start check, patch, route, Vt stage, final stage and GDS
     - 2,276 s
     - PASS
   * - tile sign-off (3 threads)
     - 1,433 s
     - SIGNOFF PASS
   * - tile own checks (scan shift, four-state, layout, ``eco-start-fails``)
     - 90 s
     - PASS
   * - tile hand-off views
     - 540 s
     - PASS
   * - row ECO: the patched tile's views, the row's GDS and
       ``eco-row-compare``
     - 392 s
     - PASS
   * - row sign-off (12 threads)
     - 1,904 s
     - SIGNOFF PASS
   * - timing lane (flat timing and its failing cases, ``skew-fails``,
       ``clock-gate-case``)
     - 30 min
     - flat timing FAIL on the X link skew at FF, the rest PASS
   * - power lane (flat IR and its failing cases, the hot-spot case, the
       virus check and its failing cases, ``strap-fails``,
       ``known-misses``)
     - 22 min, after the row sign-off
     - PASS
   * - layout lane (scan shift and four-state of the row with their failing
       cases, the layout checks and their failing cases, ``scan-in-fanout``,
       ``eco-row-compare-fails``)
     - 29 min
     - PASS
   * - views lane (the row's views, ``views-lef-fails``, ``views-sums``,
       ``views-sums-fails``)
     - 23 min, of which ``views`` 1,380 s
     - PASS

The tile's layout took 85 minutes against 71 in run release-1.1, since CI
and the tree-stage probe below ran beside it. The row reads setup +12.6 ps
at SS, hold +7.3 ps at FF, cell area 4,067.2 um2 and 207.3 mW at virus load.

Start
-----

``make eco-start`` holds the tile that this build made from release 1.0's
scripts to release 1.0's date-free sums (``runs/release-1.0c.content.sha256``)::

    30c802640d6221a1f87e5459b1efbf4c149127817cdb55c1647752e772eb7d23  build/rtr_tile/final.gds  equals release tile/rtr_tile.gds
    f867d5d1dc9a07532b7aaf85e15ad7c74af283c132242199b431e6726e9bec65  build/rtr_tile/final.v  equals release tile/rtr_tile.v
    start: the released layout

So the ECO started from the released tile, and ``ECO_START=rebuild`` was not
needed. ``make eco-row-compare`` found the row equal to release 1.0's in the
same way (``rtr_row.gds`` ead7a4f9…, ``rtr_row.v`` cc896e4d…), and the ECO's
row database equal to it, 2,190,072 DEF lines written from each.

Patch, route and Vt stage
-------------------------

``eco/tile/patch.tcl`` finds the gates where the mask and the head rule
enter and adds the new logic there::

    eco: vc_free target 0, 8 request terms masked        (and targets 1 to 3)
    eco: link_head, 6 pins take head_in
    eco: cut_event[0] enters OA21x2_ASAP7_75t_L at _39785_/A2
    eco: cut_event[1] enters AOI21x1_ASAP7_75t_L at _43641_/A1
    eco: 27 cells added, 20 changed, 110 nets to route

The route takes the wires off every signal net and routes them from their
guides, because a route of the changed nets alone stops on DRT-1231 (pending
row ``eco_route``)::

    eco: wires of 29810 signal nets taken off, 839 clock nets keep theirs
    eco: detailed route 2016 s
    routing violations: 0

The Vt stage then moved 170 cells to SLVT in two rounds (setup -14.5 ps to
+8.4 ps at SS in the stage's own measure, hold +3.6 ps at FF).

The sign-off command's [frozen] check holds the patched tile to the released
one. Ports, pins, pin order, outline, placement and clock tree show no change
beyond the ECO's listed cells.

.. list-table:: [frozen] figures of the tile sign-off
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - cells added
     - 27
     - at most 30
   * - cells removed
     - 0
     - 0
   * - cells resized (the Vt stage's swaps included)
     - 187
     - at most 200
   * - cells moved (all of them also resized)
     - 13
     - listed under ``except``
   * - nets routed again
     - 20,528
     - no bound

.. image:: pictures/tile-eco-release-1.1.png

The picture (``scripts/eco_picture.py``, ``build/eco/rtr_tile/final.def``
against ``build/rtr_tile/final.def``) marks the 27 added cells, the 20 cells
that the patch resized and the 167 that only changed threshold voltage. The
13 moved cells are among the resized ones. The patch lies between the
allocator and the local input unit, and the swaps follow the paths through
it.

Timing before and after
-----------------------

``eco/tile/paths.tcl`` reads each tile's database and SPEF with the flow's
constraints and reports the worst path of each group at SS (setup) and FF
(hold). The sign-off command reads +6.6 ps and +4.6 ps on the released tile
(run release-1.0c) and +8.4 ps and +3.6 ps on the patched one (this run).
The script's whole-tile setup on the released tile is a port path
(``ym_out_credit[1]`` to a ``vc_free`` register), which the sign-off
command's port budgets time differently.

.. list-table:: Worst slack by group, ps (released tile, patched tile)
   :header-rows: 1

   * - Group
     - Setup, released
     - Setup, patched
     - Hold, released
     - Hold, patched
   * - whole tile
     - 4.7
     - 8.4
     - 4.6
     - 3.6
   * - allocator loop, from ``eject.write_idle``
     - 9.0
     - 14.0
     - 12.7
     - 13.3
   * - head requests, from the X outputs' ``vc_free``
     - 8.6
     - 16.0
     - 11.8
     - 11.4
   * - from the reservation registers
     - 9.3
     - 8.4
     - 13.5
     - 10.1
   * - into the reservation registers
     - 12.4
     - 42.5
     - 53.7
     - 51.7
   * - local input, from ``link_head``
     - 255.3
     - 221.4
     - 30.6
     - 28.7
   * - into ``cut_event``
     - 34.5
     - 30.4
     - 53.6
     - 54.7
   * - from the mask registers ``alloc.x_vc_open``
     - 
     - 10.1
     - 
     - 22.2
   * - into the mask registers
     - 
     - 22.7
     - 
     - 56.1

The patched tile's worst setup path runs from a reservation register through
the new mask gates to an input unit's count register
(``alloc.reserved_target[0]`` to ``input_port[4].unit.count[0]``). The
allocator loop from ``write_idle`` gained 5 ps from the Vt stage's swaps.
The worst hold path is a scan path between two input units (3.6 ps).

Verdicts
--------

Tile (``runs/signoff/rtr_tile_eco.txt``)::

    PASS  frozen       7 of 7 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 1311 s
    SIGNOFF PASS rtr_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Row (``runs/signoff/rtr_row_eco.txt``)::

    PASS  mutants      2 of 2 items passed, 640 s
    PASS  drc          3 of 3 items passed, 1765 s
    PASS  routing      6 of 6 items passed, 1896 s
    SIGNOFF PASS rtr_row_eco: 30 passed; not applicable: frozen, antenna, faults, record

The lock check passed at both levels. The tile reads setup +8.4 ps at SS,
hold +3.6 ps at FF, cell area 4,523.2 um2 and 23.7 mW at virus load. The
row's configuration has no [frozen] table, since the row's database is the
released one (``make eco-row-compare``), and the command reports the check
as not applicable.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result in this run
   * - ``eco-start``, ``eco-start-fails``
     - PASS: the start is the released tile, and the patched netlist is
       refused as a start
   * - ``eco-row-compare``
     - PASS: abstract equal, the row's database equal to the released row's
       (2,190,072 DEF lines), the released row equal to release 1.0's sums.
       X port latency moved by 1.0 ps at most (mean 215.4 to 214.7 ps at SS),
       and X port arcs by up to 6.93 ps at SS and 3.73 ps at FF
       (``xe_out_data[30]``), so the row is judged on the new views
   * - ``eco-row-compare-fails``
     - PASS: the abstract with one pin moved and the row's DEF with one component moved (line 443) each fail the comparison, and an X port arc 2 ps late is reported
   * - ``flat-timing``
     - FAIL on the X link skew at FF only: 19.4 ps at SS (pass) and 20.8 ps
       at FF against 20 ps, on tile 6's xe side. Setup +6.3 ps at SS and
       hold +4.5 ps at FF in the functional mode (+3.8 and +4.4 ps in run
       release-1.0c), no unconstrained endpoint, block skew 50.1 ps at SS
       and 35.8 ps at FF, 28.2 to 28.6 ps within each tile at SS
   * - its failing cases and ``skew-fails``
     - PASS (period, load, annotation, shift gate and shift period cases, and a delayed clock buffer for the skew)
   * - ``clock-gate-case``
     - PASS: with SE at 1 the kit's view still gives no rising edge at the register, and the run-time copy gives 15.35 ps at SS and 7.84 ps at FF, as in run release-1.0c (the ``flat_timing_clock_gates`` row stays)
   * - ``ir-flat``
     - PASS: 1.188% on VDD and 1.045% on VSS at 1.25 times virus power against 3% (maps ``pictures/ir-release-1.1-flat-VDD.png`` and ``-VSS.png``). The command's own runs read 0.597% and 0.570% (tile) and 0.684% and 0.670% (row) at virus power
   * - ``ir-flat-fails``, ``ir-hot-spots-fails``
     - PASS
   * - ``virus-check``, ``virus-check-fails``
     - PASS: the row's virus run is 17,673 cycles against at most 20,000, and every data net of a port that carries flits toggles
   * - ``strap-fails``
     - PASS
   * - ``known-misses``
     - PASS: on the 1.1 RTL ``barrier_wait_late_credit`` fails on F1 (the token waited 1,025 cycles while 102 unicasts from the core took X+ VC 0), and on the frozen RTL the D1 and D2 tests fail on their faults (``barrier_wait`` 1,031 cycles)
   * - ``scan-sim-tile``, ``scan-sim-row``, ``scan-sim-fails``
     - PASS (16 of 16 and 32 of 32 chains shift exactly)
   * - ``fourstate-tile``, ``fourstate-row``, ``fourstate-fails``
     - PASS (30 of 30 and 18 of 18 control outputs)
   * - ``tile-layout-check``, ``row-layout-check`` and their failing cases
     - PASS
   * - ``scan-in-fanout``, ``scan-in-fanout-fails``
     - PASS (16 and 32 scan inputs reach only scan-data pins)
   * - ``views``, ``views-lef-fails``, ``views-sums``, ``views-sums-fails``
     - PASS: every file present, the abstracts hold their supply pins and the tile's keep-out obstruction, each failing case fails, and 23 checksums of each kind are written (``runs/release-1.1.sha256``, ``runs/release-1.1.content.sha256``)

Where the layout comes from
---------------------------

Runs of the same scripts from an empty build folder have given two tile
layouts: run release-1.0 and a later rebuild gave one, runs release-1.0b,
release-1.1 and this run the released one. All of them ran on AMD EPYC
family 25 hosts, so the host class does not explain it. An earlier
comparison of the two layouts found the first difference after the clock
tree stage, in the orientation of one cell (``_28588_``, S in the released
layout and FS in the other), and every later stage then takes its own path.

``scripts/mirroring_probe.sh`` runs the tree stage (``flow/tile/cts.tcl``)
again from this run's ``7_placed.odb``, each time in a fresh session at 8
threads on this host, and lists every instance's master, orientation and
place. The stage ends with ``optimize_mirroring``, which flips 12,623 cells.
The probe also runs the stage without that command and then the command
alone in a new session.

.. list-table:: Tree stage from one placed database on one host, 8 threads
   :header-rows: 1

   * - Sessions
     - ``_28588_`` (NAND2x1, at 37.530, 29.430 um)
     - Other 30,963 instances
   * - this run's own tree stage
     - R180 (S)
     - 
   * - the stage again, four times
     - R180 once, MX (FS) three times
     - as in this run
   * - the stage without ``optimize_mirroring``, then the command alone in
       a new session, five times from that database
     - R180 each time
     - as in this run

So the tree stage does not repeat even on one host. The difference is this
one cell's orientation, which ``optimize_mirroring`` picks differently from
one session to the next when it runs at the end of the stage, and the same
way each time when it runs alone in a session of its own. The fix for a
later release is to write the database before ``optimize_mirroring``, mirror
in a session of its own, and hold the stage's result to the release's sums.
The released flow's scripts stay as they are in release 1.1, and ``make
eco-start`` tells which layout a rebuild gave.

Mutants
-------

The tile's draw leaves 4, 18 and 29 and, of the control draw, 106 and 109
(27 of 30 and 18 of 20 caught). The patch adds one control mutant ahead of
the others (102, in the head rule's ``forced_tail``), which the bench
catches, so 106 and 109 are release 1.0's 105 and 108 at the same lines of
the frozen RTL, and the README's arguments for all five hold. The row's draw
in this run leaves 10, 13, 22 and 92. The row bench of commit 6e50520 catches
22 and 92 (28 of 30 and 20 of 20 in a sign-off run with ``--only
lock,design,bench,mutants`` at that commit), which came after this run's
commit. No legal traffic shows 10 or 13 (README).

Not run or not judged here
--------------------------

- Finding F1 stays open. ``make known-misses`` shows that the 1.1 bench's
  ``barrier_wait_late_credit`` still fails on the 1.1 RTL.
- The changed-net ECO route was not run. The tile routes from the guides.
- The Murphi models (``make model``) were not run.
- The row bench's new checks for mutants 22 and 92 are not in this run.
