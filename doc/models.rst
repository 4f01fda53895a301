Protocol models
===============

Two Murphi models check the rules of "Ports and registers" where requests
meet. ``model/credit.m`` covers the credit and VC protocol of the links, with
ready levels and resets, at the level of messages. ``model/alloc.m`` covers the
allocator pipeline of one tile cycle by cycle, with multicast, the multicast
barrier tokens of release 1.1 that wait for the core's writes, the claims of
X VCs of release 1.2, and the data flits that go ahead of heads in release
2.0. ``make model`` runs them with Rumur
(``model/run.sh``), outside CI, one run at a time on two threads. A failed
property, a cover that is never reached or a run longer than five minutes
fails it. So does a changed copy that must fail but stops on another
property, on none, or at the time limit. Rumur is the Debian package
``rumur``.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``credit.m``
     - 1,299,268
     - 92 s
     - no error
   * - ``alloc.m``, release 1.1: rule 5 with the barrier token's mask, every
       start state
     - 1,224,198
     - 226 s
     - no error
   * - ``alloc.m``, release 2.0: rule 6 with claims and data flits first, one
       tile
     - 466,250
     - 117 s
     - no error
   * - rule 6, two tiles
     - 39,331
     - 6 s
     - no error
   * - rule 6, barrier case
     - 1,244,162
     - 261 s
     - no error
   * - rule 5 with the counting of release 1.2, barrier case
     - 302,936
     - 11 s
     - multicast wait fails, as it must (finding F1)
   * - rule 6 with a claimant that holds its local output, two tiles
     - 210,112
     - 54 s
     - lock-up fails, as it must
   * - rule 6 without the unicast turn, one tile
     - 107,646
     - 4 s
     - no unicast starved fails, as it must (finding G2)

These figures come from ``make model`` at commit 7038318 with Rumur
2025.02.02 while the tile's layout ran beside it, and the whole run took 18
minutes. Release 1.2's rule 6, without data flits first, gave 444,934 states
in one tile and 1,239,222 in the barrier case, with no error. The times include
the liveness pass, which runs on one thread and takes most of the time of a
run that passes. A run that must fail stops at its first error, and the states
that it has seen by then vary from one run to the next. In the release 1.1 run
about 274,000 states belong to the one-tile and two-tile cases and the rest to
the barrier case. The figures of release 1.0 (``credit.m`` 109 s, ``alloc.m``
246,240 states in 34 s) came from the same commands on one thread. Before
that, ``make model`` checked rule 4 at ``VC_DEPTH`` = 3 (1,557,953 states,
188 s on two threads, no error), and ``credit.m`` took 84 s on two threads.

Each kind of check was seen to fail once on a changed copy of its model,
either a variant that the sections below describe or a change of one line:
the credit invariant, the checks on arriving flits (overflow, order, first
flit a head, dateline), both liveness properties, the round-robin bound, the
limit on all grants that pass a unicast, the pairing of multicast copies and
the ownership of an output VC. Under rule 5 the round-robin bound failed when
the X arbiter's order was never updated (146,858 states, and 51,894 with the
counting of release 1.1) and when multicast
heads went first at the X output (41,973 states). The limit on all grants
that pass a unicast failed, and with the bounds off the liveness property
failed, when a multicast could reserve the local output while its X VC lacked
credits and held it until the VC was ready (233,462 and 220,208 states).
The checks of the barrier case failed on the variants in section Barrier
tokens below, and those of the claims on the changed copies in section Claims.

Credit and VC protocol
----------------------

The model has three routers on a unidirectional ring, with the dateline
between router 2 and router 0, and two VCs of ``VC_DEPTH`` = 2 slots on every
link. Each router's core injects packets of one or two flits for the router
two hops on and takes the packets addressed to it. This is the smallest ring
at which requests collide. A packet from router 0 to router 2 passes router 1,
whose core injects on the same VC of the same output, and the packets of the
three cores together use every link and both VCs, so the dateline matters.
With two routers no packet passes a router.

A link is a pair of ordered channels. The forward channel carries flits and
the sender's ready changes, and the backward channel carries credits and the
receiver's ready changes. A message waits on its channel for any number of
steps, so every link latency and every offset between the resets of the
routers is covered. Flits or credits of the two VCs may pass each other,
which includes the one order of the real wires.

A router may enter reset at any time and leave it later. In reset it drops
what arrives, keeps its credit counters at zero and drives its ready low on
both of its links. The rules of "Ports and registers" (section Ready levels)
are modelled as written.

* A sender loads ``VC_DEPTH`` credits per VC when it is out of reset and sees
  its partner's ready high, and clears them when the ready falls.
* A receiver that sees its partner's ready fall empties that link's VC
  buffers. For a packet whose head it has already forwarded it owes a closing
  tail, which it sends on like any flit.
* A sender that sees its partner's ready fall discards the rest of every
  packet in progress on the link, and every packet routed to the link until
  the ready returns.

