Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. Findings R1 to R8 came from that
review, and S1 to S5 from a second pass over the plan. Each of them held, and
the plan and the specification were changed. The last column names the run or
check that covers each case.

These cases were found at the planned ``VC_DEPTH`` of 3. Trial synthesis then
set it to 2 (Leerfish-RTR design specification, section Size). Every case
holds at both depths, and the fix column says where depth 2 changes its
figures. The change of depth had a review round of its own, D1 to D5 below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two multicasts at the X- and Y- inputs of one tile both need the local
       output and X+. Under round-robin the two output arbiters pick
       different inputs every cycle, so neither multicast ever holds both.
       Under static priority a multicast that wins one output starves a
       unicast stream on it.
     - high
     - The local output decides first. A multicast that wins it reserves it,
       and the X output grants the reserving multicast ahead of its own
       arbitration (condition narrowed by S1).
     - Allocator model (``make model``) with two multicasts and a unicast
       stream. Tile bench, ``+test=multicast``, the same traffic in both
       arbitration modes.
   * - R2
     - The core leaves reset two cycles before its tile. A credit burst sent
       at release reaches counters still held in reset, so the tile's
       counter for the core never covers a packet. In the other order a
       partner in reset misses the tile's burst and never sends a full
       packet.
     - high
     - Every link port has a ready level each way. A sender holds its
       credits at zero while its partner's ready is low and loads the full
       depth when it rises. No credit is sent at reset.
     - Tile bench ``+test=reset_tile`` and ``+test=reset_partner``, row bench
       ``+test=reset_block`` and ``+test=reset_partner``, releasing the block and each partner
       in both orders with offsets of 0 to 4 cycles, with traffic and a
       transfer in the first possible cycle. Murphi credit model with the
       ready levels.
   * - R3
     - The master and the block share the reset edge. A write in the first
       cycle after release reaches the slave while the reset pipeline still
       holds it. It is answered OKAY and dropped, and the read-back returns
       zero.
     - high
     - The slave holds ``ahb_hreadyout`` low for a transfer until every tile
       is out of reset (completed by S4).
     - Row bench, ``+test=reset_block``, with a write and read-back in the first cycle
       after reset, and the same in mid-traffic.
   * - R4
     - With the ICG enable as the buffer slots' only write enable,
       ``cg_force`` loads every slot in every cycle. A blocked packet on
       VC 0 is overwritten by VC 1 flits, and the virus run fails or stalls
       and understates power.
     - high
     - Every gated register also holds through its own D-side enable, so a
       gate only saves power. This adds one cell per buffer flop, about
       3,900 cells and 340 um2 a tile at depth 3, and 2,600 cells and
       230 um2 at depth 2.
     - ``+test=workload`` of each bench, with ``cg_force`` set and its data
       checked like any other run.
   * - R5
     - Under XY order a core in row 0 sends a multicast to row 2. With the
       span in the source row the wrong cores receive it, and the last tile
       of the span needs the local output and a Y output together, which the
       crossbar cannot give, so the head waits forever.
     - high
     - The span lies in the destination row, and under XY order a multicast
       is legal only within its own row. The local input drops every
       malformed head, returns its credits and counts it in
       ``STATUS.dropped``.
     - Tile bench, ``+test=malformed`` with each kind of bad head, and
       ``+test=route_xy`` and ``+test=route_yx`` with cross-row multicasts.
   * - R6
     - The 2,144 stage-to-tile segments of the X links, 110 to 150 um long,
       have about 75 ps of data delay at FF and tolerate about 45 ps of late
       capture clock. The 100 ps block skew would need 4,300 to 6,400 hold
       buffers.
     - medium
     - The row's clock tree is built against the tile's insertion delay from
       its Liberty view, and the stage flops are balanced to the tiles' X
       port registers within 20 ps.
     - Not run yet. Skew script, stage-to-port-register skew at SS and FF. Flat hold
       timing at FF.
   * - R7
     - The tile is fed over whole M6 pins and the row stops at those pins,
       so the drop along M6 between two M7 straps is counted by neither. At a
       40 um strap pitch it is about 1.3% at 1.25 times virus power, and the
       total exceeds 3%.
     - medium
     - M7 straps over the tiles at 10.8 um or less (0.095%). The split is
       1.0% for the tile and 1.4% for the row at virus power, the row grid
       is designed for 1.3% to leave room for the M6 run, and a flat IR
       script checks the sum.
     - Not run yet. Flat IR script on both grids together at 1.25 times virus power.
   * - R8
     - Heads and barrier tokens write nothing, so at depth 3 the core gets at
       most 667 writes per 1,000 cycles, and a count of all flits reaches
       1,000 only from two inputs with a write buffer that covers its credit
       loop. The throughput figure was not defined.
     - low
     - The figure counts flits into the ejection unit over whole packets in
       steady state, fed from two inputs, and the four-entry core write
       buffer is part of the interface. At depth 2 the core gets at most 500
       writes per 1,000 cycles, and the figure is still 1,000 flits.
     - Tile bench, ``+test=throughput``, which prints
       ``bench_eject_flits_per_kcycle``.
   * - S1
     - Logical tiles 1 and 2, VC 0, depth 3, every buffer holding a packet.
       Multicast A (+X) reserves tile 1's local output and waits for tile 2's
       X+ input buffer, whose packet waits for tile 2's local output. That is
       reserved by multicast B (-X), which waits for tile 1's X- input
       buffer, whose packet waits for tile 1's local output. None can move.
     - high
     - A multicast reserves the local output only while its next X VC is
       unowned and has ``VC_DEPTH`` credits, and loses the reservation in
       any cycle in which that fails. The cycle closes in the same way at
       depth 2.
     - Allocator model, two tiles with opposing multicasts. Tile bench,
       ``+test=multicast``, opposing multicasts at one tile with its
       partners modelled.
   * - S2
     - A neighbouring row, never reset, holds three blocked flits from this
       row in a Y input VC. This row alone is reset, sees the neighbour's
       ready still high and loads three credits, then sends a packet into the
       full buffer. The old flits' credits later push the counter past the
       depth, and a new head can be taken as data of the old packet.
     - high
     - A receiver flushes a link's buffers while its partner's ready is low
       and closes packets that were cut. A sender loads credits only after
       its own reset, with the partner's ready seen high. A partner sends no
       credit later than one cycle after the ready is first low at its pin.
       At depth 2 the case is the same with two flits and two credits.
     - Credit model (``make model``), a router reset in mid-traffic. Tile
       bench, ``+test=reset_partner`` (a neighbour reset while it holds
       blocked flits) and ``+test=reset_tile``, one-cycle reset with partner
       credits in the latest allowed cycle.
   * - S3
     - A write packet and then a barrier token go to one core on one path.
       The writes wait in the core's write buffer while its memory is busy.
       The token needs no buffer entry, sets the flag, and the core reads old
       data.
     - high
     - A write credit means the data is in memory. A token is applied only
       when the write-credit counter is back at 4.
     - Tile bench, ``+test=semaphores``, with a core model whose memory
       stalls, checking that no flag rises before its data is written.
   * - S4
     - ``rst_n`` rises at the pin in cycle 0 with a NONSEQ write. The slave,
       reset from the first reset flop, is still in reset at the end of
       cycle 0 and records nothing. ``ahb_hreadyout`` is high, so the master
       takes the address phase as accepted, and the slave answers OKAY in
       cycle 1. The register is never written.
     - high
     - The slave is reset straight from the ``rst_n`` pin, and the wait for
       the tiles stays.
     - Row bench, ``+test=reset_block``, with the write in the cycle in which
       ``rst_n`` rises (the run of R3).
   * - S5
     - At depth 3 a core sends a head and three data flits. The head is
       checked in cycle 0 and leaves in cycle 2, before the fourth flit
       arrives, and the downstream VC was granted on three slots. The extra
       flit overflows that buffer or stalls while holding the VC.
     - high
     - The local input counts flits, forces a tail on flit ``VC_DEPTH``,
       drops the rest up to the core's tail with their credits returned, and
       counts ``STATUS.cut``. At depth 2 the extra flit is the third. A core
       that keeps to its credits can send it only after the head's credit,
       so it reaches the input link register in cycle 4 at the earliest,
       three cycles after the head's grant.
     - Tile bench, ``+test=malformed``, with overlong packets under downstream
       backpressure.

