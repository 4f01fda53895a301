Leerfish-RTR design specification
=================================

Leerfish-RTR is one row of the processor's 8 x 8 folded-torus network. The
block ``rtr_row`` holds eight identical router tiles ``rtr_tile`` along the
south edge of a row of cores. It closes the X ring between its tiles, with one
register stage on each folded X link, and passes each tile's local port out
through its north edge and its Y links out through its south edge. Eight rows
make the network. The tile is a hardened partition and the row is the top
level, and both are signed off in ASAP7 at 1.125 GHz (888.9 ps).

The router follows the router of "APEnet+: Point-to-point, low-latency network
controller" (section Router): dimension-order routing with a coordinate order
chosen at run time, and static-priority or round-robin arbitration with
per-port priorities. Its link layer follows the same document (section
Off-Board Interface): credit-based virtual cut-through, with virtual channels
to keep the torus free of deadlock. The host, DMA and FPGA parts of that
controller have no counterpart here.

What is seen at the pins, the packet format and the registers are given in
"Ports and registers". This page explains how the design produces that
behaviour and derives its sizes and margins. A figure measured in a trial run
names that run (for example run tile-d). Every other size, delay and power
figure is a planning estimate, unless it is quoted as a requirement.

The one sizing parameter is ``VC_DEPTH``, the number of flits per virtual
channel. The requirement plans 3 and accepts 2 to 4, with the packet length
and the payload share following from the depth. It is 2 in this release,
because at depth 2 the tile's cell count at trial synthesis came nearest the
requirement's estimate of 24,000 cells (see Size). A packet is then a head and
at most one data flit, so at most half of what a link carries is payload
(72 Gb/s of an output's 144 Gb/s), and each VC of a folded X link carries a
full packet every nine cycles. The requirement's two thirds payload and a
packet every ten cycles were stated for depth 3. Depth 2 meets the ten cycles
and has the lower payload share (see Throughput). Buffer area and the X link
credit loop also follow from the depth.

Tile
----

A tile connects one core to its four neighbours. It has five ports: local
(``loc``), X+ and X- (physically ``xe`` and ``xw``), Y+ (``yp``) and Y-
(``ym``). Every input holds two virtual channels of ``VC_DEPTH`` flits each,
in flops. A separable allocator drives a 5 x 5 crossbar of 130 bits (data,
head and tail) into registered outputs. The local output is the ejection
unit, which writes data to the core and applies barrier tokens to sixteen
semaphores.

.. list-table:: Tile modules
   :header-rows: 1

   * - Module
     - Function
   * - ``rtr_input_unit`` (x5)
     - input link register, two VC buffers in gated flops, route compute on the
       head, credit return, head check and flit count on the local input
   * - ``rtr_route``
     - dimension-order route in either order, ring direction, dateline VC,
       multicast span, physical side of X+
   * - ``rtr_alloc``
     - separable VC and switch allocator, static priority or round-robin,
       multicast reservation of the local output
   * - ``rtr_crossbar``
     - 5 x 5, 130 bits, one input may drive the local output and one X output
       in the same cycle
   * - ``rtr_output_unit`` (x4)
     - output link register, registered credit input, per-VC credit counters
       and ownership
   * - ``rtr_eject``
     - write port to the core, credit counter for the core's write buffer,
       semaphore counters, targets and flags
   * - ``rtr_regs``
     - registers on the ``cfg_*`` port
   * - ``rtr_clock_gate``
     - wrapper of the ICG cell

Pipeline
~~~~~~~~

A head flit takes three cycles from input link register to output link
register. Cycle 0 below is the cycle in which the head sits in the input link
register, so a head driven on ``P_in`` in cycle c is in cycle 0 at c + 1 and
leaves on ``P_out`` at c + 4.

.. list-table:: Head flit through a tile without contention
   :header-rows: 1

   * - Cycle
     - Flit is in
     - Work done in the cycle
   * - 0
     - input link register
     - route compute and, on the local input, the head check, the flit count
       and the source coordinates
   * - 1
     - VC buffer
     - VC and switch allocation
   * - 2
     - VC buffer
     - grant register selects the buffer slot and the crossbar path, credit
       register drives ``P_in_credit``
   * - 3
     - output link register
     - flit on ``P_out`` (or, for a data flit to the core, on ``loc_wr_*``)

The requirement allows four cycles. We keep the fourth unused, because every
stage on the flit's path also sits on the credit loop of the folded X links,
where each added cycle costs bandwidth (see Credit loop).

Data flits follow their head one per cycle when their output is free. The
output VC belongs to the packet from its head grant to its tail, so a data
flit only needs a switch slot on that output.

Flop count
~~~~~~~~~~

The flops set the tile's area and its scan chains. At ``VC_DEPTH`` = 2:

.. list-table:: Flops of one tile
   :header-rows: 1

   * - Group
     - Count
     - Derivation
   * - VC buffers
     - 2,600
     - 5 inputs x 2 VCs x 2 flits x 130 bits
   * - input link registers
     - 660
     - 5 x 132 (valid, head, tail, VC, 128 data bits)
   * - output link registers
     - 528
     - 4 x 132
   * - ejection write register
     - 145
     - valid, 16-bit address, 128-bit data
   * - semaphores
     - 528
     - 16 x (16-bit counter and 16-bit target) and 16 flags
   * - control
     - about 810
     - the rest of the total: credit counters, VC ownership, grants, arbiter
       state, registers, flit counts, ready levels
   * - total
     - 5,272
     - synthesized (run tile-d)

Each step of depth adds 1,300 buffer flops by this count, and synthesis adds
about 1,360 a step (see Size), so the count holds.

The VC buffers are half of the flops. Each buffer slot is clock-gated, and each
slot also holds its value through its own D-side enable. The enable costs about
2,600 cells a tile, one for each buffer flop. We pay for it so that the gates
only save power. With ``CTRL.cg_force`` set (every gate open, as in the power
virus) the buffers still load only the slot that is written, and no blocked
packet is overwritten.

Credit loop
-----------

The sender keeps one credit counter per VC of each output link, and the
receiver returns one credit for every slot that it frees. A credit leaves with
the grant. The receiver's grant and credit registers load at the same edge, so
the credit is on ``P_in_credit`` in the cycle in which the flit crosses the
crossbar (cycle 2 of the pipeline table). At the upstream tile the credit
enters a credit input register, and the allocator counts it in the same cycle
that the register holds it.

Flow control is virtual cut-through. A packet starts on a VC only when its
counter equals ``VC_DEPTH``, so a packet never stops part way between two
buffers. On a folded X link the loop runs through the top stage in each
direction.

.. list-table:: Credit loop of a folded X link
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - upstream grant registered
   * - 1
     - flit in the upstream output link register
   * - 2
     - flit in the top stage (``rtr_xlink_stage``)
   * - 3
     - flit in the downstream input link register
   * - 4
     - flit in its VC buffer, downstream allocator evaluates
   * - 5
     - downstream grant and credit registered
   * - 6
     - credit in the top stage
   * - 7
     - credit in the upstream credit input register, upstream allocator may
       grant

The last flit of a packet is granted ``VC_DEPTH`` - 1 cycles after its head.
Its credit reaches the upstream allocator seven cycles after that grant, and
the grant of the next head on that VC is registered one cycle later. Heads on
one VC of a folded X link are therefore ``VC_DEPTH`` + 7 cycles apart, nine at
depth 2, one cycle inside the requirement's bound of ten. A register added
anywhere on this loop, in the tile's pipeline or on the link, adds a cycle to
every packet. One more cycle would still meet the bound at depth 2, but each
VC would lose a tenth of its bandwidth, so we add none.

A Y link runs straight from row to row with no stage, so its loop is
``VC_DEPTH`` + 5 cycles, seven at depth 2. On the local link the core is the
sender. A core that drives a flit in cycle c sees its credit in cycle c + 3 at
the earliest and can use it in cycle c + 4, so heads on one VC of the local
link are ``VC_DEPTH`` + 3 cycles apart, five at depth 2.

Throughput
~~~~~~~~~~

An output moves at most one flit of 128 bits per cycle, which at 1.125 GHz is
144 Gb/s. A packet is one head and at most ``VC_DEPTH`` - 1 data flits, so the
payload share is (``VC_DEPTH`` - 1) / ``VC_DEPTH``, one half at depth 2
(72 Gb/s).

A VC carries at most ``VC_DEPTH`` flits, one full packet, in each turn of its
credit loop, so no single VC fills a link at any depth. At depth 2 the links
carry the following with every VC busy.

.. list-table:: Link throughput at depth 2
   :header-rows: 1

   * - Link
     - Cycles between heads on one VC
     - Payload per VC
     - Both VCs, flits
     - Both VCs, payload
   * - local (core to tile)
     - 5
     - 28.8 Gb/s
     - 4 in 5 cycles, 0.8 a cycle (115.2 Gb/s)
     - 57.6 Gb/s
   * - Y
     - 7
     - 20.6 Gb/s
     - 4 in 7 cycles, 0.57 a cycle (82.3 Gb/s)
     - 41.1 Gb/s
   * - folded X
     - 9
     - 16 Gb/s
     - 4 in 9 cycles, 0.44 a cycle (64 Gb/s)
     - 32 Gb/s

At depth 3 a VC of the local link carries three flits in six cycles, so two
VCs keep the port full. At depth 2 no core injects one flit per cycle, and
each local input of the power virus runs at 0.8 flits per cycle at most.

The requirement's figures, two thirds payload and a full packet every ten
cycles on each VC of a folded X link, were stated for the planned depth of 3,
where a packet is a head and two data flits. At depth 2 the X link bound is
met with nine cycles. The payload share is lower, one half against two
thirds, and a VC of a folded X link carries 16 Gb/s of payload against
28.8 Gb/s at depth 3 (32 against 57.6 Gb/s with both VCs busy). The
requirement accepts depths of 2 to 4 and lets the payload share follow from
the depth, and the choice of depth 2 in Size accepts the lower share for the
smaller tile.

.. list-table:: Effect of the buffer depth
   :header-rows: 1

   * - ``VC_DEPTH``
     - Payload share
     - Folded X loop (cycles)
     - Folded X link, both VCs (flits per cycle)
     - Buffer flops per tile
   * - 2
     - 1/2
     - 9
     - 0.44
     - 2,600
   * - 3
     - 2/3
     - 10
     - 0.60
     - 3,900
   * - 4
     - 3/4
     - 11
     - 0.73
     - 5,200

At depth 4 the folded X loop would be eleven cycles, one more than the
requirement's bound of ten, so that depth would also have needed a cycle taken
out of the loop.

Ready levels and reset
~~~~~~~~~~~~~~~~~~~~~~

The rules are in "Ports and registers" (section Ready levels). The tile
implements them as follows.

* ``P_rdy`` is a flop that loads the AND of the ``rst_n`` pin and the tile's
  registered reset. It falls in the first reset cycle and rises one cycle
  after reset ends.
* The partner's ready enters an input register that is cleared by reset. The
  credit counters of that link hold at zero while the register is low, and
  load ``VC_DEPTH`` in the first cycle in which it is high. When a load and an
  arriving credit meet in one cycle, the load wins and the credit is dropped,
  and a credit that arrives while the counter is full is dropped too. Such a
  credit can only be one that the partner sent before it saw this side's
  ready fall, for a slot that it has since emptied. A partner must send no
  credit later than that (Integration notes, section Ready and reset rules
  for partners).
* An input whose partner's ready is low flushes both VC buffers and drops
  arriving flits. If the head of a cut packet has already been granted, the
  input keeps that grant and sends a made-up tail with zero data, so the
  output VC downstream is released.
* An output whose partner's ready is low sends nothing. For the allocator it
  counts as free with full credits, and the output unit discards what it is
  granted, so the inputs that feed it keep draining and return their
  credits.

As an example, take a reset of one row alone while the other rows and the
cores keep running. Every ready of the row falls. Its partners stop sending
to it, clear their counters, flush what they hold from it and close any packet
of it that they had already forwarded. When the row leaves reset its readies
rise, the partners load full credits and the row loads full credits toward
them, so both sides start from empty buffers. Packets that were on the row's
links, or were sent to it while it was in reset, are lost. Where the head of
such a packet had already been forwarded, the next tile closes it with its
made-up tail, so the destination core receives a zero word in place of the
first missing data flit. Nothing sent after both sides are ready again is
lost.

Routing and virtual channels
----------------------------

Route compute works on the head in cycle 0 and gives the output port, the
output VC and, for a multicast, whether the tile also ejects a copy. It uses
the logical coordinates that the tile derives from ``tile_index`` and
``row_id`` (the map is in "Ports and registers", section Positions). The
folded ring keeps every X link within two tile pitches.

In each dimension the route takes d = (destination - own position) mod 8.
For d = 0 the packet is done with that dimension, for d of 1 to 4 it goes +,
and for d of 5 to 7 it goes -. ``CTRL.order`` picks which dimension is done
first, and the route order must be the same in every tile of the network.

Each ring has its dateline between logical positions 7 and 0. For X this is
the link around tile 0 (tile 1 west to tile 0 west), and for Y the link
between physical rows 1 and 0. A packet enters a ring on VC 0 and moves to
VC 1 on the hop that crosses the dateline. Dimension order breaks every cycle
between the rings, and the dateline breaks the cycle within each ring, so
unicast traffic cannot deadlock.

For example, under XY order a packet from logical (1, 2) to (6, 5) has
d = 5 in X and goes -. It takes the hops 1 to 0 on VC 0, then 0 to 7 and 7 to 6
on VC 1. It then turns into Y with d = 3 and goes + from 2 to 5 on VC 0.

Head check at the local input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The local input is the only place where heads are checked, because every
packet enters the network there. The checks and their counters are listed in
"Ports and registers" (section Malformed heads). A length field would not
help, since a faulty core may send more flits than it declares, so the input
counts flits instead. It forces ``tail`` onto the ``VC_DEPTH``-th flit of a
packet (the second at depth 2) and discards the rest up to the core's own
tail. The cut is decided in cycle 0 of that flit, before the flit enters its
buffer, so a packet never holds more slots downstream than the VC grant
assumed.

Allocation and multicast
------------------------

The allocator is separable and input first. Each input picks one of its two
VCs, and each output then picks among the inputs that chose it. A head also
needs its output VC, which it gets when that VC is unowned and its counter
equals ``VC_DEPTH``. The output VC then belongs to the packet until its tail
leaves. ``CTRL.arb`` selects static priority (``PRIO``, ties to the lower port
number) or round-robin. A data flit of a packet in progress goes ahead of
heads, both at its input and at its output, after multicast data flits and
reservations ("Ports and registers", section Two VCs of one input). Under
round-robin each output ranks the input VCs that wait for it, least recently
granted first, and an input whose two heads want the same output offers the
one ranked higher. The grant and the update of that order close in one
cycle, and this loop is one of the tile's two critical paths (see Critical
paths).