.. list-table:: Properties of ``credit.m``
   :header-rows: 1

   * - Property
     - Check
   * - No buffer overflow, flits of a packet in order, first flit on a VC
       after a reset is a head
     - assertions on every flit that reaches a ring input
   * - No interleaving within a VC
     - a head that reaches a VC holding a packet fails, and so does a head
       sent behind flits of another packet on the same link and VC
   * - No lost or duplicated credit
     - invariant: on a link whose two sides are out of reset, see each other
       ready and have no ready change in flight, credits plus used slots plus
       flits and credits in flight equal ``VC_DEPTH`` on each VC; a credit
       counter above ``VC_DEPTH`` fails
   * - VCs follow the dateline
     - a head arrives on VC 1 exactly when its path has crossed from router 2
       to router 0
   * - Deadlock freedom
     - liveness: from every state the ring can drain, that is, reach a state
       with no flit in a buffer, on a link or at a core port
   * - The hard cases are reached
     - covers: a router in reset while its neighbour holds its flits behind a
       full buffer; a closing tail that waits while its link already takes a
       new packet; closing tails sent on and ejected; both kinds of discard;
       credits loaded on a rising ready; both VCs of a link in use

The liveness property allows any step, resets included. A reset could drain a
blocked ring, but every state that is reached before the run's one reset is
also reached after a reset of an empty ring, with no reset left, so a
blocked ring is still found.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The cores never reset, inject without a credit link and take every flit at
  once. Their links follow the same rules as the ring links.
* Y rings, multicast, malformed heads and the order in which the allocator
  serves packets (``alloc.m`` covers the order).
* ``VC_DEPTH`` 3 and packets of three flits. A core starts a packet only while
  fewer than three places (core ports, VC buffers, links) hold packets, which
  still lets a packet wait behind a full buffer on every link.
* A run of ``make model`` has one reset. With two resets, overlapping or one
  after the other, the model was run once (4,457,645 states, 256 s, no
  error), which leaves too little margin for ``make model``.
* Cycle timing. The length of a reset is an assumption of the model (next
  section), not a result.

Stale flits and credits after a short reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With no limit on the length of a reset (``RESET_COVERS_ROUND_TRIP`` false)
the model fails at once, in two ways.

1. Router 1 sends a one-flit packet to router 2, and router 2 resets while
   the flit is still on the link. Router 1 sees router 2's ready fall and
   clears its credits. Router 2 leaves reset, router 1 sees the ready rise and
   loads two credits, and the old flit is still on its way, so the link holds
   three credits' worth for two slots. When the flit arrives, router 2 takes
   it as the head of a new packet.
2. Router 0 sends a one-flit packet to router 1, which forwards it and returns
   its credit. Router 0 resets and leaves reset before that credit arrives.
   Router 1's ready never fell, so router 0 loads two credits at once, and the
   old credit then takes the counter to three.

The ready rules alone cannot tell such a flit or credit from a new one. The
model therefore releases a router only when its partners have seen its ready
fall and every flit and credit that they sent before that has arrived. In the
design this becomes a timing rule. A partner's last flit or credit sent on the
old level must reach the tile before the tile raises its ready and loads its
credits again. "Integration notes" (section Ready and reset rules for
partners) gives the rule for credits, and "Leerfish-RTR design specification"
(section Ready levels and reset) drops a credit that meets the load. "Ports
and registers" does not state it yet. It should, for flits and for credits,
because a testbench partner must keep to it. Dropping a credit that finds its
counter full is not enough on its own. In case 2 the sender may spend a credit
before the old one arrives, and the old credit then stands for a slot that
holds the new flit.

Decisions
~~~~~~~~~

The specification leaves these open, and the model settles them.

* The closing tail of a cut packet does not take a buffer slot. The receiver
  keeps it beside the buffer until it is sent. If it took a slot, a partner
  that leaves reset loads ``VC_DEPTH`` credits while the tail still waits for
  its output, and its next packet overflows the buffer. The model shows this
  when the tail is given a slot: router 1 sends a two-flit packet, router 2
  forwards the head, router 1 resets before the data flit, router 2 owes the
  tail, and router 1's next two-flit packet arrives while the tail waits.
* A sender's discard holds for the packet until its tail, even when the
  partner's ready rises before the rest of the packet has arrived. Otherwise
  the partner would receive data flits with no head.
* A sender's view of its partner's ready is the level on the wire, so it is
  kept through the sender's own reset. A sender that leaves reset while its
  partner stays ready loads its credits at once.
* Credits that reach a router in reset are dropped.

Allocator pipeline
------------------

The model is one tile's allocator, cycle by cycle. Each clock edge takes two
rules. First the allocator grants on the registers of the cycle, which are
the input VC buffers, the ownership of the local output and of each X VC, the
X credit counters, the reservation and the round-robin state. Then the
sources upstream drive their flits into the VC buffers. The registered grant
and the crossbar cycle carry no decision, so a granted flit is checked and
handed on at its grant. Buffers hold ``VC_DEPTH`` = 2 flits.

In the one-tile case the inputs are the case of finding R1 in "Design
review". The
X- and Y- inputs receive multicasts that need the local output and X+ VC 0,
and the Y+ input receives unicasts for the local output, X+ VC 0 or X+ VC 1.
Packets have one or two flits, with gaps of any length between flits. In
this case of ``make model`` each input has one VC buffer. With ``UNICAST_VCS`` = 2 the Y+
input has two, fed one flit a cycle on either VC. This is the smallest tile at
which requests collide: two multicasts that need the same two outputs, and a
unicast that competes for each output in turn. A receiver after X+ returns
each credit after any number of cycles, which covers the folded link's loop of
``VC_DEPTH`` + 7 cycles and every slower receiver. The arbitration is round-robin, or static priority with the unicast
input at each of the three ranks.

