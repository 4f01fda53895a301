Run eco2-t2: the release 1.2 repair pass, first round
=====================================================

This run rebuilt release 1.0's tile, release 1.1's ECO and release 1.2's
patch and held-net route from an empty build folder on a fresh host, in a
checkout of commit cb15ca9, with the tile at 8 threads and the row at 12
beside it. It then started the repair pass (``make eco2-repair``) with
``eco/tile/repair.tcl`` of commit 0a22b46, less its test for a box with no
report. The host was slower than run
release-1.1b's: release 1.0's tile took 3 hours 5 minutes (its detailed route
3,634 s) and release 1.1's ECO 70 minutes. The run was stopped in the repair
pass's first round, so it gives no router or deck count after the fix.

The held-net route
------------------

With the X port paths and clock nets kept (``eco/tile/patch2.tcl``), the
held-net route held every net but 3,679 and ended with 0 violations in
1,553 s. The net ``_04625_``, whose reroute moved ``xw_out_data[35]`` by
15.9 ps in run eco2-t1, is on the kept list and was not routed again. The
34 clock nets that were routed are leaf nets that the patch changed, since
the new registers join them.

The repair pass
---------------

The first try of the pass was killed by the kernel for memory: the router's
checker over the whole die took 27 GB beside the row's 22 GB detailed route
on a 48 GB host. The checker now runs over the die in nine boxes and the
reports are joined. Before the repair it found these markers on the spliced
database:

.. list-table:: Markers before the repair (``reports/repair_before.rpt``)
   :header-rows: 1

   * - Type
     - Between two nets
     - On one net
   * - Corner spacing
     - 447
     -
   * - End-of-line keep-out
     - 47
     - 227
   * - End-of-line spacing
     - 10
     - 18
   * - Metal spacing
     - 2
     - 53
   * - Minimum width
     -
     - 13

That is 817 markers, 506 of them between two nets, against 362 router-rule
violations in the sign-off of run eco2-t1. The raw checker also reports the
false markers at its own tile edges, which the sign-off's routing check
leaves out, and a marker on a box edge can come twice. Round 1 took 370 nets
of the pairs and the router ended its first iteration with 4,533
violations. The one-round trial on run eco2-t1's database read 2,971 there
and stopped at 148.

Not run
-------

The later iterations and rounds of the repair, the Vt and final stages of
the 1.2 tile, its trial sign-off, ``make eco2-row-compare`` and the closing
``make signoff``.