Multicast
~~~~~~~~~

A tile on a multicast's span must send each flit to the local output and to
one X output in the same cycle. A separable allocator cannot do this on its
own, because the two output arbiters may pick different inputs every cycle.
With two multicasts that both need the local output and X+, the local arbiter
could pick one and the X+ arbiter the other, forever. We therefore let the
local output decide first.

* The local output arbitrates among its requests. A multicast that wins it
  reserves it, but only while the multicast's next X VC is unowned and its
  counter equals ``VC_DEPTH``.
* The X output grants the reserving multicast ahead of its own arbitration, in
  the same cycle, so both grants are registered together.
* If the X condition fails, the reservation is dropped in that cycle and the
  local output serves other packets meanwhile.

Data flits of the multicast then need a switch slot on the X output only,
since the local output carries one packet at a time and is already theirs.

The condition on the X VC matters. Without it, a multicast could hold a local
output while it waits for credits, and two opposing multicasts can then close
a cycle through two local outputs. For example, take logical tiles 1 and 2
with full buffers. Multicast A in tile 1 holds tile 1's local output and waits
for tile 2's X+ input buffer, which holds a packet waiting for tile 2's local
output. That output is held by multicast B, which waits for tile 1's X- input
buffer, whose packet waits for tile 1's local output. The dateline VCs do not
help because the cycle runs through the ejection ports. Under the rule above
neither multicast holds a local output while it waits, so the packets in both
buffers eject and the cycle never closes.

