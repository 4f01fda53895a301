Run tile-f3: the tile on its fixed 94.50 um die
===============================================

The tile was built again from synthesis with the die fixed at 94.50 um
square, the value that the plan now states (specification, section Tile
floorplan). Nothing else in its flow changed up to detailed routing. The
floorplan step prints the old estimate beside the fixed die::

    outline estimate: logic 3322.2 um2, scan swap +384.4 um2, port buffers 110.0 um2, growth 16%, placed 4427.3 um2 at 52%, core 92.340 um, die 93.420 um
    outline: die 94.500 um, core 93.420 um (346 rows), estimate's share of the core 50.7%

The stitched tile fills 44.1% of the core, inside the placed band of 42% to
48% (``make tile-check``). The tree stage inserted 1,903 hold cells for 1,921
endpoints, global routing ended with no overflow at 52% utilization, and
detailed routing ended clean after six passes in 35 minutes::

    worst slack max -0.93      (global route, after its repair)
    worst slack min 4.21
    [INFO DRT-0199]   Number of violations = 0.

The ECO did not finish
----------------------

On the routed database the ECO stage found what run tile-f2 had found, slews
over the derated limit and a few hold misses::

    [INFO RSZ-0034] Found 68 slew violations.
    [INFO RSZ-0038] Inserted 119 buffers in 63 nets.
    [INFO RSZ-0046] Found 150 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 148 hold buffers.

Its detailed routing then stopped in the first pass, on a flop that the ECO
had not touched::

    [ERROR DRT-1231] Pin output_port\[1\].unit.loaded$_DFF_P_/SI does not have access point

We made three attempts, each a change to ``flow/tile/eco.tcl``:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - as in run tile-f2
     - DRT-1231 at 90% of the first pass, 328 violations at that point
   * - 2
     - on DRT-1231, take the named pin's net off and route again, up to
       three times (the pin's name is read from the log)
     - the same error; the second pass ripped up most of the tile and ended
       with 216 violations (174 spacing, 19 shorts, 23 end-of-line), 168 of
       them on clock nets and 152 against the M1 and M2 rails
   * - 3
     - also lock every unchanged cell during legalisation and give the new
       cells a site of padding on each side
     - the same error in the third pass; the retry was stopped to free
       memory for the row's detailed routing (run row-f2)

Locking the unchanged cells cut the nets to route again from 1,132 to 494,
and stays in the script with the padding. The retry of attempt 2 made things
worse, since the router's second call starts over, and it was taken out
again, so the stage now stops on the error. The stuck pin is an SI pin on a scan hop whose flop
did not move, so the cause is its neighbourhood after legalisation, not the
ECO's own nets. The clock-net violations of attempt 2 suggest that the ECO's
slew repair also buffered gated clock nets, which then route again under
their non-default rule. Both need a look before the next attempt: the slew
repair should leave clock nets to the tree, and the retry should move the
blocked flop rather than only its net. The SI pin's net ``_00759_`` is the
same in the routed and the ECO databases (the flop's previous stage and three
gates that read it), so the ECO did not touch it; the router ripped it up
while repairing a violation nearby and then found no access point on the
pin. Finding such pins before routing (OpenROAD's ``pin_access``) and taking
their nets off at the start, rather than after a failed pass, is the next
thing to try.

What the row took
-----------------

The row of run row-f2 was built on this tile's routed database before the
ECO (the final stage run on ``10_route.odb``), since the ECO changes no pin.
Its X port registers sit 215.4 ps after the tile's first clock buffer at SS
and 130.6 ps at FF (``x_port_latency.txt``). The tile as it stands is not
signed off: its sign-off needs the ECO for the 68 slews and 150 hold
endpoints, as run tile-f2 did.

Not run: the tile's sign-off, its flat IR and its own layout check on the
final database.
