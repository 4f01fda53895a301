Ports and registers
===================

This page gives everything that can be seen at the pins of ``rtr_tile`` and
``rtr_row``: the link protocol, the packet format, the ejection write port,
the register maps and the behaviour around reset. A testbench can be written
from it alone. ``VC_DEPTH`` (flits per virtual channel) is 2 in this release.
Wherever this page gives a number in terms of ``VC_DEPTH`` the rule holds for
the allowed range of 2 to 4.

All signals are synchronous to the rising edge of ``clk``. "Cycle n" is the
clock period that ends with rising edge n. An input is sampled at the edge that
ends the cycle in which it is driven, and every output listed as registered
changes only just after an edge.

Link ports
----------

A tile has five link ports. Each has an incoming flit link, an outgoing flit
link (the local port has the ejection write port instead, see below), credit
wires for each direction and a ready level for each side.

``P`` stands for ``loc``, ``xe``, ``xw``, ``yp`` or ``ym``.

.. list-table:: Signals of one link port (tile view)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``P_in_valid``
     - in
     - 1
     - a flit is on the incoming link in this cycle
   * - ``P_in_head``
     - in
     - 1
     - the flit is a head flit
   * - ``P_in_tail``
     - in
     - 1
     - the flit is the last of its packet (a one-flit packet has head and tail)
   * - ``P_in_vc``
     - in
     - 1
     - virtual channel of the flit
   * - ``P_in_data``
     - in
     - 128
     - flit payload
   * - ``P_in_credit``
     - out
     - 2
     - registered; bit v is a one-cycle credit for one freed slot of VC v
   * - ``P_out_valid``, ``P_out_head``, ``P_out_tail``, ``P_out_vc``, ``P_out_data``
     - out
     - 1, 1, 1, 1, 128
     - registered outgoing flit link (not on ``loc``)
   * - ``P_out_credit``
     - in
     - 2
     - credits returned by the receiver of the outgoing link (not on ``loc``)
   * - ``P_rdy``
     - out
     - 1
     - registered ready level of this side of the port
   * - ``P_peer_rdy``
     - in
     - 1
     - ready level of the partner

The tile's X links are named by side: ``xe`` faces east and ``xw`` west. The
tile works out which of them is logical X+ from ``tile_index`` (see Routing).

Credit flow control
~~~~~~~~~~~~~~~~~~~

Each virtual channel of each input has ``VC_DEPTH`` flit slots. A sender keeps
one credit counter per VC of its outgoing link and may send a flit on a VC only
while that counter is above zero. The receiver returns one credit on
``P_in_credit[v]`` for each slot of VC v that it frees, at most one per VC per
cycle. The credit is driven in the cycle in which the flit crosses the
crossbar. For an uncontended flit driven on ``P_in`` in cycle c, the credit is
on ``P_in_credit`` in cycle c + 3 and the flit on an output in cycle c + 4.

Flow control is virtual cut-through. A packet is at most ``VC_DEPTH`` flits
long, and a sender starts a packet on a VC only when that VC's counter equals
``VC_DEPTH``, that is when the whole downstream buffer is free. Once a head
has been sent on a VC, the rest of that packet follows on the same VC before
any other packet uses it. Flits of two packets never interleave within one VC.
Packets on the two VCs of one link may interleave flit by flit.

Ready levels
~~~~~~~~~~~~

Every side of every port drives a ready level. ``P_rdy`` is high while the
logic behind the port is out of reset. It is low in every cycle in which the
tile's logic is held in reset and in the cycle that follows (see Reset
timing).

A sender holds its credit counters for a link at zero while the partner's
ready, as seen through the sender's input register, is low. At the end of the
first cycle in which its own ready is high and it sees the partner's ready
high, it loads every counter of that link with ``VC_DEPTH``. It clears them
again as soon as it sees the partner's ready low. No credit is ever sent as a
burst at reset release. Credits that arrive before the counters are loaded are
ignored.

A party that first sees its partner's ready low at its pin in cycle f drives
no flit and returns no credit on that link after cycle f + 1. Credits for flits granted before it saw
the drop may still arrive in cycles f and f + 1, and the sender ignores them
because its own ready is low in those cycles, so no credit is counted twice
after a short reset.