Checked without a fault
-----------------------

The physical-to-logical X map agrees with every row of the link table. A head
takes three cycles, and the folded X credit loop is ``VC_DEPTH`` + 7 cycles,
ten at depth 3 and nine at depth 2. A channel carries about 270 vertical wires
against about 700 tracks. The north edge of the tile is about a third full and
the south edge is tight, so it uses M3 and M5. At SS the crossbar needs about
450 ps and the allocator about 700 ps against about 820 ps usable. A scan
chain of about 1,610 flops loads in 8 us at 200 MHz, and about 1,450 flops in
7.3 us at depth 2. The row's own logic counts about 14,000 cells before hold
buffers against the estimate of 12,000, which was left to trial synthesis.

The trial runs have since tested two of these estimates. The first tile
placement missed setup at SS (run tile-t1), and the allocator loop was
restructured (run tile-t2). The placed row came out at about twice the count
above (run row-r1). The specification's section Size gives the figures.

Depth-2 round
-------------

Trial synthesis set ``VC_DEPTH`` to 2, so a packet is now a head and at most
one data flit. That changes the architecture, and the change got one more
review round against the requirements and the specification. We worked the
credit loops of the local link, the folded X link and the Y link cycle by
cycle, cut-through with two-flit packets, a multicast reservation while one
of its outputs lacks credit, the forced tail on the local input and the rate
of a folded X link. The RTL was read only to confirm what the specification
says. D1 to D3 were each also run as a directed RTL simulation of tile 0 in
row 0 (Verilator), written for this round and not kept in the repository, and
D5 comes from model runs. Every row is a case that we worked or ran, and no
finding is assumed. The RTL is frozen, so each fix is a correction of the
specification, a limit of use or a proposed ECO, and the fix column says
which.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At depth 2 the second flit of a packet is flit ``VC_DEPTH``, and the
       local input forces a tail only onto a data flit. A core sends on
       ``loc`` VC 0 a write head for X+ without tail and then, as the second
       flit, a head for Y+ with tail. The input takes the second head as a
       new packet, writes it behind the first and loads its route into the
       VC's route register. If the first head is granted in its first
       allocator cycle, it leaves on X+ VC 0 with no tail, and X+ VC 0 stays
       owned, so no later head for it leaves (checked 200 cycles on). If X+
       VC 0 is busy, the first head takes the second head's route and leaves
       on Y+, the second leaves with the route of the core's next head, and
       Y+ VC 0 stays owned. The next tile on the open packet's path holds its
       output VC in the same way.
     - high
     - The frozen RTL has no fix. "Ports and registers" (section Malformed
       heads) must state the limit: a core ends every packet with ``tail``
       before its next head on the same VC, and a head inside an open packet
       blocks an output VC until the tile is reset. Proposed ECO in
       ``rtr_input_unit``, local input only: a head that arrives while its
       VC is receiving is written as the tail of the open packet (head bit
       cleared, tail set), the rest of its own packet is dropped up to its
       tail with credits returned, and ``STATUS.cut`` counts it. The rule
       then cuts a packet at flit ``VC_DEPTH`` or at a head, whichever comes
       first.
     - Tile bench ``+test=open_head`` sends this case on ``loc`` VC 0 at
       tile 0 in row 1 with X+ VC 0 free. It requires the first packet to
       arrive with the second flit as its tail, a following packet for X+
       VC 0 to leave within 200 cycles, ``STATUS.cut`` to count one and every
       credit to return. On the frozen RTL it fails (X+ VC 0 is still owned
       200 cycles on), and ``make known-misses`` passes only while it does.
       Release 1.1 takes the ECO (section ECO 1 round). ``+test=open_head``,
       ``open_head_vc1`` (the case on ``loc`` VC 1) and ``open_head_held``
       (the X+ receiver holds its credits while the head cuts the packet)
       pass on it and fail on the frozen RTL.
   * - D2
     - Round-robin, YX order. A multicast barrier token enters tile 0 on
       ``yp`` for logical X 0 to 2 along X+, so it needs the local output and
       X+ VC 0. Meanwhile ``xe``, ``xw`` and ``ym`` stream two-flit writes to
       the own core, the core streams two-flit writes to logical (1, 0) on
       X+ VC 0, the core returns each write credit in the next cycle and the
       X+ receiver each credit five cycles after its flit. In cycle 67 X+
       VC 0 is free with both credits and the token wins the local output,
       but ``write_idle`` is low after a write granted in cycle 66. The token
       only reserves the local output, and the X output grants nothing. In
       cycle 68 the reservation waits for ``write_idle``, so it is not
       urgent, and the X output grants the core's unicast head on VC 0. In
       cycle 69 the reservation ends because VC 0 is owned, and
       ``write_idle`` rises in cycle 70. This repeats every time VC 0 frees.
       The token waited 2,950 cycles while about 300 unicast heads took X+
       VC 0, and 19,950 cycles in a run of 20,000, each time leaving 13 to 17
       cycles after the writes stopped. In the same traffic a multicast write
       left at once, and so did the token without the unicast stream.
     - high
     - Until an ECO, "Ports and registers" (section Arbitration) must state
       the limit: under round-robin a multicast barrier token can wait for
       as long as writes reach its own core and unicasts keep taking its next
       X VC. A barrier that must finish in bounded time uses unicast tokens,
       whose reservation of the local output needs no X VC. Proposed ECO in
       ``rtr_alloc``: while a reservation lives and waits for
       ``write_idle``, and the X output is not on its own turn, heads of
       other inputs for the reserved X VC do not request it. The local
       output stays reserved, so the outstanding writes complete within the
       core's credit loop and the token then goes. The mask comes from
       registers but sits on the allocator loop, so the ECO needs its own
       timing run.
     - Tile bench ``+test=barrier_wait`` runs this traffic at tile 0 in
       row 1. It requires the token to leave within 30 cycles of reaching its
       VC buffer while the streams run, and the semaphore to change only
       after every earlier write has been credited. On the frozen RTL the
       token waited 1,031 cycles while 108 unicasts took X+ VC 0, and
       ``make known-misses`` passes only while it fails. Release 1.1 takes
       the ECO with the mask over every input (E1). ``+test=barrier_wait``,
       ``barrier_wait_yp`` and ``barrier_wait_ym`` pass on it (the token
       waits 8, 16 and 17 cycles) and fail on the frozen RTL.
   * - D3
     - "Ports and registers" (section Arbitration) says that an input with a
       waiting packet is passed over by at most four grants to other inputs.
       The arbiters rank the ten input VCs, not the five inputs. Round-robin,
       tile 0: four writes from the core use up the four write credits, both
       VCs of all five inputs then get a two-flit write for the own core, and
       the core starts returning credits. The local output serves ``loc``
       VC 1, ``xe`` VC 0 and 1, ``xw`` VC 0 and 1, ``yp`` VC 0 and 1, ``ym``
       VC 0 and 1, and only then ``loc`` VC 0, which waited through eight
       grants to other inputs. The allocator model with two VCs on its
       unicast input also found a head passed twice by the same multicast
       input. In the cycle in which the head's input offered its other VC
       for that VC's turn, the multicast won the local output again.
     - medium
     - Correct "Ports and registers": each arbiter serves the waiting input
       VC that it granted least recently. A head that its input offers is
       passed over at most once by each VC of another input, which is up to
       eight grants at the local output and six at a link output. While its
       input offers its other VC instead, for that VC's turn, other grants
       can pass it as well.
     - Tile bench ``+test=round_robin_bound`` (release 1.1) measures the
       grants that pass a waiting head: eight at most at the local output of
       tile 0 and six at ``yp`` of tile 3 fed on both VCs from four inputs,
       and it fails above either bound. It reads 8 and 6, on the frozen RTL
       as well. The model's trace is a bench case in "Protocol models".
   * - D4
     - The specification's Throughput section gives the folded X and Y links
       at depth 2 but not the local link. A core that keeps to the interface
       timing drives a flit in cycle c, sees its credit in cycle c + 3 and
       can reuse it in cycle c + 4. Per VC that is a head and a data flit
       every five cycles, and both VCs together carry four flits in five
       cycles. At depth 3 a VC carried three flits in six cycles, so two VCs
       kept the port full. At depth 2 no core injects one flit per cycle, and
       each local input of the power virus runs at 0.8 flits per cycle at
       most.
     - low
     - Add the local link to the Throughput section: ``VC_DEPTH`` + 3 cycles
       between heads on one VC, 0.8 flits per cycle over both VCs at depth 2
       (115 Gb/s, half of it payload).
     - Tile bench ``+test=local_link`` (release 1.1) streams maximum-length
       writes to the own core on both ``loc`` VCs, with the core returning
       each write credit in the next cycle, and prints the flits accepted on
       ``loc_in`` per 1,000 cycles (``FIGURE loc_flits_per_kcycle``). It
       reads 800 and fails below 800.
   * - D5
     - ``make model`` checked the allocator at ``VC_DEPTH`` 3 with one VC
       buffer per input, and its arbiters ranked inputs. It granted a
       multicast that only the local output picked in the same cycle, and
       the X output took its turn only after a reservation that had passed
       over one of its heads. The RTL works at depth 2, ranks input VCs with
       a turn between the two VCs of an input, idles the local output for the
       cycle in which it reserves it, and gives the X output its turn after
       every reservation. The allocator as built had not been model-checked.
     - low
     - ``model/alloc.m`` has a rule 5 that follows the RTL at depth 2, and
       ``make model`` checks it (246,240 states, no error). With two VCs on
       the unicast input the model is too large for ``make model``. Run
       once, it broke the round-robin bound (D3), and without the bounds it
       found no other error in about 12.2 million states, but its lock-up
       check did not finish.
     - ``make model``, and the runs in "Protocol models".