A multicast must not visit a tile twice, so its X travel is at most seven
hops and it crosses the X dateline at most once. Under XY order the X travel
comes first, so a multicast is legal only in its own row. In another row its
span would pass the cores of the wrong row, and its last tile would need the
local output and a Y output together, which the crossbar does not offer.

Claims
~~~~~~

A multicast asks for the local output only in a cycle in which its X VC is
also free. If that VC frees only while the local output is busy, for instance
with two-flit writes in every other cycle, another head takes it each time
and the multicast waits without bound (Design review, section ECO 1 round,
finding F1). From release 1.2 a waiting multicast therefore claims its X VC.
Below, a multicast is one that ejects at this tile, and a head that needs only
the X output is a unicast or a multicast that passes this tile before its
span.

* A multicast head at the front of its input VC that wants the local output
  and X VC v claims v when no other claim holds it. Claims on v are given in
  the X output's own order, least recently granted first under round-robin.
  Every grant of the X output, a reservation's included, makes the granted
  input VC the most recent.
* Under static priority the claim on v is given again in every cycle, to the
  highest-ranked multicast that waits for v, the two VCs of one input least
  recently granted first. A claimant that never wins the local output
  therefore cannot keep v from a multicast that ranks above it.
* From the cycle after the claim is given, v counts as taken for every other
  head, unicast or multicast, on every input, the other VC of the claimant's
  own input included. Under static priority it counts as taken only for heads
  from inputs that do not rank above the claimant. Data flits of a packet that
  already owns v move as before.
* A claim ends when the claimant's head leaves, when its input is emptied
  because the partner's ready falls, and at reset. It never moves to another
  VC, and an input VC holds at most one claim.
* Under round-robin each X VC has a turn for heads that need only the X
  output. When a claimant's head leaves, the turn of v begins. While it lasts
  and such a head waits for v, v takes no new claim and no multicast that
  holds no claim. The turn ends when a head is granted v, and heads on the
  output's other VC do not end it. A claim that was given before the turn
  began keeps v. A claim that ends because its input is emptied begins no
  turn, and under static priority there are no turns.
* A reservation, once made, is held back by no claim and no turn. It ends, as
  before, when v is owned or short of credits, and the X output grants it
  ahead of its own arbitration.

Once v's owner has gone and its credits are back, v therefore stays free for
the claimant, which asks for the local output in every cycle in which that
output is free and wins it within the output's round-robin. The claimant never
holds the local output while it waits for v or its credits, and the
reservation rule above is unchanged, so the argument against two opposing
multicasts still holds. A claim holds no output. The credits of v can wait on
a claimant at the next tile, which waits for its own local output, but no
local output waits on the network while the cores complete writes without
waiting on their own injection ("Ports and registers", section Semaphores).
A ring of claims, one per tile, closes no cycle for the same reason, and the X
dateline breaks the ring of VCs as it does for unicasts. The cost is that v
idles while its claimant waits for the local output.