A receiver that sees its partner's ready low empties the VC buffers of that
link, drops every flit that arrives on it and returns no credits for them.
A packet whose head had already been forwarded by the time it is cut is
closed by a tail flit that the receiver makes itself, with all-zero data, so
that the path downstream is released. The destination core therefore receives
a zero word in place of the first missing data flit. The closing tail takes
no buffer slot, so every credit that the partner loads after its reset stands
for a free slot. The cut is counted in ``STATUS.cut``.

A sender that sees its partner's ready low discards, instead of sending, the
remaining flits of every packet that was in progress on that link and every
packet whose head is granted that link up to and including the cycle in which
the partner's ready rises at the pin (a head is granted two cycles after it is
driven on ``P_in`` at the earliest). The discard of a
packet lasts until its tail, even when the ready returns before that. Nothing is sent
on a link while the partner's ready is low, so the first flit that a partner
receives after it leaves reset is always a head.

Together these rules mean that a reset of any one party, however its release
is offset from the others, loses only the packets that were on the links into
or out of the party at the time and packets sent to it while it was in reset.
No packet sent after both sides are ready again is lost or corrupted, and no
credit is lost or duplicated.

Reset timing
~~~~~~~~~~~~

``rst_n`` is active low and synchronous. The tile registers it once, so its
logic is in reset in cycle n + 1 when ``rst_n`` is low in cycle n. The reset
acts in every cycle in which it is held, whatever the traffic.

.. list-table:: Tile reset sequence (``rst_n`` rises at the start of cycle r)
   :header-rows: 1

   * - Cycle
     - What happens
   * - r
     - ``rst_n`` is high, the tile logic is still held in reset
   * - r + 1
     - the logic runs; every ``P_rdy`` is still low
   * - r + 2
     - every ``P_rdy`` and ``cfg_rdy`` is high; a flit driven in this cycle is
       accepted
   * - r + 3
     - the tile may drive its first flit or credit from this cycle on

A partner that sees ``P_rdy`` high at edge r + 2 may load its credits and drive
a flit in cycle r + 3. The tile accepts flits from cycle r + 2, so the earliest
flit that a rule-following partner can send is accepted. A flit that arrives
while ``P_rdy`` is low is dropped, and no credit is returned for it.

On entering reset, the outputs still show in the first cycle in which the logic
is held in reset what was registered at the edge before, a flit or a credit
among it. From the next cycle on, every valid and credit output is low until
the tile leaves reset. A partner should drop a flit that it receives while it
sees ``P_rdy`` low.

Packets
-------

A packet is a head flit followed by up to ``VC_DEPTH`` - 1 data flits. The last
flit has ``tail`` set. There are two kinds of packet.

* A write packet carries up to ``VC_DEPTH`` - 1 data flits of 128 bits. The
  ejection unit writes them to consecutive word addresses of the destination
  core, starting at the head's address. A write packet with no data flits is
  legal and writes nothing.
* A barrier token is a single flit (head and tail) that adds an increment to
  one of the destination core's sixteen semaphores.

.. list-table:: Head flit fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - ``kind``
     - 0 write, 1 barrier token, 2 and 3 are not defined
   * - [2]
     - ``mcast``
     - 1 for a path multicast along X
   * - [3]
     - ``mc_dir``
     - direction of the multicast's X travel, 0 for X+ and 1 for X-
   * - [6:4]
     - ``dest_x``
     - logical X of the destination (first tile of a multicast span)
   * - [9:7]
     - ``dest_y``
     - logical Y of the destination row
   * - [12:10]
     - ``mc_len``
     - tiles in the span after the first one (0 to 7)
   * - [15:13]
     - ``src_x``
     - logical X of the source, written by the source tile
   * - [18:16]
     - ``src_y``
     - logical Y of the source, written by the source tile
   * - [31:19]
     - reserved
     - carried unchanged, except as said for ``src_x`` and ``src_y``
   * - [47:32]
     - ``addr``
     - write: word address in the destination core
   * - [35:32]
     - ``sem``
     - barrier token: semaphore index
   * - [63:48]
     - ``inc``
     - barrier token: increment
   * - [127:64]
     - reserved
     - carried unchanged

The local input overwrites ``src_x`` and ``src_y`` with the tile's own
position, whatever the core wrote there. No other field is changed on the way.

Routing
-------

Positions
~~~~~~~~~