Checked without a fault at depth 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a folded X link the head of a packet is granted in cycle g and its data
flit in g + 1. The data flit's credit reaches the upstream credit input
register in g + 9, and the next head on that VC is granted there, nine cycles
(``VC_DEPTH`` + 7) after the last. Row bench ``+test=xvc`` fails above
``VC_DEPTH`` + 7 and reported 9 (run bench). A Y link has no stage, so it takes
``VC_DEPTH`` + 5 = 7 cycles. The credit of an uncontended flit leaves three
cycles after the flit, which tile bench ``+test=throughput`` checks on every
input. No VC reaches one flit per cycle at any depth, since a VC carries
``VC_DEPTH`` flits per round trip. At depth 2 one VC carries a packet every 5
cycles on the local link, every 7 on a Y link and every 9 on a folded X link.

A head starts only with both credits, so the data flit of a granted packet
always has its credit and never waits between two buffers, and a VC buffer
holds one packet at most. A one-flit packet still takes the whole buffer. A
multicast asks for the local output only while its X VC is free with both
credits, and once granted its data flit is urgent on the X output and has its
credit. A write multicast needs one write credit at its head, and while it
holds a reservation no other packet is granted the local output, so the
credits can only rise until it goes. At the local input the forced tail falls
on the second flit and is decided in that flit's cycle 0. The credit of a
dropped flit waits only for a cycle without a grant credit on its VC, and at
most two are owed per VC, because the core needs both credits back before its
next head.