Round-robin serves the input VC granted least recently first, as the RTL's
matrix arbiters do. With one VC per input that is the input granted least
recently. A pointer that starts after the last input granted can be chosen
instead (``LEAST_RECENT`` 0). Under the least-recently-granted order the two
multicast inputs are alike, so the model keeps only one of each pair of
mirrored states, and a counterexample may swap them between steps.

Rule 5 follows ``rtr_alloc``. Each input offers one VC a cycle: an urgent flit
(a multicast data flit, or a reservation that is not waiting for the X
output's turn) first, then the VC that an output wanted by both ranks higher,
and otherwise the VC whose turn it is. The turn passes to the other VC at each
grant of the input. The local and X arbiters then pick among the offers. A
multicast head that both pick moves at once. One that only the local output
picks reserves it, and the local output idles in that cycle. The reservation
is registered and lives while X+ VC 0 stays free with full credits. The X
output serves it ahead of its own arbitration, except that after every
reservation it served, its own heads take the next turn while one is waiting.
Under static priority the two VCs of one input still rank least recently
granted first.

A second start state has two tiles whose X links face each other, which is
the case of opposing multicasts ("Leerfish-RTR design specification", section
Multicast). Each tile's core port sends multicasts to its own core and to the
other tile, whose X input ends their span and needs only the local output.
Flits and credits between the tiles take any number of cycles.

A third start state, the barrier case, is the allocator of release 1.1 at the
smallest size at which findings D2 and E1 of "Design review" can occur. Its
Y+ input has two VCs. VC 0 receives multicast barrier tokens for the local
output and X+ VC 0, and VC 1 receives unicasts, one flit a cycle over both
VCs. A second input receives unicasts for X+ and multicast writes. The core's
write buffer takes one credit for each data flit granted the local output and
returns it after any number of cycles. Both arbitration modes are checked,
under static priority with either input ranked first. A write head needs room for its data
flit, and a token needs every credit back before it is granted the local
output. From the cycle after a token reserves the local output, X+ VC 0 is
masked for every other head, the other VC of Y+ included, as in ``rtr_alloc``
of release 1.1. The input with two VCs follows ``rtr_alloc`` in full: an
urgent flit first, then a unicast head for the yielding X output behind the
reservation on the other VC, then the VC that a shared output ranks higher,
then the turn. In ``make model`` the write buffer has two entries, Y+ VC 1
sends no unicast for X+ VC 1 and the second input none for the local output
(``WRITE_SLOTS`` 2, ``ALL_KINDS`` false). That keeps the case to about
950,000 states.

Rule 6 is the allocator of release 2.0: rule 5 with the claims of
"Leerfish-RTR design specification" (section Claims) as ``rtr_alloc`` builds
them. A multicast head that wants the local output and X+ VC 0 claims the VC
when no claim holds it, in the X output's own order. Each input VC has an open
bit for each X VC, a register that its head reads in place of the VC's free
flag. The claim closes the bit for every other input VC, the token's mask for
every head, and under round-robin the unicast turn for every multicast but the
claimant. A claim ends when its head leaves, and under round-robin that starts
the turn of its VC. While the turn lasts and a unicast head for the VC waits,
the VC takes no new claim and is closed to every multicast but a claimant
whose claim came first. The turn ends when a head is granted the VC, and a
grant on X+ VC 1 does not end it. Under static priority a claim closes the VC
only for inputs that do not rank above the claimant, it goes again in every
cycle to the highest waiting multicast, and there is no turn. Claims, open
bits and the turn are loaded from the registers of the cycle, so each acts one
cycle after the state that it reads. A reservation of the local output lives
while X+ VC 0 is free with full credits, whatever the open bits say.

With ``DATA_FIRST`` (release 2.0) the twin input offers a data flit ahead of
a head on its other VC, and the X output serves data flits after urgent flits
and ahead of heads, as ``rtr_alloc`` does. Release 1.1's runs set it off.

``make model`` runs rule 6 on each start state alone, because the three
together would come close to five minutes. In its barrier case the multicast
writes of the second input have one flit (``MULTICAST_DATA`` false), which
halves the case. The core's writes still come from Y+ VC 1, so the local
output is still busy for two cycles at a time. Under rule 6 a receiver returns
an X credit from the second cycle after its flit on, and a VC buffer that a
tail has left takes its next head from the next cycle on (section Decisions).

.. list-table:: Properties of ``alloc.m``
   :header-rows: 1

   * - Property
     - Check
   * - No lock-up
     - liveness: from every state the tiles can reach a state in which no head
       waits; the sources may stop, so a head that can never be granted fails
   * - Round-robin bound
     - a head that could move at the start of the cycle counts the heads of
       other inputs granted the local output, or its own X VC, while it
       waits; more than the VCs of the other inputs fails (two with one VC
       per input; with two VCs on Y+, three for a multicast and two for a
       unicast; in the barrier case one for Y+ and two for the other input);
       under rules 4 and 5 only the grants of the X output's own arbitration
       count on the X VC; under rule 5 a reservation counts when it is
       granted, for the heads that could move when it was made; cycles in
       which the head's input offers its other VC are not counted
   * - No unicast starved
     - under round-robin a unicast head that could move also counts every
       head granted its X VC, reservations included; more than two fails;
       with the counting of release 1.2 (``WHOLE_WAIT``) it counts every head
       of another stream granted its X VC over its whole wait, also while the
       VC is claimed or refilling, and more than 2U + 2 fails, U being the
       other streams that send unicasts for that VC (two in the one-tile
       case, four in the barrier case)
   * - Multicast wait
     - with the counting of release 1.2, under round-robin, a multicast head
       counts every head of another stream granted its X VC over its whole
       wait; more than 2K + 1 fails, K being the other streams that send
       multicasts for that VC (three in the one-tile and barrier cases)
   * - Both copies of a multicast in the same cycle
     - a multicast flit is taken for both outputs in one cycle, or for neither
   * - No interleaving within a VC
     - the local output and each X VC take a head only when free and data
       flits only from their owner
   * - Credits
     - an X credit counter never goes below zero or above ``VC_DEPTH``, and a
       data flit of a granted packet always has a credit; a write to the core
       always has a credit of its write buffer
   * - Reservation held
     - while the local output is reserved it serves only the reserving head;
       under rule 5, while a barrier token holds the reservation no other head
       is granted its X VC
   * - Token bound
     - under round-robin, without the counting of release 1.2, a token that
       holds the reservation, or whose input offers it to the local output,
       counts every other head granted X+ VC 0, heads of its own input
       included; more than the VCs of the other inputs (one) fails
   * - Token leaves
     - a token that holds the reservation with every write credit back is
       granted within two cycles: one for a data flit that its yielding X
       output serves first (any data flit with ``DATA_FIRST``, else one that
       it ranks higher), one for the head that the X output then serves
       first
   * - Token after the writes
     - a barrier token is applied only when every earlier write has its
       credit back
   * - The hard cases are reached
     - covers: both multicasts and a unicast head wait together; a multicast
       data flit waits while a unicast holds the other X VC; each tile's X
       input holds a packet for the local output while both core ports hold
       multicast heads; a token waits for writes while a unicast for X+ VC 0
       waits on the other VC of Y+, and while a multicast write waits for
       X+ VC 0; a token with its writes complete waits while its X output
       yields; under rule 6, two multicasts wait while one holds the claim of
       their free VC; a claim keeps a unicast off its free VC; the unicast
       turn keeps a multicast off its free VC; the turn of X+ VC 0 holds for
       a unicast while another owns X+ VC 1; each tile holds a claim while
       each X input holds a packet; a token holds the claim while it waits
       for the core's writes; a token's claim keeps off a unicast on the
       other VC of its input; a multicast write holds the claim while a token
       waits; under static priority a head of a higher input owns the X VC
       that a lower input claims

Switch cycles that a multicast head takes from the other X VC are not counted
against the round-robin bound. The model lets credits return at once, so a VC
can start a packet in every cycle, which it cannot do in the design.

What it found
~~~~~~~~~~~~~

``RESERVATION`` in the model selects the multicast rule. Rules 0 to 4 were
checked at ``VC_DEPTH`` = 3, each with the pointer order, and rule 4 also with
the least-recently-granted order. Those runs were not repeated at depth 2.
Rules 5 and 6 were added later and checked at depth 2.

.. list-table:: Multicast rules checked
   :header-rows: 1

   * - Rule
     - One tile
     - Two tiles
   * - 2: separate arbiters for the two outputs
     - lock-up
     - not checked
   * - 1: the local output is held for a multicast until its X VC frees
       (the plan before its review)
     - round-robin bound fails
     - deadlock
   * - 0: the local output decides first, a multicast only while its X VC is
       free with full credits
     - round-robin bound fails
     - no deadlock, no lock-up
   * - 3: the X VC names first, and a named multicast holds it
     - all properties hold
     - all properties hold
   * - 4: rule 0 with a reservation of the local output and alternating
       turns at the X output ("Ports and registers", section Arbitration),
       pointer order
     - round-robin bound fails
     - not checked
   * - 4, least-recently-granted order
     - all properties hold
     - all properties hold
   * - 5: rule 4 as ``rtr_alloc`` builds it, one VC per input
     - all properties hold
     - all properties hold
   * - 5, two VCs on Y+
     - round-robin bound fails (trace below); without the bounds no other
       error, lock-up not established
     - same runs, where Y+ is not used
   * - 6: rule 5 with claims and a unicast turn per X VC, one VC per input
     - all properties hold
     - all properties hold
   * - 6 without the unicast turn
     - no unicast starved fails (section Claims)
     - not checked
   * - 6 with a claimant that asks for the local output before its X VC is
       ready and keeps the reservation while it holds its claim
     - not checked
     - lock-up (section Claims)

The traces, in short:

* Rule 2, round-robin. Both multicast heads wait with X+ VC 0 free. The local
  pointer names the Y- multicast and the X+ pointer the X- multicast, so
  neither is granted, neither pointer moves, and the unicast waits behind them
  for ever. This is case R1 of "Design review".
* Rule 1, two tiles. Each tile's first multicast fills the other tile's X
  input. Each tile's second multicast wins its local output while its X VC
  still lacks credits, and holds it. The packets in the X inputs wait for
  those local outputs, so no credit ever returns.
* Rule 0, one tile, round-robin. A unicast for X+ VC 0 waits on Y+ while
  one-flit multicasts keep arriving on Y-. Whenever VC 0 is free with full
  credits, the local output is free too and grants the next multicast, which
  takes VC 0 ahead of the X output's own arbitration. The third multicast
  passes the unicast, and the unicast can wait for ever. Under static
  priority the same happens to a unicast of higher priority. Rule 1 fails in
  the same way.
* Rule 4, one tile, pointer order. Multicasts wait on X- and Y-, and Y+ sends
  unicasts for the local output. While an X- multicast holds X+ VC 0, the
  local output grants a Y+ unicast and its pointer moves to Y+. When VC 0 is
  free with full credits again, the next X- multicast comes before the Y-
  multicast in the pointer's order and wins the local output. This can repeat
  for ever. The least-recently-granted order serves Y- first, because it has
  waited longest.
* Rule 5, two VCs on Y+. Y+ VC 0 is granted the local output, so its turn
  passes to VC 1, and then sends a head for the local output. A Y- multicast
  wins the local output and X+ at once and passes it (first). Y+ VC 1 then
  sends a head for X+ VC 1, and the next Y- multicast arrives. Y+ offers VC 1
  for its turn, so its VC 0 head does not ask for the local output. The local
  arbiter picks the Y- multicast while the X arbiter picks Y+ VC 1, so the
  multicast reserves the local output and is served in the next cycle
  (second). An X- multicast then wins the local output (third). The head
  waited through three grants to other inputs, two of them to the same one,
  where one VC per other input allows two. The run stopped there, after
  13,281,235 states and 607 s.

With two VCs on Y+ and ``CHECK_BOUNDS`` false, every other property was
checked over the whole state space, about 12.2 million states in 928 s of
search, with no error and every cover reached. The lock-up check is a second
pass over those states, and it had proved about 0.4 million of them when we
stopped it after 25 minutes. Lock-up freedom with two VCs on an input is
therefore not established by the model. A copy restricted to round-robin and
one tile was no smaller, at 8.8 million states and still growing.

Rule 4 is the rule of "Ports and registers" (section Arbitration), and rule 5
is rule 4 as ``rtr_alloc`` builds it, which ``make model`` checks. With one VC
per input, under round-robin no head is passed over more than twice by the
grants of its output's own arbitration, and a unicast is passed over no more
than twice by all the grants of its X VC together, so a stream of multicasts
cannot starve it. The bound depends on the order at the local output. A
pointer breaks it, as the trace shows, and the least-recently-granted order
keeps it.

Under static priority rule 4 serves the reservation first, as "Ports and
registers" states, whatever the priority of the packets that it passes. A
changed copy of the model that limits the grants passing a unicast of the
highest rank fails at once. One-flit multicasts on Y- take X+ VC 0 each time
it is free with full credits, and a unicast for that VC waits for as long as
they keep coming. "Ports and registers" mentions only a lower priority
waiting without bound.

Rule 3 also passes every check (1,417,597 states with the pointer order). It
remains the alternative and works as follows.

* Each free X VC with a full ``VC_DEPTH`` of credits names its next head,
  in its own round-robin order or by priority. A unicast so named competes
  for the X output's switch as any flit does.
* A multicast so named holds the VC, which starts no other packet, until the
  local output grants the multicast in its own arbitration. The X output then
  takes it ahead of its own arbitration, so both grants are registered in the
  same cycle.
* The hold cannot close a cycle, because the owner of a local output never
  waits for the network. A unicast ejects, and a multicast already owns its X
  VC with credits for the whole packet. The VC waits at most while the local
  output serves each other input once.

Barrier tokens
~~~~~~~~~~~~~~

The barrier case was checked with the mask as ``rtr_alloc`` of release 1.1
builds it and on three changed copies, each made once by hand.

.. list-table:: Barrier case
   :header-rows: 1

   * - Variant
     - States
     - Result
   * - mask as built, ``make model``
     - 1,224,198 (whole model)
     - all properties hold
   * - mask as built, four-entry write buffer and every kind of packet
       (``WRITE_SLOTS`` 4, ``ALL_KINDS`` true), four threads, 498 s
     - 4,938,500 (whole model)
     - all properties hold
   * - no mask (``TOKEN_MASK`` false)
     - 129,991
     - reservation held fails
   * - no mask, without the check of the reservation held
     - 197,930
     - token bound fails
   * - mask over the other inputs only
     - 125,287
     - reservation held fails
   * - mask over the other inputs only, without the check of the
       reservation held
     - 188,876
     - token bound fails
   * - ``TOKEN_WAIT`` 1
     - 894,458
     - token leaves fails

The failures were found in the search, before the liveness pass. The traces,
in short:

* No mask, finding D2. Y+ VC 1 sends a two-flit write to the core, whose
  credit stays out. A token arrives on Y+ VC 0 while X+ VC 0 is free, wins
  the local output and reserves it because the write is not complete. The
  second input then sends a unicast head for X+ VC 0, and the X output's own
  arbitration grants it that VC while the token waits.
* Mask over the other inputs only, finding E1. With one write outstanding the
  token reserves the local output in the cycle in which the X output grants
  X+ VC 0 to a unicast of the second input, which is that input's one
  allowed pass. The model's receiver returns the credit at once, so the VC is
  free again and the reservation lives on. Y+ VC 1 then sends a unicast head
  for X+ VC 0. Y+ offers it while the token waits for its write, and it takes
  the VC, the second pass.
* ``TOKEN_WAIT`` 1. The X output yields after an earlier reservation when the
  token's writes complete. It first grants the data flit of a unicast on X+
  VC 1, which it ranks above the token, and then a new unicast head for X+
  VC 1 on its own turn. The token goes in the third cycle.

With the mask, a token that holds the reservation keeps it until it goes, so
it waits only for the core to return its write credits and then for the own
turn of its X output. Before it reserves the local output it is a multicast
like any other, and the bounds above hold for it. A token can still lose its
X VC once to each VC of another input, in the cycle in which it makes the
reservation or while its input offers it to the local output.

Claims
~~~~~~

Rule 6 passes every check on the three start states of ``make model`` (table
at the top). The barrier case with two-flit multicast writes
(``MULTICAST_DATA`` true) was run once by hand, with no error (2,285,646
states, 346 s while other jobs loaded the machine). Three changed copies of
rule 5 and rule 6 must fail, and ``make model`` runs each of them and checks
the property that fails.

.. list-table:: Changed copies that must fail
   :header-rows: 1

   * - Copy
     - Start state
     - Fails
   * - rule 5 with the counting of release 1.2 (``RESERVATION`` 5)
     - barrier case
     - multicast wait (finding F1)
   * - a claimant asks for the local output before its X VC is ready and
       keeps its reservation while it holds the claim
       (``CLAIM_HOLDS_LOCAL`` true)
     - two tiles
     - lock-up
   * - no unicast turn (``UNICAST_TURN`` false)
     - one tile
     - no unicast starved (finding G2)

The traces, in short:

* Rule 5, finding F1. Y+ VC 1 sends a two-flit write, whose head takes the
  local output while its data flit is still on the way. A token then reaches
  the front of Y+ VC 0. The second input sends unicast heads for X+ VC 0 one
  after the other, and each takes the VC as soon as it is free with full
  credits again. The token asks for the local output only in a cycle in which
  that output and its VC are both free, so it never asks, and the fourth
  unicast fails the count.
* A claimant that holds its local output. Each tile's core port sends a
  two-flit multicast, whose copy fills the other tile's X input with a packet
  for the local output. Each tile's next multicast claims X+ VC 0 while the
  credits are still out and reserves its local output. The packets in the X
  inputs wait for those local outputs, so no credit comes back, and neither
  tile moves again.
* No unicast turn, finding G2. Y+ holds a unicast head for X+ VC 0 while
  multicasts keep arriving on X- and Y-. Each time the VC refills, the
  multicast of the other input already holds the claim, so the two take the VC
  in turn, and the third multicast fails the count.

With the claims and the turn, under round-robin, a waiting multicast loses its
X VC at most three times in both cases: once in the cycle in which its head
reaches the front, to the claim given ahead of its own, and to the unicast of
that claim's turn. A waiting unicast loses its X VC at most twice in the
one-tile case and four times in the barrier case, which has a second stream of
unicasts for the VC (once and three times with the hold of the specification,
below). In the two-tile case two opposing multicasts do not deadlock through
the two local outputs, and neither do two claims, one per tile, whose credits
each wait on the other tile's local output.

The model found one place where rule 6 as built and the specification
disagree. The specification holds a head that reaches an empty VC during a
turn for its first cycle. ``rtr_alloc`` holds it only when a unicast head for
the VC already waited in the cycle before, so a head that arrives together
with the first unicast of the turn is not held. In the barrier case under
round-robin, a multicast write leaves X+ VC 0 while no unicast waits, which
starts the turn. In one cycle a token then reaches the front of Y+ VC 0 and a
unicast head for X+ VC 0 the front of the second input. The token's open bit
was loaded in the cycle before, when no unicast waited, so the token takes the
VC at once, and its head ends the turn. The next token claims the VC although
the unicast waits, and goes too. The X output then serves a unicast of Y+ VC 1
from its own arbitration, which ranks it first, and a third token claims the
VC before the unicast of the second input gets it. That unicast is passed four
times. Counted as the specification counts, it is still passed by at most one
claimant between two heads of the X output's own arbitration, because the
first token holds no claim. A copy that holds the new head as the
specification does passes every check with the tighter count of 2U + 1
(402,409 states in the one-tile case and 1,153,099 in the barrier case), and
so does a copy whose turn ends only when a unicast head is granted the VC
(426,671 and 1,204,935).

In the barrier case the token's mask comes a cycle later than under rule 5, as
the specification states. Checked as under rule 5, the reservation held fails
at once: a unicast whose open bit no claim closes, because it has the turn or
its input ranks above the token's, takes X+ VC 0 in the first cycle of the
token's reservation, and the reservation ends.

Decisions
~~~~~~~~~

* Under rule 4 a multicast competes for the local output only while its X VC
  is free with full credits. A reservation ends in the first cycle in which
  that fails, and the local output arbitrates again in the same cycle.
* Under rule 4 the X output's own arbitration takes the next turn after a
  reservation that passed over one of its heads, and the turn returns once it
  grants a head. Passing the turn after every reservation (``YIELD`` 1) was
  checked once with the same result (2,129,133 states, 269 s, no error),
  which leaves too little margin for ``make model``. The RTL passes the turn
  after every reservation, and so does rule 5.
* Under rule 5, as in the RTL, the local output idles in the cycle in which a
  multicast reserves it and in the cycle in which a lapsed reservation is
  cleared, and a multicast that both arbiters pick moves without a
  reservation.
* Counting the own-arbitration grants of the whole X output, rather than
  those of the head's X VC, also gives no error under rule 4.
* Under rule 3 each X VC keeps its own round-robin pointer for naming heads.
  With one pointer for the whole X output, a unicast on VC 1 moves the pointer
  and lets the same multicast be named twice while the other waits, which
  breaks the bound.
* The bound counts packet grants on the resource that the packet waits for,
  the local output or its X VC, separately. A multicast may be passed over
  twice on each.
* Under static priority a named multicast can delay a head of higher priority
  for the same X VC by one local output grant. Under rules 0 and 4 a multicast
  of lower priority can take an X VC ahead of such a head, and keep doing so.
* Since release 1.1 the round-robin bound judges whether a head could move on
  the state at the start of the cycle, and a reservation counts when it is
  granted, for the heads that could move when it was made. Judged after the
  grant, as before, a reservation that a multicast won while the Y+ input
  offered the other VC of a token counted against the token (the case of
  finding D3). The one-tile and two-tile cases grow from 246,240 to about
  274,000 states with this count and still pass. Rules 0 to 4 were not run
  again with it.
* The token bound counts the passes of a token's own input as well, because
  finding E1 comes from that input's other VC. It counts only in cycles in
  which the token holds the reservation or is offered to the local output.
  Counted in every cycle, it fails with the mask too (31,829 states). A
  multicast write of the second input passes the token once, and in the next
  cycle Y+ offers a write on its other VC for that VC's turn, so the token
  asks for nothing and a unicast of the second input takes X+ VC 0.
* The counting of release 1.2 counts the grants to every other stream, the
  other VC of the head's own input included, in every cycle of the wait. It
  takes the place of the token bound and of the unicast limit of rule 5.
  Under rule 6 the second part of the reservation held is not checked, and
  the multicast wait bounds what a token loses instead.
* Under rule 6 a receiver returns an X credit from the second cycle after its
  flit on. The end of the turn reaches the open bits a cycle late, so with
  credits back at once, a second unicast took the VC in the turn of the first
  and the barrier case failed the multicast wait (433,992 states). The folded
  link's loop of ``VC_DEPTH`` + 7 cycles rules that out in the design. Rules 0
  to 5 keep credits that may come back at once.
* Under rule 6 a VC buffer that a tail has left takes its next head from the
  next cycle on. In the RTL the credit and the link register put at least
  three cycles between the two, and a head that came at once would read the
  open bit loaded for the packet before it. Without this rule the model also
  passes, with about 30 % more states.

What it leaves out
~~~~~~~~~~~~~~~~~~

* In the one-tile and two-tile cases, the core's write buffer and barrier
  tokens. Their local output accepts a flit in every cycle, as it does once a
  write packet has been started ("Ports and registers", section Local output
  and ejection). The barrier case has both.
* In the barrier case, the other three inputs of the tile, unicast tokens,
  tokens on X VC 1, tokens on two inputs, and the reservation that ends when
  the token's input is emptied after its partner's ready falls. In ``make
  model`` its write buffer has two entries instead of four, Y+ VC 1 sends no
  unicast for X+ VC 1 and the second input none for the local output. With
  four entries and every kind of packet it was run once (table above).
* The second VC of every input in ``make model``. There each input has one VC
  buffer, so rule 5's input stage (the urgent flit first, the choice between
  two VCs that want one output, the turn between them) is not exercised, and
  the arbiters rank inputs in effect. With ``UNICAST_VCS`` = 2 the Y+ input
  has two VCs and the input stage is exercised. That model has about 12
  million states, and its search alone takes about 15 minutes, so it is not
  part of ``make model``. It was run once with the bounds and once without
  them.