The X ring is folded. Physical tile p (``tile_index``) has logical X of p/2
for even p and 7 - (p - 1)/2 for odd p, so the ring in physical order is
0, 7, 1, 6, 2, 5, 3, 4 and in logical order visits physical tiles
0, 2, 4, 6, 7, 5, 3, 1. On even tiles X+ is the east side (``xe``) and on odd
tiles the west side (``xw``). The Y ring is folded the same way: ``row_id`` is
the physical row, and logical Y follows the same map. Both Y ports leave by the
south edge, so only the logical names Y+ (``yp``) and Y- (``ym``) matter here.

.. list-table:: Physical tile, logical X, X+ side
   :header-rows: 1

   * - ``tile_index``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - logical X
     - 0
     - 7
     - 1
     - 6
     - 2
     - 5
     - 3
     - 4
   * - X+ side
     - east
     - west
     - east
     - west
     - east
     - west
     - east
     - west

Unicast
~~~~~~~

Routing is dimension ordered. ``CTRL.order`` selects XY (X first) or YX
(Y first). In each dimension a unicast packet takes the shorter way round the
ring, and the + direction when both ways are four hops. When both coordinates
match the tile's own, the packet leaves by the local output.

Virtual channels
~~~~~~~~~~~~~~~~

Each ring has a dateline between logical positions 7 and 0. A packet enters
each ring (from the local input, or when it turns from one dimension into the
other) on VC 0. It moves to VC 1 on the hop that crosses the dateline and stays
on VC 1 for the rest of that ring. The VC bit of a flit on a link is the VC
that it occupies in the receiving buffer. The VC that a core chooses on
``loc_in_vc`` only selects the local input buffer.

Multicast
~~~~~~~~~

A multicast packet (``mcast`` = 1) first reaches the destination row, then
travels along X in direction ``mc_dir`` only. The span is ``mc_len`` + 1 tiles
long and starts at ``dest_x``. Every tile of the span writes the packet to its
own core and, unless it is the last tile of the span, forwards it along X in
the same cycle. Tiles before the span only forward it.

* Under YX order the packet first takes the shorter way along Y to
  ``dest_y``, then the X travel above.
* Under XY order a multicast is legal only when ``dest_y`` equals the source's
  own logical Y.

The X travel, from the source's X to the end of the span, must be at most
seven hops, so that no tile is visited twice. For example, a row-wide
multicast from logical X 5 has ``dest_x`` = 5 and ``mc_len`` = 7. It is written
to the source's own core and to the other seven, and crosses the dateline once.

Malformed heads
~~~~~~~~~~~~~~~

The local input checks every head. It drops the whole packet (every flit up to
its tail, a head among them, which is not counted in ``STATUS.cut``), returns
the credits of the dropped flits and adds one to ``STATUS.dropped`` when the
head

* has ``kind`` 2 or 3,
* is a barrier token without ``tail`` set,
* is a multicast whose X travel is longer than seven hops, that is
  ((``dest_x`` - own X) mod 8 in direction ``mc_dir``) + ``mc_len`` > 7,
* is a multicast with ``dest_y`` different from the own logical Y under XY
  order.

A packet from the core is cut at its ``VC_DEPTH``-th flit or at a head,
whichever comes first. A packet that has no tail by its ``VC_DEPTH``-th flit
is cut there. The tile sets ``tail`` on that flit, drops every later flit up
to and including the core's own tail, returns their credits and adds one to
``STATUS.cut``. The flits after the cut never leave the tile.

A head that arrives while a packet is open on its VC (its head taken, its
tail not yet) is taken as a data flit of that packet. The tile clears its head
bit and sets ``tail``, so the head closes the open packet and leaves with that
packet's route. The rest of the head's own packet is dropped up to and
including its tail, every credit is returned, and ``STATUS.cut`` counts one
for the cut packet. A head that carries ``tail`` itself closes the open packet
in the same way, and nothing is dropped after it. Such a head is not a head
any more, so it is not checked, its ``src_x`` and ``src_y`` are left as the
core wrote them, and a malformed one closes the open packet like any other
and is not counted in ``STATUS.dropped``.

The core sees the following. The open packet is delivered whole, with the 128
bits of the later head as its last data flit, so a write packet writes them in
every core that it reaches, at ``addr`` + k - 1 for position k (see Local
output and ejection). The later head's own packet is not delivered anywhere.
Every flit that the core sent gets its credit back, the closing head when it
crosses the crossbar and each dropped flit as it is dropped. For example, a
core sends on ``loc`` VC 0 a write head for X+ without ``tail`` and then, as
the second flit, a head for Y+ with ``tail``. The second head becomes the data
flit of the write and is written at the write's ``addr``, nothing leaves
toward Y+, both credits return and ``STATUS.cut`` counts one. If the
partner's ready falls after the closed packet's head has left and before its
last flit has, the flush closes it with a made-up tail and counts it once
more, as for a packet cut at flit ``VC_DEPTH``. A closed packet that is
flushed before its head leaves is not counted again.