One VC of a folded X link carries a full packet every nine cycles, within the
requirement's ten. Its payload is one data flit in nine cycles, 16 Gb/s per VC
and 32 Gb/s for the link with both VCs busy (64 Gb/s of flits), against 28.8
and 57.6 Gb/s at depth 3.

ECO 1 round
-----------

Release 1.1 fixes D1 and D2 by a functional ECO on the released tile. Its
plan had one review round against the requirements, findings E1 to E5, and
the change itself was then read by a reviewer who had no part in it, in
three passes: ordinary traffic, resets and malformed input, and the timing
of the allocator loop. That reviewer read the first form of the patch, in
which the mask was a gate on the reservation registers over all eight link
VCs and the cut event entered at the register's input, and ran its cases on
a patched copy of the tile bench (Verilator). Findings F1 to F9 came from
that reading. The patch that was built answers F2, F3, F5 and F6 as the fix
column says. F1 stayed open in release 1.1 and is fixed in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Round-robin, YX order, tile 0 in row 1, the barrier_wait traffic, but
       the unicasts for X+ VC 0 come on the token's own input on its other
       VC (``yp`` VC 1). While the reservation waits for ``write_idle``,
       ``yp`` VC 0 offers nothing, the input's pick goes to VC 1 and its head
       takes X+ VC 0, so a mask over other inputs only leaves the token
       waiting as long as the writes run.
     - high
     - While a token holds the reservation, every head for its X VC but the
       reservation itself is masked, the reserving input's other VC
       included.
     - Tile bench ``+test=barrier_wait_yp`` and ``barrier_wait_ym`` pass on
       release 1.1 (16 and 17 cycles) and fail on the frozen RTL (1,033 and
       1,027 cycles). On a copy of the RTL with the mask over other inputs
       only, ``barrier_wait_yp`` fails and ``barrier_wait`` passes (run by
       hand, not kept). ``model/alloc.m`` with a second VC on the multicast
       input fails without the mask and with it over other inputs only, and
       passes with it ("Protocol models").
   * - E2
     - Copying the resynthesised cones of every register behind a grant into
       the routed tile replaces the repaired allocator loop with unrepaired
       logic around locked cells.
     - high
     - The patch is made by query at the gates where the mask and the head
       rule enter (``eco/tile/patch.tcl``), and the resynthesised netlist is
       only ``files.synth``. Setup is recovered by same-footprint Vt swaps.
     - Sign-off ``equiv`` and ``rtl`` of the ECO configuration, the
       patch's size under [frozen] and the timing before and after in the
       record of run release-1.1b.
   * - E3
     - Fed the patched tile, every row stage runs again and the row is not
       the released one; fed the released tile, the row signs off against
       views that are not the patched GDS.
     - high
     - The row's stages keep reading the released tile. ``make eco-row``
       writes the patched tile's views, holds its abstract to the released
       one and merges the patched GDS into the released row.
     - ``make eco-row-compare``: the abstract equal to the released one,
       and the row's database equal to the released row's by a DEF written
       from each (``make eco-row-compare-fails`` shows both failing). The
       row's ECO configuration has no [frozen] table, since no row cell or
       wire changes.
   * - E4
     - New flops on a leaf that clocks X port registers, or a route that
       takes up the clock wires, move the tile's X port latency, which the
       row was balanced on.
     - medium
     - The mask registers go on the clock leaf of the reserved target
       registers, which the patch checks clocks no X port register, and the
       route keeps the clock nets' wires. The patched views are compared
       with the released ones.
     - ``make eco-row-compare`` and the flat timing's X link skew of release
       1.1 (run release-1.1b: X port latency moved by 1.0 ps at most, X link
       skew 19.4 ps at SS and 20.8 ps at FF).
   * - E5
     - The released layout is not what a rebuild gives, and the GDS stamps
       its writing time, so no checksum can tell.
     - high
     - ``make views-sums`` also writes sums with the writers' dates set
       aside, and the ECO's first stage holds its start to release 1.0's
       (``scripts/eco_start.py``). The two layouts come from one instance's
       mirroring in the tile's clock-tree stage, which does not repeat from
       one session to the next even on one host (record of run
       release-1.1b, section Where the layout comes from).
     - ``make views-sums-fails``, ``make eco-start-fails``, and the start
       and the tree-stage probe in the record of run release-1.1b.
   * - F1
     - Round-robin, the barrier_wait traffic with the X+ receiver returning
       each credit 6 cycles after its flit instead of 5. X+ VC 0 frees every
       10 cycles, each time while two-flit writes own the local output. A
       multicast asks for the local output only when that output and its X
       VC are both free, so the token never reserves, the mask never applies
       and ``loc``'s unicast takes the VC each time. Over 8 seeds and credit
       delays of 3 to 10, 9 of 64 runs waited over 1,000 cycles, and a
       multicast write waits in the same way.
     - high
     - Open in release 1.1, and stated there as a limit of use. Fixed in
       release 1.2 by claims on the X VCs with a turn per X VC (section ECO 2
       round and the design specification, section Claims).
     - Tile bench ``+test=barrier_wait_late_credit`` (seed 1, X+ credits 6
       cycles after the flit) fails on release 1.1 with the token waiting
       over 1,000 cycles, and ``make known-misses`` passes only while it
       does. Seeds 1 to 8 with credit delays of 3 to 10 (``+seed``,
       ``+credit_delay``) on the 1.1 bench of commit 551ef36 waited over
       1,000 cycles in 9 of 64 runs, at delays 4, 6, 8 and 10. On release
       1.2 the test passes (14 cycles against a bound of 53), and the
       allocator model's rule 5 fails on it (``make model``).
   * - F2
     - The first form put one gate on the ``vc_free`` paths and three on the
       reservation registers' paths at the start of the allocator loop,
       whose slack was +5 to +7 ps.
     - high
     - The mask has registers of its own (``x_vc_open``), loaded with the
       reservation's next state, so they hold it in the same cycle. An OA22
       request gate takes the mask as a third input (OA33), and an OAI22
       gate gets an OR in front of it, made from its buffer where one feeds
       it alone.
     - Sign-off timing of the ECO configuration (run release-1.1b).
   * - F3
     - The first form masked all eight link VCs in the RTL and four in the
       gates.
     - medium
     - The RTL masks the four X VCs.
     - Sign-off ``equiv`` passes with nothing unproved.
   * - F4
     - While a token waits for its core's writes, its X VC carries nothing
       else at that tile. A core that drains its write buffer only while
       its own injection moves would hold it for good.
     - medium
     - "Ports and registers" (section Arbitration) and the integration
       notes state that a core completes writes without waiting on its own
       injection.
     - Not covered by a test.
   * - F5
     - The first form joined the cut to ``cut_event`` at the register's
       input, after the grant select.
     - medium
     - The cut joins the next-state gate at its input with more slack.
     - Sign-off timing of the ECO configuration.
   * - F6
     - The ECO's bench list held neither ``open_head`` nor
       ``barrier_wait``.
     - medium
     - Both run in release 1.1's list with the new tests.
     - Sign-off ``bench`` of the ECO configuration.
   * - F7
     - The head rule holds only at ``VC_DEPTH`` 2. At depth 3 the cut head
       stays a data flit and the cut is counted twice.
     - low
     - "Ports and registers" (section Malformed heads) states the limit. The
       tile is built at depth 2.
     - Not covered by a test.
   * - F8
     - The specification did not say what the core sees after a cut head.
     - low
     - Section Malformed heads gives the delivered data, the counts and the
       flush after a cut.
     - Tile bench ``+test=open_head``, ``open_head_vc1`` and
       ``open_head_held``.
   * - F9
     - Under static priority a token that holds the reservation makes
       higher-priority heads for the local output wait for the core's
       writes, and the token can still starve behind a higher-priority
       stream.
     - low
     - Section Arbitration states it.
     - Not covered by a test.