* Two VCs on a multicast input in the one-tile and two-tile cases, so there a
  reservation is always held by an input with one VC. The barrier case has a
  multicast input with two VCs, and the RTL's rule that such an input offers
  a unicast head on its other VC while the X output yields is modelled
  there.
* The Y outputs, multicasts on X VC 1 and tiles beyond the second.
* Malformed heads, closing tails and ready levels at the allocator.
* The fixed delays of the pipeline. The RTL's allocator reads registered
  flags that it prepares for both outcomes of the grant, and the model reads
  the state itself, which is the same. Head latency and throughput are
  measured by the testbenches.
* More than three inputs on one tile. The model's bounds stand for the
  specification's five inputs.
* For the claims of release 1.2: claims on X+ VC 1 and on the other X output,
  since the model's multicasts use X+ VC 0 only; claims at a tile in the
  middle of a span, since in the two-tile case the X inputs end their span;
  multicasts that pass a tile before their span, for which the turn is kept as
  for unicasts; rings of more than two tiles and the X dateline, which the
  specification's argument for a ring of claims relies on; the end of a claim
  when its input is emptied or at reset; ``CTRL.arb`` changed while a claim
  holds, and ties in ``PRIO``. In ``make model`` the barrier case's multicast
  writes have one flit.
* The wait bound of "Leerfish-RTR design specification" (section Claims) in
  cycles. The model counts the grants that pass a head, and its credits and
  the core's writes come back after any number of cycles, so it bounds the
  passes but not the time.