The cut at a head is built for a ``VC_DEPTH`` of 2, where an open packet holds
only its head when the next flit arrives. At a larger depth a head that
arrives before the packet's last data slot is kept as a plain data flit of
the open packet, which then closes at its tail or at flit ``VC_DEPTH`` as
above, and ``STATUS.cut`` can count that packet twice.

A data flit that arrives on a VC with no open packet is dropped and its credit
returned, and it is not counted.

Heads that arrive on X or Y links are not checked again.

Local output and ejection
-------------------------

The ejection unit takes packets for the own core from the crossbar, one packet
at a time, and turns them into word writes and semaphore updates.

.. list-table:: Ejection write port and semaphore flags
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``loc_wr_valid``
     - out
     - 1
     - registered; write ``loc_wr_data`` at ``loc_wr_addr`` in this cycle
   * - ``loc_wr_addr``
     - out
     - 16
     - registered word address
   * - ``loc_wr_data``
     - out
     - 128
     - registered write data
   * - ``loc_wr_credit``
     - in
     - 1
     - one-cycle pulse for each write that the core has completed
   * - ``loc_sem_flag``
     - out
     - 16
     - registered semaphore flags
   * - ``loc_sem_clear``
     - in
     - 16
     - clears the flag of each set bit

The core holds a four-entry write buffer. The tile keeps a credit counter for
it, loaded with 4 by the ready rule above (through ``loc_peer_rdy``), less one
for each write sent and plus one for each ``loc_wr_credit`` pulse. The core
returns a credit only when the write has reached its memory, so "credit
returned" means "data written". A write packet is started toward the core only
when the counter covers ``VC_DEPTH`` - 1 writes, so a granted packet never
waits for write credits.

The data flit at position k after the head (k = 1, 2, ...) is written to
``addr`` + k - 1, with the address wrapping at 16 bits. Writes appear on
``loc_wr_valid`` in arrival order.

Semaphores
~~~~~~~~~~

The tile has sixteen 16-bit semaphore counters, each with a 16-bit target and
a flag. A barrier token adds ``inc`` to counter ``sem``. When the target is not
zero and the sum reaches it, the flag is set and the counter is left at the
sum less the target. Otherwise the counter takes the sum. The result saturates
at 65535 in either case. A target of zero disables the flag. Only a barrier
token sets a flag. A write to ``SEM_COUNT`` or ``SEM_TARGET`` never does.

A barrier token is applied only when every write ejected before it has been
completed, that is when the write-credit counter is back at 4, so a flag never
announces data that the core's memory has not yet received. A token that wins
the local output before then stays in its input VC buffer and holds the local
output's reservation (see Arbitration) until the counter is back at 4. No other
packet is granted the local output meanwhile, so packets from every input for
the own core wait behind the token. A unicast token goes once the core has
returned the credits of the outstanding writes. A multicast token goes in the
same way once no other head can take its X VC, which its claim and its mask
ensure (see Arbitration).

.. list-table:: Requests that meet on one semaphore in one cycle
   :header-rows: 1

   * - Requests
     - Outcome
   * - token and ``loc_sem_clear``
     - the clear applies first; if the token reaches the target the flag is
       set again
   * - token and a write to ``SEM_TARGET``
     - the token is checked against the old target; the new one holds from
       the next cycle
   * - token and a write to ``SEM_COUNT``
     - the token adds its increment to the written value, then the target is
       checked
   * - ``loc_sem_clear`` and a write to ``SEM_COUNT``
     - both take effect

Arbitration
-----------

Each output serves one packet per VC at a time, in the order that the
allocator grants the heads. ``CTRL.arb`` selects round-robin or static
priority. Under static priority the input with the highest ``PRIO`` value wins
an output, and among equal values the lower port number (``loc`` 0, ``xe`` 1,
``xw`` 2, ``yp`` 3, ``ym`` 4) wins. Under round-robin each arbiter ranks the
input VCs, not the inputs, and serves the waiting input VC that it granted
least recently. A head that its input keeps offering to an output is
therefore passed over at most once by each VC of another input in that
output's own arbitration. That is at most eight grants at the local output
(four other inputs of two VCs each) and six at a link output, which is never
fed from its own side. In a cycle in which the input offers its other VC
instead, for that VC's turn, further grants can pass the head. Which of the
two VCs of one input is offered is given below, and it does not depend on
``PRIO``. At an X output, grants to a reservation come between those of its
own arbitration, as described next.