The turn bounds what claims take from the other heads. Without it, two inputs
that keep a multicast for v waiting can claim v in turn, each while v refills
after the other, and a unicast for v never finds it free (Design review,
section ECO 2 round, finding G2). With the turn, a head that needs only the X
output is passed by at most one claimant between two heads that v serves from
the output's own arbitration.

Each input VC has an open bit for each X VC, a register that its head's
request reads. The bit is loaded in every cycle from registered state: the
front registers, the buffer reads and the selects of the flits that cross the
crossbar (the previous cycle's grants), ``PRIO``, ``CTRL.arb``, the barrier
token's mask and the claim and turn registers. So no request of the
allocator loop gains a gate, and a head that arrives in an empty VC sees every
claim in its first allocator cycle. Once a head that needs only the X output
has waited for v in a turn, a head of any kind that arrives in an empty VC is
held for its first cycle. A multicast that arrives in the cycle in which the
first such head does is not held, and if it takes v its head ends the turn.
Such a head can therefore be passed by one multicast that holds no claim
before the claimants. The token's mask
(release 1.1) reaches the other heads through the open bits one cycle after
the reservation register loads, but a token that reserves already holds the
claim on its VC in that cycle unless another multicast holds it.
"Ports and registers" (section Arbitration) gives the cycles at the pins.

Under round-robin the wait of a multicast, from its first allocator cycle at
the front of its input VC until its head is granted, is at most W cycles::

   W = (2K + 2) L + (K + 1) (A + T)

where

* L is the credit loop of v, from a head's grant on v until v is free with
  ``VC_DEPTH`` credits again. It is ``VC_DEPTH`` + 7 = 9 on a folded X link
  whose receiver frees each slot at once. A receiver whose credit for a flit
  comes d cycles after that flit leaves on ``P_out`` gives L = d + 4.
* K is the number of claims on v given ahead of this multicast's, at most 7,
  one for each other input VC that the X output serves. Each one costs a loop
  for its own packet and a loop for the turn after it.
* A is the wait at the local output, with the other nine input VCs that feed
  it ahead of the multicast, each with a packet of ``VC_DEPTH`` flits and a
  cycle for its reservation, plus two cycles for the multicast's own
  reservation and a turn of the X output for its other VC. A barrier token
  ahead also waits for the core's writes, up to C + 3 cycles, where C is the
  core's write time, the cycles from a write on ``loc_wr_valid`` to its
  credit on ``loc_wr_credit``. So A = 9 (``VC_DEPTH`` + 1) + 2 + n (C + 3) =
  29 + n (C + 3) at depth 2, with n the tokens among the packets ahead.
* T is the multicast's own wait for the core, C + 3 cycles for a token, which
  waits for the outstanding writes, and for a multicast write, which waits
  for room in the core's write buffer.

The first term also allows for the packet that owns v when the multicast
arrives and for a head that takes v in the cycle in which the claim loads.
For example, three multicasts for X+ VC 0 that arrive together while a
unicast owns the VC and the core streams unicasts on it leave after about 9,
27 and 45 cycles. With the local output idle (A = 29, n = 0) and a core that
completes each write in one cycle (T = 4), the bounds are 51, 102 and 153.

At the pins the wait runs from the cycle in which the head is driven on
``P_in``, or the cycle after the previous packet on that input VC left if that
is later, to the cycle in which the head leaves on ``P_out``, and it is at
most W + 4. K is then the number of multicast heads seen leaving on v in that
window.

In the row, v's credits can wait on a claimant at the next tile of the span,
so L there includes that claimant's wait, and the waits add up along the
span. The row's bound is the sum of W over the span's tiles, each with L =
``VC_DEPTH`` + 7 plus the next tile's W, which grows so fast with the span
that no run of the row bench can reach it. What the row bench checks under
row-wide multicasts is that every multicast is delivered whole. Under
sustained row-wide multicasts in one direction the ring is also unfair, in
release 1.1 as in 1.2: each tile's X output shares its VCs between the
passing multicasts and the core's own, so the share left to a core falls
steeply with each tile upstream ("Integration notes", section Barriers under
load). A per-core count of the packets
that a core receives between a multicast's writes at two cores of its span,
which the first text of this release stated, therefore does not hold (Design
review, section ECO 2 round, finding H8).

Under static priority a claimant waits as long as higher-ranked inputs keep
the local output busy, which is the nature of that policy, and only the heads
from inputs that rank below it are kept off v.

Ejection
--------

The ejection unit takes one packet at a time from the local output. A data
flit becomes one write on ``loc_wr_*``, at consecutive word addresses from the
head's address. The unit keeps a credit counter for the core's four-entry
write buffer, and a write packet is granted the local output only while the
counter covers ``VC_DEPTH`` - 1 writes, so a granted packet never waits for
the core.

A barrier token adds its increment to one of sixteen 16-bit semaphores. The
core returns a write credit only when the data is in its memory, and a token
is applied only when the counter is back at 4, that is when every earlier
write is in memory. A flag therefore never reaches the core before the data
that it announces. A token that wins the local output before then waits in its
input VC buffer and holds the local output's reservation, so the local output
takes no other packet meanwhile. The outcome of two requests that meet on
one semaphore is given in "Ports and registers" (section Semaphores).

Fed from two inputs, the ejection unit takes one flit per cycle (1,000 flits
per 1,000 cycles, heads included). One link alone cannot keep it busy, since
at depth 2 a Y link brings at most 0.57 flits per cycle and a folded X link
0.44. Two folded X links together bring only 0.89, so they cannot keep it busy
either. Every other flit is a head at
depth 2, so the core receives at most one write in every two cycles.

Top level
---------

.. list-table:: Top-level modules
   :header-rows: 1

   * - Module
     - Function
   * - ``rtr_row``
     - eight tiles, X links, reset pipeline, scan threading, port buffers
   * - ``rtr_xlink_stage`` (x16)
     - one register stage for one direction of a folded X link, flit forward
       and credits back
   * - ``rtr_station`` (x8)
     - five 32-bit flit counters for its tile's outputs, a register stage on
       the configuration chain and one on the reset pipeline
   * - ``rtr_ahb_slave``
     - AHB-Lite slave with 32-bit words, wait states while the configuration
       chain answers

Physical tile p has logical X p/2 for even p and 7 - (p - 1)/2 for odd p.
Every link pair therefore passes exactly one tile, and it has one stage in
each direction at its midpoint.

.. list-table:: Folded X links
   :header-rows: 1

   * - Logical link
     - Tile sides
     - Passes
     - Strip
   * - 0 to 1
     - tile 0 east, tile 2 west
     - tile 1
     - south
   * - 1 to 2
     - tile 2 east, tile 4 west
     - tile 3
     - south
   * - 2 to 3
     - tile 4 east, tile 6 west
     - tile 5
     - south
   * - 3 to 4
     - tile 6 east, tile 7 east
     - around tile 7
     - south
   * - 4 to 5
     - tile 7 west, tile 5 east
     - tile 6
     - north
   * - 5 to 6
     - tile 5 west, tile 3 east
     - tile 4
     - north
   * - 6 to 7
     - tile 3 west, tile 1 east
     - tile 2
     - north
   * - 7 to 0
     - tile 1 west, tile 0 west
     - around tile 0
     - north

Each direction of a link pair carries 132 flit wires one way, two credit wires
back and one ready, so a link pair is 270 wires. A stage holds 134 flops for
its flit and credits, and the 16 stages hold 2,144.

Reset and configuration
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` enters one flop at the west end and then one flop in each station,
so every tile sees its reset two cycles after the pin and all tiles leave
reset together. With ``rst_n`` rising at the start of cycle r, the tiles'
readies rise at the pins in cycle r + 4. The AHB slave is reset straight from
the pin. Its address-phase registers and its pending-transfer flag therefore
capture a transfer in cycle r, which the reset pipeline would have missed. The
slave then holds ``ahb_hreadyout`` low until all eight tiles report
``cfg_rdy``.

The slave sits at the west end of the south strip. It reaches the tiles over a
configuration chain that runs east through the eight stations, with one
register stage per station in each direction. A request reaches tile k after
k + 1 stages, the tile answers two cycles after ``cfg_req``, and the answer
comes back through the same stages, so a tile register costs about 2k + 6
wait states. A station counter is read in the station without the tile's two
cycles. The exact count is not part of the interface.

Floorplan
---------

Tile floorplan
~~~~~~~~~~~~~~

The tile outline is square, and the final cell area is 52% of the core, since
the crossbar is wire-bound. Since RTL freeze the die is a fixed value of the
plan, 94.50 um square, derived from the final cell area of run tile-f2.

.. list-table:: Tile side from the final cell area
   :header-rows: 1

   * - Step
     - Figure
   * - final cell area with taps, run tile-f2 after its ECO
     - 4,526.7 um2
   * - core at 52%
     - 8,705 um2, a side of 93.30 um
   * - core rounded up to 346 rows of 0.27 um
     - 93.42 um
   * - die, with a 0.54 um margin on each side
     - 94.50 um (8,930 um2, 1,750 sites of 0.054 um)

Before the freeze the floorplan sized the core from each synthesis: it took
the synthesized cells without the synthesis buffers (3,322.2 um2 at depth 2),
the scan flops in place of the plain ones (+384.4 um2), one buffer a port bit
(+110.0 um2) and an allowance of 16% for placement repair, the tree, hold
repair and routing repair. That gave 4,427.3 um2 and a die of 93.42 um (run
tile-f2), and the floorplan still prints it beside the fixed die. The
allowance was 5% until the first routed run (tile-f1), where the tree and
hold repair took the tile from 51.6% to 59.8%, mostly in pairs of plain
buffers on the scan hops, where a QN is wired straight to the next SI. Hold
repair now also uses the kit's delay cells. At 94.50 um the stitched tile
fills 44.1% of its core (run tile-f3), inside the placed band of 42% to 48%
that leaves room for the 16%.

.. list-table:: Tile pins by edge
   :header-rows: 1

   * - Edge
     - Signals
     - Pins
     - Layers
     - Use
   * - north
     - ``loc_*`` (132 in, 2 credit, 2 ready, 145 write port, 1 write credit,
       16 flags, 16 clears)
     - 314
     - M3, M5
     - about a third
   * - south
     - ``yp_*`` and ``ym_*`` (270 each), ``cfg_*`` (74), scan (33),
       ``clk``, ``rst_n``, ``tile_index``, ``row_id``
     - about 660
     - M3, M5
     - about 70%
   * - east, west
     - ``xe_*`` or ``xw_*``, over the middle 60 um of the edge
     - 270 each
     - M4
     - about 85%

Pin use assumes one pin every four tracks (144 nm on M3, 192 nm on M5 and M4).
The south edge loses the 10.5 um of the keep-out and its margin and has 78 um,
which gives about 950 slots on M3 and M5 for its 660 pins, so it is the tight
edge. The X pins need 52 of their 60 um on M4.

The input units sit by their ports, and the allocator and crossbar sit in the
centre, where the wiring is densest. A 10 x 10 um keep-out at the southwest
corner, for the chip's process and voltage monitor, has a placement blockage
and routing blockages on M1 to M4, and no pin lies in it. Signals route up to
M6.

Row floorplan
~~~~~~~~~~~~~

The tiles stand in one row with 12 um channels. A north strip above them
carries the four northern X link pairs, their stages and the buffers of the
``loc_*`` ports. A south strip below them carries the four southern link
pairs, their stages, the stations, the ``yp_*`` and ``ym_*`` buffers and the
AHB slave at the west end. The AHB, scan, ``row_id`` and ``rst_n`` pins are
on the west edge, and ``clk`` is at the middle of the south edge.

.. list-table:: Row outline at depth 2
   :header-rows: 1

   * - Dimension
     - Derivation
     - Figure
   * - width
     - 8 tiles of 94.50 um on a pitch of 105.984 um (tile plus 12 um, rounded
       down to the 0.576 um track grid), so channels of 11.484 um. The first
       tile stands 10.944 um from the west edge, the channel rounded down to
       the grid, so that the tiles' pins stay on the row's tracks, and the
       east end keeps 12.02 um for the links around tile 7
     - 859.356 um
   * - height
     - 94.50 um of tile, a south strip of 25.92 um (three 8.64 um steps of the
       M4 and M6 grid), and a north strip of at least 21 um, up to whole rows
       (21.06 um)
     - 141.48 um

These are the figures of the floorplan of run row-f2. Run row-f1 had a tile of
93.42 um, a pitch of 105.408 um and a die of 855.25 x 140.4 um. The placed
rows of the trial netlist were runs row-r1 (depth-3 tile) and row-r2 (89.1 um
tile, 818.1 um wide).

In a strip the link pairs do not overlap along x (each runs over one tile), so
a strip carries one link pair at any point, 270 wires. The south strip also
carries the configuration chain (74 wires) and the scan threading, and holds
the stations, so it is the taller one.

Each channel carries one link pair north and one south. Since the X pins are
spread over the middle 60 um of the tile edge, the wires of one pair run down
from their pins while those of the other run up, and any horizontal cut
through the channel crosses about 270 vertical wires. An 11.5 um channel has 319
tracks on M3, 239 on M5 and 179 on M7, about 700 after the M7 straps, so it is about
40% full.

The row routes signals up to M7, and M8 and M9 carry power only.

Power
-----

Each tile has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The row feeds those pins from M7 and carries M8 and M9 to the bumps.

.. list-table:: Row power grid (run row-ir1)
   :header-rows: 1

   * - Layer
     - Where
     - Straps
     - Pitch of each net
     - Share of the layer
   * - M7
     - over each tile
     - 0.544 um
     - 2.176 um
     - 50%
   * - M7
     - strips and channels
     - 0.544 um
     - 5.76 um
     - 19%
   * - M8, M9
     - whole block
     - 1.6 um, 1.04 um apart
     - 5.2 um
     - 62%

The tiles route nothing on M7, so the grid over each tile takes half of that
layer. Its straps land on every M6 supply pin of the tile and connect to every
M8 strap above. In the strips and channels the row has its own M1 and M2
rails, 18 nm wide, which are fed only where an M7 strap of their net crosses
them, so the M7 pitch there sets the drop at the strips' clock buffer
clusters. At 5.76 um no strip cell is more than 2.9 um of rail from a strap of
its net, and each of the rows of about 8 um that the channels hold beside a
tile corner gets a strap of each net. The row's signals used about 7% of the
M7 tracks in the strips and channels (run row-f1). M8 and M9 carry nothing
else, and every bump pad covers three or four M9 straps of its net. The M9
straps are the block's supply pins.

Bumps lie on a 40 um grid over the whole block, VDD and VSS in a checkerboard.
The block's area is worth about 76 bump sites, and the analysis grid places 63
of them in 21 columns of three, 32 for VDD and 31 for VSS (Integration notes,
section Power pins and bumps). A tile's
footprint covers about 4.9 sites, which is the requirement's two bumps per
rail per tile. In the analysis each bump is a set of feed points on the M9
straps of its own net under a 20 x 20 um pad.

The first power estimate at virus load, at TT, is about 25 mW a tile and 245
mW for the block, which is about 350 mA at 0.7 V.

Power virus
~~~~~~~~~~~

Power and IR drop are signed off at virus load, which is the run named
``workload`` in the bench of each level. A run is a power virus when it meets
all of the following.

* It lasts at most 20,000 cycles.
* Every input of every tile streams packets of the maximum length, at
  ``VC_DEPTH`` = 2 a head and one data flit. Every partner that drives an
  input of the level always has a packet waiting and sends a flit in every
  cycle in which it holds a credit.
* The data alternates between two complementary patterns from one data flit
  of an input to the next, across packet boundaries (for example 0x5555...5
  and then 0xAAAA...A), so that every data bit toggles at every data flit.
* Every head is a row-wide multicast. It is a write with ``mcast`` = 1 and
  ``mc_len`` = 7 whose span begins where the packet enters its destination
  row (``dest_x`` equal to ``src_x``), so every tile of that row writes it to
  its core.
* ``CTRL.cg_force`` is set in every tile, so every clock gate is open.
* ``CTRL.order`` is YX in every tile, the order under which a multicast that
  arrives from a Y link is legal.

Its data is checked like that of any other run.

The sign-off command runs the workload again on each level's final netlist,
without cell delays, so glitch power is left out. Its power and IR checks take
their activity from that run. In the row's checks every tile counts with the
power of the tile's own run, so the row's run sets the activity of the row's
own cells only. The flat IR script reads the same power per instance for both
levels. The sign-off of runs tile-f2 (after the ECO) and row-f1 gave 23.4 mW a
tile and 203.0 mW for the block at TT, 15.7 mW of it in the row's own cells.

``make virus-check`` reads the activity that sign-off recorded for each level
and reports the length of the run and its toggle rate, the mean number of
toggles per net and cycle over the nets of the flit data ports and over all
nets. It fails when a run is longer than 20,000 cycles, when the activity is
missing or cannot be read, when a data net of a port that carries flits never
toggles, and when an input's data nets toggle less often than alternating
data would make them (one toggle per data flit). ``make virus-check-fails``
shows each of these four cases.

The benches count data flits per input and store the pattern with the packet,
so the data alternates across packet boundaries and the scoreboards still
check every flit. The figures below are from the power check run again on the
final netlists of runs tile-f2 and row-f1 with these benches.

.. list-table:: Virus runs on the final netlists of runs tile-f2 and row-f1
   :header-rows: 1

   * - Figure
     - Tile
     - Row
   * - bench run
     - ``+test=workload``
     - ``+test=workload +seed=10``
   * - cycles
     - 17,059
     - 17,673
   * - toggles per net and cycle, data nets
     - 0.400 (1,280 nets)
     - 0.065 (16,384 nets)
   * - toggles per net and cycle, all nets
     - 0.199 (30,496 nets)
     - 0.054 (44,011 nets)
   * - data nets that never toggle
     - none
     - 4,096, all on Y outputs, which carry no flit
   * - cycles with a flit at an input
     - 23% to 39%
     - 0.1% to 6.9% at the row's pins, 12% to 20% at the tiles' X inputs
   * - clock gates
     - all 20 open on 99.92% of clock edges
     - in the tiles, ``CTRL.cg_force`` written and read back in all eight
   * - power at TT
     - 23.6 mW
     - 203.0 mW, each tile counted at the 23.4 mW of run tile-f2

Both runs meet the definition. The row's run keeps a packet waiting at each
of its 24 inputs and sends whenever it holds a credit, but the row takes up
row-wide multicasts slowly and unevenly: the inputs of tiles 0 and 1 carry a
flit in 0.1% of cycles and those of tiles 6 and 7 in 3.4% to 6.9%. Since
every packet of the row's run ends in the row, its Y outputs stay idle. The
row's own cells are 15.7 mW of its power, so the tiles' figure, from the
tile's own run, is the one that matters for IR.

IR drop
~~~~~~~

Static drop is linear in current, so the limit of 3% at 1.25 times virus power
is 2.4% at virus power. The two levels' drops add along the supply path.

.. list-table:: IR budget
   :header-rows: 1

   * - Part
     - Share at virus power
     - At 1.25 times
     - Checked by
   * - tile, from its M6 pins to the cells
     - 0.8%
     - 1.0%
     - tile sign-off
   * - row, from the bumps to the tile pins
     - 1.6%
     - 2.0%
     - row sign-off
   * - sum of both grids
     - 2.4%
     - 3%
     - flat IR script

The row gets the larger share because its grid carries the current of all
eight tiles from the bumps, while a tile's grid carries only its own. On a
copy of row-f1's routed database with the grid above, the row's sign-off drop
check read 0.66% on VDD and 0.74% on VSS at virus power (run row-ir1). The
flat script has not been run on that grid.

Neither level counts the run along a tile's M6 pin between two M7 straps. For
a strap pitch L this drop grows as L squared. At a 40 um pitch it would be
about 1.3% at 1.25 times virus power, and at the 2.176 um of the grid over the
tiles it is 1.3% x (2.176 / 40)^2 = 0.004%, small against the margin that run
row-ir1 leaves under the row's share. The flat script sees this run as well,
and it is the check that binds.

The keep-out cuts the M1 and M2 rails at one corner of every tile, where the
allocator's timing is also tightest. Hot spots there are cleared with local
straps and vias and by spreading clock buffers, and each is recorded with its
drop before and after.

Clocking and timing
-------------------

There is one clock, ``clk``, in both modes. In ``func`` it runs the fabric and
the AHB slave at 888.9 ps. In ``shift`` the tester drives the same port at
5 ns with ``scan_en`` high. Setup uncertainty is 27 ps and hold uncertainty
8 ps in both modes, with 5% OCV at every corner. Setup is signed off at SS
(0.63 V, 100 C), and hold at SS and FF. After uncertainty and derate about
820 ps of the period remain for a register-to-register path.

Skew is held to 80 ps within a tile and 100 ps across the block. The row's
clock tree is built against the tile's insertion delay, taken from the tile's
Liberty view, so that the tile's port registers and the row's own flops are
balanced.

The X link segments need more than that. A segment from a stage to a tile's
port register is 110 to 150 um of wire with little logic, and has about 75 ps
of data delay at FF. It therefore tolerates only about 45 ps of late capture
clock, less than the block's skew allows. Fixing hold with buffers would take
two or three a bit, 4,300 to 6,400 cells. Instead the stage flops are balanced
to the tiles' X port registers within 20 ps.

Clock trees
~~~~~~~~~~~

The tile's tree is built from ``clk`` at the middle of the south edge with
BUFx8 to BUFx12 leaves and a BUFx16f root, sized for M5 wires. The tree
builder gives the 20 slot clock gates a tree of their own and delays the
2,673 ungated flops to match. A gate's clock therefore arrives about 150 ps
before the registers that drive its enable, and those enables were the worst
setup paths right after the tree (run tile-f1). The X port registers sit at
215 ps at SS (run tile-f2).

Hold repair uses the kit's HB delay cells as well as buffers. A scan hop is a
QN wired straight to the next SI, and with plain buffers most hops needed two.

The row's distribution is drawn from its floorplan (``flow/row/clock_trunk.tcl``).
An H-tree of BUFx16f runs along the middle of the south strip from ``clk``:
one buffer at the centre of the eight tile clock pins, a repeater in each
211 um half, buffers at the centre of each group of four pins and of each
pair, and a BUFx12 tap under each tile's clock pin. Mirror runs have equal
lengths (211, 105 and 53 um), so the tile pins arrive together. Each tap also
drives one chain of BUFx12 for each strip to a leaf driver at the centre of
that tile pitch's registers, and the tree builder only clusters the registers
under these twelve leaves (eight in the south strip, four in the north).

The registers of a tile sit behind the tile's own tree, 212 ps after its clock
pin at SS and 133 ps at FF (its X port registers, measured from the pin on
the tile's database). A branch made of the same kinds of buffers, and long
enough to match that at SS, matches it at FF and TT as well. The chain
lengths and then the buffer sizes are set per leaf
(``flow/row/clock_balance.tcl``) until each leaf's X link stage flops meet
the X port registers of the tiles that they talk to at SS and at FF. Clock
nets route on M5 and M6 only, the layers of the tree's wire model, so that
mirror runs stay alike. Nothing on the clock is dont_touch.

``scan_en`` has a distribution of its own along the strips, built before
timing repair, since the functional mode's case analysis hides the net from
repair: a buffer at the pin, one chain of drivers along each strip and a BUFx4
for every 24 loads. Run row-c1 gives the figures of the tree at global
route.

Port budgets
~~~~~~~~~~~~

The tile's port budgets follow from the row's. Each is both an input and an
output delay at the tile pin.

.. list-table:: Tile port budgets (func mode)
   :header-rows: 1

   * - Tile ports
     - Row budget at the row pin
     - Row's share between its pin and the tile pin
     - Tile budget
   * - ``loc_*``
     - 310 ps
     - 60 ps, port buffer and north strip
     - 370 ps
   * - ``yp_*``, ``ym_*``
     - 450 ps
     - 60 ps, port buffer and south strip
     - 510 ps
   * - ``xe_*``, ``xw_*``
     - none, internal
     - stage flop and a 110 to 150 um segment
     - 250 ps
   * - ``cfg_*``, ``rst_n``
     - none, internal
     - station flop and its segment
     - 250 ps

This leaves 352 ps inside the tile for a Y path between pin and register, and
more for the others. The tile's link ports go straight to and from registers,
so these paths are short.

Critical paths
~~~~~~~~~~~~~~

.. list-table:: Tile critical paths at SS
   :header-rows: 1

   * - Path
     - Estimate
     - Available
   * - allocator: requests, grant, priority update
     - about 700 ps
     - about 820 ps
   * - crossbar: buffer read, 5-way select with multicast fan-out, output
       register
     - about 450 ps
     - about 820 ps

Both sit in the centre of the tile. SLVT cells, at most 28% of the cells, are
spent on these paths first, and LVT is used everywhere else.

The first trial placement missed setup, and the allocator loop was
restructured before the second (see Size).

Test
----

Scan is full scan with mux-D flops (SDFH cells, QN only, so a chain inverts at
every flop). A tile's 5,272 flops form 16 chains of about 330. The row threads
each chain through four tiles, chains 0 to 15 through tiles 0 to 3 and chains
16 to 31 through tiles 4 to 7, and adds its own flops (about 4,200, mostly the
stages and the station counters) at the chain ends. The block thus has 32
chains of about 1,450 flops, which load in about 7.3 us at 200 MHz.

Clock gates are ICG cells behind ``rtr_clock_gate``, with ``scan_en`` on the
test enable, so every gated flop shifts.

Size
----

Trial synthesis of the tile with ORFS, on LVT cells at SS, gave the counts
below (run tile-d). They include the synthesis buffers.

.. list-table:: Tile at trial synthesis
   :header-rows: 1

   * - ``VC_DEPTH``
     - Cells
     - Area (um2)
     - Flops
   * - 2
     - 25,486
     - 3,484.5
     - 5,272
   * - 3
     - 30,762
     - 4,295.9
     - 6,630
   * - 4
     - 36,284
     - 5,120.8
     - 7,992

Depth 2 comes nearest the requirement's estimate of about 24,000 cells a
tile, and we chose it. With it we accept a payload share of one half in place
of the planned two thirds, while a folded X link still carries a full packet
on each VC every nine cycles (see Throughput). The placements made before that
choice used depth 3.

.. list-table:: Trial placements at depth 3
   :header-rows: 1

   * - Run
     - Level
     - Outline
     - Cells
     - Setup WNS at SS
     - Note
   * - tile-t1
     - tile
     - 100.7 um
     - 29,594 after synthesis
     - -115 ps
     - early RTL
   * - tile-t2
     - tile
     - 98.28 um
     - 31,172 placed
     - -5.3 ps
     - allocator loop restructured, utilization 51.5%, hold +4.9 ps at FF,
       ideal clocks
   * - row-r1
     - row
     - 910.2 x 147.7 um
     - about 29,500 placed, the row's own
     - +10.6 ps
     - depth-3 tile views, taps not counted, ideal clocks

The depth-2 placements are run tile-t3 and run row-r2.

Measured sizes
~~~~~~~~~~~~~~

The requirement's cell counts (about 24,000 a tile, 12,000 at the top and
204,000 placed cells for the block) were estimates until trial synthesis. The
plan now takes the sizes that the implementation measured, below. They count
standard cells and leave out fill, taps and endcaps. Synthesized is the netlist
of the flow's synthesis, placed is the database after detailed placement and
before the clock tree, and final is the routed database, for the tile after
its ECO.

.. list-table:: Cells at depth 2 (runs tile-f2 and row-f1)
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Placed
     - Final
   * - tile (run tile-f2)
     - about 24,000
     - 25,635
     - 26,478
     - 30,281
   * - row's own cells (run row-f1)
     - about 12,000
     - 20,849
     - 28,908
     - 34,613
   * - block, eight tiles and the row
     - about 204,000
     - 225,929
     - 240,732
     - 276,861

The synthesized counts include the synthesis buffers (2,438 in the tile and
1,422 in the row), which global placement removes, all but 24 of the row's.
Without them and the tie cells, synthesis gives 23,196 cells a tile and 19,425
in the row, 204,993 over the block. That last figure is the one that the
sign-off command reports for all levels, and it is not a placed count.

.. list-table:: Cells of the final databases by cause
   :header-rows: 1

   * - Group
     - Tile (run tile-f2)
     - Row (run row-f1)
   * - scan flops
     - 5,273
     - 4,205
   * - inverters on a flop's QN
     - 1,917
     - 3,163
   * - other synthesized logic
     - 16,006
     - 12,105
   * - port buffers
     - 1,492
     - 6,918
   * - hold cells on scan hops
     - 1,912
     - 979
   * - other hold cells
     - 927
     - 4,255
   * - repair buffers, placement to ECO
     - 1,394
     - 2,661
   * - clock tree
     - 1,360
     - 327
   * - total
     - 30,281
     - 34,613

The kit's scan flops have only a QN output, so synthesis puts an inverter
behind every flop whose true value is used. In the synthesized netlists 1,917
of the tile's 2,477 inverters and 3,163 of the row's 3,552 sit directly on a
QN. Every port bit gets one buffer, 1,460 on the tile's functional pins and 32
on its scan pins, and 6,918 on the row's pins.

Scan swaps each flop for a scan flop one for one, so it adds area (384 um2 in
the tile) rather than cells. It adds cells through hold repair, because a
scan hop wires a QN straight to the next SI. Hold cells are counted here by
the flop or pin that they lead to through buffers and delay cells. The
tile's other hold cells lead mostly to the D inputs of its flops. In the row,
2,467 lead to the tiles' ``loc`` and Y inputs and 1,377 to the X link stage
flops. The repair's own messages give lower counts (2,168 hold buffers
in run row-f1), so these figures are taken from the databases.

The tile's clock tree contains 540 dummy loads that the tree builder adds to
balance its leaves. The other synthesized logic includes the tile's 20 clock
gates and, in the row, 24 tie cells and the 24 synthesis buffers that stay.

The tile's logic without the synthesis buffers (23,196 cells) stays within
its estimate, and what the flow adds takes it over: 7,085 cells of hold
repair, port buffers, clock tree and repair buffers. The row's own logic is
already above its estimate after synthesis, and its port buffers, hold cells
and QN inverters make up 15,315 of the 22,613 cells by which it exceeds it.

What the flow adds carries no function of its own, and no logic was added to
reach an estimate or removed to meet one. The counts above are therefore the
sizes that the floorplans and the power grid are planned for.

Verification figures
--------------------

The benches report three figures, and the sign-off configurations hold their
limits. The last column is the bench result at depth 2 (run bench). The limit
on ``bench_xvc_packet_cycles`` is the requirement's ten cycles, which depth 2
meets with ``VC_DEPTH`` + 7 = 9 (see Credit loop).

.. list-table:: Bench figures
   :header-rows: 1

   * - Figure
     - Level
     - Limit
     - Definition
     - Depth 2
   * - ``bench_head_latency_cycles``
     - tile
     - at most 4
     - cycles from input link register to output link register for an
       uncontended head
     - 3
   * - ``bench_eject_flits_per_kcycle``
     - tile
     - at least 1000
     - flits into the ejection unit (heads and data) per 1,000 cycles, over
       whole packets in steady state, fed from two inputs
     - 1000
   * - ``bench_xvc_packet_cycles``
     - row
     - at most 10
     - cycles between heads on one VC of a folded X link under saturation
     - 9

The power-virus run of each level is defined under Power (section Power
virus).