ECO 2 round
-----------

Release 1.2 fixes F1 by a functional ECO on the release 1.1 tile. Its plan
had one review round, findings G1 to G3, which were folded into the plan
before the specification was written. The specification's section Claims and
the interface's section Arbitration were then read by a reviewer who had no
part in them and did not read the RTL, against the cases of G1 to G3 and new
ones. Findings H1 to H9 came from that reading. The allocator model's claim
rule was not ready within that round, so the reviewer did not read it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Static priority with ``PRIO`` at reset, the barrier_wait tile. A
       token on ``yp`` that never wins the local output would keep ``loc``'s
       unicasts, the highest-ranked input, off X+ VC 0 with its claim, where
       release 1.1 let them take it each time it freed.
     - high
     - Under static priority a claim keeps its X VC only from heads of
       inputs that do not rank above the claimant.
     - Tile bench ``+test=claim_static``: ``PRIO`` at reset, the claimant
       on ``xw`` at 0 and the rest at 7, and ``CTRL.arb`` switched while a
       claim holds. ``loc``'s unicasts keep all of X+ VC 0 in each, as on
       release 1.1. Allocator model rule 6 (``make model``).
   * - G2
     - Round-robin, YX multicasts for X+ VC 0 back to back on ``yp`` and
       ``ym`` and ``loc`` unicasts for X+ VC 0. Each multicast claims the VC
       while it refills after the other, so the unicasts never find it free.
     - high
     - A turn per X VC: after a claimant leaves, the VC takes no new claim
       while a head that needs only the X output waits for it, until a head
       is granted the VC.
     - Tile bench ``+test=claim_turn``, with and without unicasts on X+ VC
       1: each waiting unicast is passed by at most one multicast. The
       unicasts take 50% of the VC's heads against 33% on release 1.1.
       ``make model`` fails without the turn on the unicast-starvation
       property.
   * - G3
     - The plan's wait bound left out the loop of each claimant ahead and
       the unicast turn after it, and in the row the waits add up along the
       span.
     - medium
     - The specification's W counts a loop for each claim ahead and its turn,
       and the row's property is stated per core.
     - Tile bench ``+test=claim_groups``, three and four multicasts for
       one X VC at credit delays 4 to 10, each within W. The row's part is
       H8.
   * - H1
     - The turn as first written kept every multicast off the VC while a
       unicast waited, the claimant included, whose claim kept the unicast
       off in turn, so neither moved.
     - high
     - The turn stops only new claims and multicasts that hold no claim. A
       claim given before the turn began keeps the VC. The RTL was built so,
       and the text now says it.
     - Tile bench ``+test=claim_turn`` and ``claim_groups``, in which every
       claimant and unicast keeps moving, and ``make model`` (liveness).
   * - H2
     - The text did not say whether a claim or a turn holds back another
       multicast's reservation. Read so, a token could reserve the local
       output and then be held back for good.
     - medium
     - A reservation is held back by no claim and no turn, as the RTL builds
       it.
     - Tile bench ``+test=reserve_claimed``: a token reserves the local output
       while another multicast holds the claim on its X VC, under round-robin
       (both arrive in one cycle) and under static priority (a higher-ranked
       write takes the claim later). The token leaves three cycles after the
       core returns the outstanding write's credit, ahead of the claimant.
   * - H3
     - A multicast that passes the tile before its span needs only the X
       output, makes no claim and was not a unicast, so no turn protected it.
     - high
     - The turn is kept for every head that needs only the X output, as the
       RTL does (it counts every head that does not eject at the tile).
     - Tile bench ``+test=claim_turn``, whose waiting heads include
       multicasts before their span, each passed by at most one claimant.
   * - H4
     - Under static priority a low-ranked claimant that never wins the local
       output kept a higher-ranked multicast from claiming, and F1 returned
       for that multicast.
     - high
     - Under static priority the claim goes again in every cycle to the
       highest-ranked waiting multicast. This changed the RTL.
     - Tile bench ``+test=claim_static``, a multicast from the top-ranked
       input aimed at the VC that a low-ranked token claims. It failed on the
       RTL before this fix.
   * - H5
     - The text did not say what open bit a head that arrives in an empty VC
       sees in its first allocator cycle.
     - high
     - Each input VC has its own open bit for each X VC, loaded in every
       cycle, so a new head sees every claim at once. During a turn a new head
       waits one cycle.
     - ``make model``, rule 6, which showed that the RTL holds a new head
       only once a head that needs only the X output waited in the cycle
       before. The specification now says so. Tile bench
       ``+test=claim_arrival``: a unicast that arrives in an empty VC at each
       cycle of a claim on a free X VC does not take it. During a turn, a
       multicast that arrives at each cycle of the refill does not pass the
       unicast that waits, and a unicast that the output ranks above it is
       not granted in its first allocator cycle.
   * - H6
     - The claim and the token's mask were not tied to cycles at the pins,
       and the interface kept release 1.1's sentences on the token's mask.
     - medium
     - "Ports and registers" (section Arbitration) gives the cycles at the
       pins in a table, and the release 1.1 sentences are gone.
     - Tile bench ``+test=claim_end``, which checks the first cycle of the
       claim (c + 3), in part.
   * - H7
     - W left out tokens ahead at the local output that wait for the core's
       writes, the claimant's own other VC and the core's write time.
     - medium
     - A counts nine VCs, a reservation cycle each and C + 3 for each token
       ahead, and T is C + 3, with C the core's write time.
     - Tile bench ``+test=claim_sweep`` (seeds 1 to 8, credit delays 4 to
       10, round-robin and static, tokens and writes) and ``claim_groups``,
       each wait within W.
   * - H8
     - The row's bound compounded to over 13,000 cycles and could not fail a
       run, and W was not stated in what a bench sees.
     - medium
     - W is stated at the pins with K counted from the multicast heads seen
       leaving, and the row's property counts the packets that a core
       receives between a multicast's writes at two cores of its span.
     - Row bench ``+test=claim_span``. The per-core count fails on release
       1.2 and 1.1 alike (303 packets where 23 were allowed), so it stays as
       a listed miss in ``make known-misses``. The sign-off run keeps its
       delivery checks with ``+no_per_core_count``. No run can fail the
       compounding bound, so H8 stays open for the row.
   * - H9
     - The specification cited G2 while the review table had no ECO 2 round.
     - low
     - This section.
     - Reading this table.