A multicast that needs the local output and an X output is granted both in one
cycle. The local output decides first. A multicast that wins it reserves it
while its next X VC is free and has a full ``VC_DEPTH`` of credits, and that X
output then grants the reserving multicast ahead of its own arbitration.
The reservation is dropped in any cycle in which that condition fails, and the
local output serves others meanwhile. Under round-robin, when heads wait for
an X output both through a reservation and through its own arbitration, the
two kinds of grant alternate, so a stream of multicasts cannot starve a
unicast on that output. Under static priority the reservation is served first,
and a unicast of any priority may wait for as long as reserving multicasts
keep coming. When two multicasts meet on one
output the order is free, but both are delivered whole and neither
interleaves with the other within a VC.

A multicast barrier token that holds the reservation also waits for earlier
writes to complete (see Semaphores). It normally holds the claim on its X VC
(below) from the cycle after its first allocator cycle, and from the second
cycle after it reserves the local output its mask also keeps every other head
off that VC, unicast or multicast, on every input and of any rank, the other
VC of the token's own input included. Data flits of packets that already hold
a VC move as before. The reservation therefore lasts until the token goes,
unless the token's input is emptied because its partner's ready falls. A head
that neither the claim nor the mask keeps off the VC yet can still take it,
and the reservation then ends as for any multicast.

The wait of a token that holds the reservation is bounded by the core. No
other packet is granted the local output meanwhile, so no write is added and
the write-credit counter only rises. At most four writes are outstanding, one
for each entry of the core's write buffer. The token can be granted in the
cycle after the core returns the last of their credits on ``loc_wr_credit``.
Under round-robin its X output may first take its own turn as described
above, which serves one head for that output's other VC, and data flits on
that VC go first. Meanwhile its X VC carries nothing else at this tile, so a
core must complete writes without waiting on its own injection, or a token
that waits for those writes holds the VC for good. Under static priority the token holds the reservation in the same way,
and higher-priority heads for the local output then wait for the core's
writes as well.

A multicast, token or write, that waits for the local output claims its X VC
(Design specification, section Claims). From the cycle after the claim, that
VC counts as taken for every other head, the other VC of the claimant's own
input included, and under static priority for every head from an input that
does not rank above the claimant. One claim is given on each X VC at a time,
in the X output's own order under round-robin. Under static priority the
claim goes in every cycle to the highest-ranked multicast that waits for the
VC. A claim holds no output, never holds back a reservation, and ends when
the multicast's head leaves, when its input is emptied, or at reset. Under
round-robin, after a claimant leaves, its VC takes no new claim and no
multicast without one while a head that needs only the X output (a unicast,
or a multicast before its span) waits for that VC, until some head is granted
the VC. Such a head is therefore passed by at most one claimant in turn.

.. list-table:: Cycles of a claim at the pins, for a multicast head driven on ``P_in`` in cycle c into an empty VC
   :header-rows: 1

   * - Event
     - Cycle
   * - first allocator cycle of the head
     - c + 2
   * - first cycle in which the claim keeps other heads off the X VC
     - c + 3
   * - first cycle in which a token's mask keeps other heads off the X VC,
       for a token that reserves the local output in cycle r
     - r + 2
   * - head granted in cycle g leaves on ``P_out``
     - g + 2
   * - first cycle in which the claim and the mask no longer keep other
       heads off the VC, and the VC's turn begins
     - g + 2

A multicast therefore waits a bounded time under round-robin. The
specification gives the bound at the pins, in terms of the receiver's credit
delay, the multicast heads seen leaving on the VC ahead of it and the core's
write time C, the cycles from a write on ``loc_wr_valid`` to its credit on
``loc_wr_credit``. Under static priority a multicast waits as long as
higher-ranked inputs keep the local output busy.

Release 1.1 had no claims. There a multicast asked for the local output only
in a cycle in which both that output and its X VC were free, and could wait
without bound when the VC freed only while the local output was busy (Design
review, section ECO 1 round, finding F1).