Bench cases from the counterexamples
------------------------------------

Each counterexample above is a case for the testbenches, with the outcome
that the specification requires.

.. list-table:: Bench cases
   :header-rows: 1

   * - Case
     - Bench
     - Expected outcome
   * - A partner's flit and credit are in flight when the tile is reset for
       the shortest reset allowed, on every link
     - tile bench, reset run
     - no overflow, the first flit accepted after the reset is a head, and
       no credit counter of the partner model goes above ``VC_DEPTH``
   * - A partner resets after the tile has forwarded the head of its packet,
       the tile's output toward that packet is busy, and the partner sends a
       full packet on the same VC as soon as it sees the tile ready
     - tile bench, reset run
     - the closing tail leaves first, then the whole new packet, with no
       overflow
   * - A downstream partner leaves reset while the tile is still discarding
       the rest of a packet routed to it
     - tile bench, reset run
     - nothing of that packet reaches the partner
   * - Two multicast streams on X- and Y- for the local output and X+, and a
       unicast stream on Y+ for the local output and X+, in both arbitration
       modes
     - tile bench, multicast run
     - every packet is delivered, with both copies of a multicast on the same
       cycles
   * - The same multicasts with the unicast for X+ VC 0 only, round-robin
     - tile bench, multicast run
     - the unicast is granted within four grants of the X+ output's own
       arbitration, and while it waits with X+ VC 0 free with full credits,
       reservations and those grants alternate
   * - Multicasts on X- and Y- for the local output and X+, and unicasts on
       Y+ for the local output only, round-robin
     - tile bench, multicast run
     - each multicast is granted within four other grants of the local
       output
   * - Two adjacent tiles send multicasts toward each other while each X
       input holds a packet for the local output
     - row bench, multicast run
     - every packet is delivered
   * - Y+ holds a head for the local output on VC 0 and a unicast for X+ on
       VC 1 whose turn it is, while multicasts on Y- and X- keep arriving,
       round-robin (rule 5 trace)
     - tile bench, arbitration run
     - every packet is delivered, and the grants that pass the VC 0 head are
       counted against the bound of "Ports and registers" once it is corrected
       (finding D3 of "Design review")
   * - A multicast barrier token on ``yp`` VC 0 reserves the local output
       while a write to the core is outstanding, and a unicast head for the
       token's X VC arrives on another input, round-robin (barrier case, no
       mask)
     - tile bench, barrier wait run
     - the unicast does not take the X VC while the token waits, and the
       token leaves once the write credit is back
   * - The same with the unicast head on the other VC of ``yp`` (barrier
       case, mask over the other inputs only)
     - tile bench, barrier wait run with the unicasts on ``yp`` VC 1
     - the same
   * - A token holds the reservation when its writes complete while its X
       output yields, with a unicast on the output's other VC sending its data
       flit and a new head (``TOKEN_WAIT`` 1)
     - tile bench, barrier wait run
     - the token leaves after that head, with no other head granted its X VC
   * - A token waits on ``yp`` VC 0 while a two-flit write from ``yp`` VC 1
       holds the local output, and unicast heads for X+ VC 0 from another
       input take the VC each time it frees, round-robin (rule 5 with the
       counting of release 1.2, finding F1)
     - tile bench, barrier wait run
     - the token's claim keeps the unicasts off X+ VC 0 from the cycle after
       it loads, and the token leaves once its writes are complete
   * - Two adjacent tiles send multicasts toward each other while each X
       input holds a packet for the local output and each tile's X VC lacks
       credits (copy with a claimant that holds its local output)
     - row bench, multicast run
     - every packet is delivered
   * - Multicasts for X+ VC 0 keep arriving on X- and Y- while a unicast head
       for that VC waits on Y+, round-robin (copy without the unicast turn,
       finding G2)
     - tile bench
     - the unicast is passed by at most one claimant before it is granted
   * - A multicast write leaves X+ VC 0 while no unicast waits. In one cycle
       a token then reaches the front of ``yp`` VC 0 and a unicast head for
       X+ VC 0 the front of another input, and a second token and a unicast
       on ``yp`` VC 1 follow, round-robin (rule 6 trace, section Claims)
     - tile bench
     - by the specification, the token is held for its first cycle and the
       unicast takes X+ VC 0 before any multicast; rule 6 as built lets the
       token take it first