Two VCs of one input
~~~~~~~~~~~~~~~~~~~~

An input sends at most one flit per cycle through the crossbar, and a
multicast flit that leaves on two outputs counts once. A head for a link
output can move when its VC there is unowned, holds ``VC_DEPTH`` credits and
is neither held for a multicast barrier token nor claimed by another
multicast (see Arbitration).
A head for the local output can move when that output is neither busy nor
reserved for another head. A write packet also needs room in the core's
buffer, and a multicast also needs its X VC as above. A head that holds the
local output's reservation can move once its X VC is ready and, for a barrier
token, every earlier write has completed. A data flit can move when its link
VC holds a credit, and on the local output at once. When flits on both VCs of
an input can move in the same cycle, the input offers one of them to the
outputs, chosen by the first of these rules that applies.

1. A data flit of a multicast goes first. So does a head that holds the local
   output's reservation (a multicast waiting for its X output, or a barrier
   token waiting for earlier writes to complete), except under round-robin
   while its X output yields. An X output yields from the cycle after it
   grants a reservation until it next grants a head through its own
   arbitration.
2. Any other data flit goes next.
3. Under round-robin, while one VC holds a reservation whose X output yields,
   a unicast head on the other VC for that same X output goes first.
4. When both flits want the same output, the VC that this output served less
   recently goes first. Here a multicast counts as wanting the local output
   only.
5. Otherwise the VC other than the one of the input's last flit through the
   crossbar goes first, so two packets bound for different outputs take
   turns.

When both flits fall under rule 1, or both under rule 2, VC 1 goes first.
After reset, VC 0 goes first under rules 4 and 5. Under static priority no X
output yields, so a reservation always goes first and rule 3 never applies.
If the offered flit then loses its output to another input, the input sends
nothing in that cycle, even when the output of its other flit is idle.

A link output serves the flits offered to it in the same order: a data flit of
a multicast or a reservation first, then data flits, and heads last, through
its own arbitration. Among offers of one kind it serves the input VC that it
granted least recently. A packet's data flits therefore follow its head one
per cycle, and a head waits while the output carries the data flits of packets
that it granted earlier. Only a reservation granted in between delays a data
flit, by one cycle.

For example, ``ym`` holds two-flit packets, a head on VC 0 for ``xe`` and a
head on VC 1 for ``yp``, both waiting for credits, and the last flit that
``ym`` sent was on VC 1. When both outputs get their credits back in the same
cycle, the head on VC 0 crosses first, then its data flit (rule 2), and then
the head on VC 1 and its data flit. Had both heads been for ``xe``, the VC
that ``xe`` served less recently would have gone first.

Latency and throughput
----------------------

A head that meets no contention leaves by an output link register three edges
after the edge that captured it into the input link register. A flit driven
on ``P_in`` in cycle c is therefore driven on an output in cycle c + 4. Each
output moves one flit per cycle. On a folded X link of ``rtr_row`` the heads
of consecutive packets on one VC are ``VC_DEPTH`` + 7 cycles apart under
saturation.

Configuration port (tile)
-------------------------

.. list-table:: Configuration and test ports of ``rtr_tile``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``cfg_req``
     - in
     - 1
     - one-cycle request
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 6
     - register word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - registered; high for one cycle, two cycles after ``cfg_req``
   * - ``cfg_rdata``
     - out
     - 32
     - registered read data, valid with ``cfg_ack`` (zero for a write)
   * - ``cfg_rdy``
     - out
     - 1
     - registered; high while the tile is out of reset, as ``P_rdy``
   * - ``tile_index``
     - in
     - 3
     - physical tile position, static
   * - ``row_id``
     - in
     - 3
     - physical row, static
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan shift enable and the sixteen chains

A request made while ``cfg_rdy`` is low is ignored and gets no ack. Requests
are at least three cycles apart. A write that meets an update by the tile's own
logic on the same register in the same cycle takes effect as the table of each
register says.

``tile_index`` and ``row_id`` reach the route logic through paths without
hold checks. They may therefore take a new value only
in a cycle that follows a cycle with ``rst_n`` low, while the tile's logic is
held in reset (see Reset timing).

.. list-table:: Tile registers
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Bits
   * - 0x00
     - ``CTRL``
     - RW
     - [0] ``order``: 0 XY, 1 YX. [1] ``arb``: 0 round-robin, 1 static
       priority. [2] ``cg_force``: every clock gate open. Reset 0.
   * - 0x01
     - ``PRIO``
     - RW
     - 3 bits per input: [2:0] ``loc``, [5:3] ``xe``, [8:6] ``xw``,
       [11:9] ``yp``, [14:12] ``ym``. Reset 0.
   * - 0x02
     - ``POS``
     - RO
     - [2:0] logical X, [5:3] logical Y, [6] 1 when X+ is east
   * - 0x03
     - ``STATUS``
     - RW
     - [15:0] ``dropped``, [31:16] ``cut``, both saturating. A write clears
       both; an event in the same cycle is counted after the clear.
   * - 0x04
     - ``SEM_FLAGS``
     - RO
     - [15:0] the semaphore flags, as on ``loc_sem_flag``
   * - 0x10 + i
     - ``SEM_TARGET`` i
     - RW
     - [15:0] target of semaphore i. Reset 0.
   * - 0x20 + i
     - ``SEM_COUNT`` i
     - RW
     - [15:0] counter of semaphore i. Reset 0.

Bits that the table does not name read as zero. Other words read as zero and
ignore writes. ``CTRL.order`` must only change
while the network is drained.

Row
---

``rtr_row`` holds eight tiles and closes the X ring. Each direction of each X
link has exactly one register stage, for the flit forward and for the credits
and ready level back, so a flit that leaves one tile's output register in
cycle c is captured in the neighbour's input link register at the end of
cycle c + 1. Its vector ports carry one
slice per tile, tile 0 in the low bits, with the tile's signal names:
``loc_in_valid[7:0]``, ``loc_in_data[1023:0]``, ``loc_in_credit[15:0]``,
``loc_wr_addr[127:0]``, ``yp_out_data[1023:0]`` and so on for every ``loc_*``,
``yp_*`` and ``ym_*`` signal above. The X links, ``cfg_*`` and ``tile_index``
are internal.

.. list-table:: Other ports of ``rtr_row``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - fabric clock, 888.9 ps
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset of the whole block
   * - ``row_id``
     - in
     - 3
     - physical row, static
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 32, 32
     - scan shift enable and the 32 chains
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 32, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - AHB-Lite slave outputs

Row reset
~~~~~~~~~

The row registers ``rst_n`` and passes it to every tile through the same
number of flops, so all tiles leave reset in the same cycle. With ``rst_n``
rising at the start of cycle r, the tiles' ``rdy`` outputs rise at the pins in
cycle r + 4, and a flit driven in that cycle is accepted. The X links inside
the row come up by the same rule. The tiles see ``rst_n`` two cycles after the
pin, so ``row_id`` may take a new value only while they are held in reset,
from the third cycle after the one in which ``rst_n`` falls up to cycle r + 2.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave is reset straight from the ``rst_n`` pin, so it records an address
phase from the first cycle after ``rst_n`` rises. ``ahb_hreadyout`` is high
during reset, as AHB-Lite requires. Every transfer to the block is held with
``ahb_hreadyout`` low until all eight tiles report ``cfg_rdy`` and the addressed
register has answered (an erroneous transfer excepted, see below), so a transfer in the first cycle after reset is carried
out, not lost.

.. list-table:: AHB address map (byte addresses)
   :header-rows: 1

   * - ``haddr``
     - Target
   * - [15:13]
     - physical tile index
   * - [12] = 0
     - tile register, word [7:2] as in the tile register table; [11:8] ignored
   * - [12] = 1
     - station flit counter, word [4:2]: 0 ``loc`` writes, 1 ``xe``, 2 ``xw``,
       3 ``yp``, 4 ``ym``; other words read zero; [11:5] ignored

Only 32-bit transfers are served. A transfer with ``hsize`` other than 2 or an
address not aligned to four bytes gets the two-cycle ERROR response at once,
even while the tiles are still in reset, and has no effect. Bits [31:16] of ``haddr`` are ignored. Each transfer takes wait states
while the request travels to its tile's station and the answer returns; the
number depends on the tile and is not fixed by this page. Only one transfer is
in progress at a time.

A station counter counts every flit that its tile drives on each output link
while the tile is out of reset, also one that a partner in reset drops (for
``loc``, the writes on ``loc_wr_valid``). It resets to zero and wraps at
2^32. A write
sets it to the written value; a flit in the same cycle is counted after the
write.

The counters and tile registers keep their values only until the next reset
of the block.
