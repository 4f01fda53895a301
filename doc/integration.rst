Integration notes
=================

The processor's network is built from eight ``rtr_row`` blocks, one along the
south edge of each row of cores. A row holds the routers of its eight cores
and closes its own X ring, so the chip connects only the local ports, the Y
links, AHB-Lite, clock, reset, scan and supply. The row is handed over as GDS,
LEF, Liberty, a scan-inserted netlist, SPEF and SDC for each mode, all built
by ``make``.

Signal behaviour is defined in "Ports and registers", and sizes and margins
are derived in the "Leerfish-RTR design specification". Release 1.0 holds
the routed row and tile of run release-1.0b, signed off again in run
release-1.0c. Its floorplan comes from the same floorplan script as runs
row-f2 and row-f3; the figures below that name run row-f3 are from that run
and were not read again on release-1.0c.
See the README's status for what is signed off.

Outline
-------

The tile is 94.50 um square (run tile-f4). The row's floorplan script places
the eight tiles as below, and runs row-f2 and row-f3 have the same floorplan.
The figures are read from the final layout of run row-f3.

.. list-table:: Row outline
   :header-rows: 1

   * - Figure
     - Run row-f3, 94.50 um tile
   * - tile pitch (tile plus 12 um, rounded down to the 0.576 um track grid)
     - 105.984 um
   * - channel between tiles
     - 11.484 um
   * - first tile from the west edge (the channel rounded down to the grid)
     - 10.944 um
   * - last tile to the east edge
     - 12.024 um
   * - south strip, below the tiles
     - 25.92 um
   * - north strip, above the tiles
     - 21.06 um
   * - die
     - 859.356 x 141.48 um

The width is eight pitches and one channel. The height is the south strip, the
tile and a north strip of at least 21 um, rounded up to whole placement rows
of 0.27 um inside a 1.08 um margin.

Pins
----

Every signal pin of a tile slice lies within that tile's own span along the
edge, so a core and its router face each other. For tile k the span runs from
x = 10.944 + 105.984k to 105.444 + 105.984k um (run row-f3). Vector ports
carry one slice per tile, tile 0 in the low bits. The east edge has no pins.

.. list-table:: Row pins by edge
   :header-rows: 1

   * - Edge
     - Signals
     - Pins
     - Layers
     - Position
   * - north
     - ``loc_*`` (per tile 132 flit inputs, 2 credits out, ``loc_rdy``,
       ``loc_peer_rdy``, 145 write port, 1 write credit, 16 flags, 16 clears)
     - 2,512, 314 per tile
     - M3, M5
     - over tile k
   * - south
     - ``yp_*`` and ``ym_*`` (270 per tile each)
     - 4,320, 540 per tile
     - M3, M5
     - under tile k
   * - south
     - ``clk``
     - 1
     - M5
     - x = 429.66 um (run row-f3), in the channel between tiles 3 and 4
   * - west
     - ``ahb_*`` (106), ``scan_en``, ``scan_in``, ``scan_out`` (65),
       ``row_id`` (3), ``rst_n``
     - 175
     - M4, M6
     - y from 0 to 25.92 um, beside the south strip

The placer chooses between the two layers on each edge. In run row-f3 the
west pins all went on M4 between y = 9.1 and 25.8 um. The clock pin sits on
the M5 track nearest the middle of the die, at the south edge.

The supply pins are the row's M9 straps (see Power pins and bumps).

Connecting a row
----------------

Slice k of every ``loc_*`` port serves the core at physical column k, which
sits directly above tile k. ``row_id`` carries the physical row. The core
drives ``loc_peer_rdy`` with its own ready level and receives ``loc_rdy``.

Each Y link joins two rows whose logical Y positions differ by one. Logical Y
follows the same folded map as X (physical row q has logical Y q/2 for even q
and 7 - (q - 1)/2 for odd q), so the Y+ side of one row meets the Y- side of
another as follows.

.. list-table:: Y link pairs
   :header-rows: 1

   * - Row with ``yp``
     - Row with ``ym``
     - Rows passed
   * - 0
     - 2
     - 1
   * - 2
     - 4
     - 3
   * - 4
     - 6
     - 5
   * - 6
     - 7
     - none
   * - 7
     - 5
     - 6
   * - 5
     - 3
     - 4
   * - 3
     - 1
     - 2
   * - 1
     - 0
     - none

Slice k of one row connects to slice k of the other. For rows A (``yp``) and
B (``ym``):

.. list-table:: Nets of one Y link pair
   :header-rows: 1

   * - Driver
     - Receiver
   * - A ``yp_out_valid``, ``_head``, ``_tail``, ``_vc``, ``_data``
     - B ``ym_in_valid``, ``_head``, ``_tail``, ``_vc``, ``_data``
   * - B ``ym_in_credit``
     - A ``yp_out_credit``
   * - B ``ym_out_valid``, ``_head``, ``_tail``, ``_vc``, ``_data``
     - A ``yp_in_valid``, ``_head``, ``_tail``, ``_vc``, ``_data``
   * - A ``yp_in_credit``
     - B ``ym_out_credit``
   * - A ``yp_rdy``
     - B ``ym_peer_rdy``
   * - B ``ym_rdy``
     - A ``yp_peer_rdy``

A Y link must be a direct connection. Buffers are allowed, but no register
stage, since a stage would add two cycles to the Y credit loop and would
delay credits past the ready and reset rules below. The row has no
feedthroughs, and its abstract blocks M1 to M8 over the whole outline while
M9 carries its supply straps, so no chip signal can cross a row. The links
that pass another row must be routed around it.

Clock
-----

The row has one clock, ``clk``. It runs the fabric and the AHB slave at
888.9 ps in the functional mode and the scan shift at 5 ns with ``scan_en``
high. There are no other clocks and no asynchronous inputs.

Inside the row an H-tree along the south strip feeds a tap under each tile's
clock pin, and branches from the taps feed the row's own registers, sized so
that they arrive with the tiles' registers. The insertion delay that the chip
balances to is the mean clock arrival at the row's own registers. The
figures below are from run row-f3 at global route, with parasitics estimated
from the global routes. No latencies have been reported on the extracted
layout yet.

.. list-table:: Clock latency from the ``clk`` pin (ps, run row-f3 at global route)
   :header-rows: 1

   * - Point
     - SS
     - TT
     - FF
   * - tile clock pins, mean (spread of the eight)
     - 282.8 (10.4)
     - 217.3 (9.4)
     - 179.7 (8.5)
   * - row's own registers, mean (insertion delay)
     - 499.3
     - 381.3
     - 314.4
   * - row's own registers, range
     - 468.7 to 522.5
     - 357.9 to 404.0
     - 295.0 to 337.1
   * - tiles' X port registers at the mean tile pin
     - 495.9
     - 379.4
     - 313.3
   * - skew across the block (limit 100)
     - 53.7
     - 46.1
     - 42.1

The extracted layout gives other skews. Our flat timing of release 1.1 (run
release-1.1b), with extracted parasitics at both levels, reads 50.1 ps across
the block at SS and 35.8 ps at FF (78.8 and 66.3 ps in run row-f3). Within a
tile the skew is 22.5 ps against a limit of 80 ps in the sign-off of the released tile, and
28.2 to 28.6 ps at SS in each tile of that flat timing. The clock arrivals at
an X link's stage flops and at the tile port registers that face them spread
over 19.4 ps at SS and 20.8 ps at FF on tile 6's xe side, against the
specification's 20 ps. The figure follows the tile's layout, which the same
scripts do not always repeat (record of run release-1.1b, section Where the
layout comes from): the released layout gave 20.9 and 20.8 ps in release 1.0
(run release-1.0c), and the other layout 25.9 and 28.7 ps (run release-1.0
and a clean rebuild). That miss is internal to the row and is
listed as an open item. The row's clock nets
above the leaves route on double spacing, and the Vt stage balances the taps
and leaves by the flavour of their buffers on extracted parasitics.

The row's flow gives clock nets M5 and M6 in global routing and balances the
tree for wires on those layers. In the routed layout of run row-f3, 36% of the
clock wire lies on M5 and M6, and 57% on M2 and M3, mostly in runs shorter
than 2 um.

The row's timing assumes a BUFx2 driving ``clk``, as on every input. The
Liberty view has no driving cell, so its arcs count from the edge at the
``clk`` pin and include the insertion delay.

Port budgets
------------

Each port's budget is the share of the cycle that lies outside the row. It is
both the input delay and the output delay at the row pin, and it counts from
the mean clock arrival at the row's own registers (the insertion delay
above), not from the ``clk`` pin. The chip's registers on these paths must
therefore be clocked at the row's insertion delay, and their skew against it
comes out of the budget. The row's constraints apply 27 ps of setup and 8 ps
of hold uncertainty and 5% derates on cells and nets at every corner.

.. list-table:: Port budgets at the row pins (functional mode)
   :header-rows: 1

   * - Ports
     - Budget, max
     - Min
     - Driver assumed
     - Load assumed
   * - ``loc_*``
     - 310 ps
     - 0
     - BUFx2
     - 4 fF
   * - ``yp_*``, ``ym_*``
     - 450 ps
     - 0
     - BUFx2
     - 10 fF
   * - ``ahb_*``
     - 400 ps
     - 0
     - BUFx2
     - 4 fF
   * - ``rst_n``, ``scan_out``
     - 400 ps
     - 0
     - BUFx2
     - 4 fF
   * - ``scan_en``
     - constant, 0 in this mode and 1 in the shift mode
     -
     - BUFx2
     -
   * - ``row_id``
     - at most 3,555.6 ps (four periods) from the edge that launches the value
       to a register, the port's 400 ps outside the row included, no hold
       check
     -
     - BUFx2
     -
   * - ``scan_in``
     - timed in the shift mode only
     -
     - BUFx2
     -

``row_id`` may change only while the tiles are held in reset, up to cycle
r + 2 (see Ready and reset rules for partners). It runs from the west edge
into every tile, about 900 um to the far end, so its paths are bounded to four
periods instead of one. A value launched at the start of cycle r + 2 reaches
the route and head-check registers within those four periods, by the edge
that ends cycle r + 5, the first at which a head's route is registered.
There is no hold check, since the value then stays until the next reset.

``scan_in`` reaches only scan-data pins, which ``scan_en`` low deselects, so
it is a false path in the functional mode. In the shift mode every port has
2,000 ps, 40% of the 5 ns period, in and out.

Each input must be driven at least as strongly as a BUFx2, and each output
loaded by no more than the load in the table. A heavier net needs a buffer
at the chip level.

The row is checked for hold with zero delay outside its pins. Its outputs
change no earlier than its reference edge, and its inputs may change at that
edge. Hold across the boundary is the chip's check, with the row's views.

Y links between rows
~~~~~~~~~~~~~~~~~~~~

Both ends of a Y net are rows, so both budgets apply to one wire. Take a net
from a sending row S to a receiving row R, in either direction of a pair. S's
sign-off holds its output path to 888.9 - 27 - 450 = 411.9 ps after S's
reference edge at SS. R's sign-off captures any input that reaches R's pin by
450 ps after R's reference edge. The chip must then meet the following for
every Y net.

* Setup: S's arrival at its pin, plus the wire and any buffers between the
  pins, plus the amount by which R's reference edge is earlier than S's, is
  at most 450 ps.
* Hold: R's reference edge is no later than S's by more than the least delay
  of the wire and buffers, since each row counts on zero delay outside its
  pins.
* Load: the wire and R's pin stay within 10 fF at S's pin, or the net is
  buffered.

From the budgets alone at least 38.1 ps (450 - 411.9) is left for the wire and
the skew. S's actual arrival is its output arc in the Liberty view less its
insertion delay. The path is a tile's output register, the tile's port buffer
and the row's port buffer in the south strip, so more room can be expected,
but only the views give it. The views of run row-f1 were written with the
clock tree that run row-c1 replaced, so their Y figures are not quoted here,
and those of run row-f3 are not quoted yet.

Ready and reset rules for partners
----------------------------------

``rst_n`` is active low and synchronous to ``clk``, and it must come from a
flop on ``clk``. The row registers it once at the west end and once more in
each tile's station, so every tile sees it two cycles after the pin and all
tiles leave reset together. The readies at the row pins fall three cycles
after ``rst_n`` falls at the pin, so flits that arrive in those cycles are
accepted and then flushed.

.. list-table:: Row release (``rst_n`` rises at the start of cycle r)
   :header-rows: 1

   * - Cycle
     - At the row's pins
   * - r
     - the AHB slave is out of reset and records an address phase, every
       ``*_rdy`` is low
   * - r + 1 to r + 3
     - every ``*_rdy`` is still low, and an AHB transfer waits
   * - r + 4
     - every ``*_rdy`` is high, and a flit driven in this cycle is accepted
   * - r + 5
     - the row may drive its first flit or credit on a link whose partner's
       ready is high

Rows and cores may leave reset in any order and at any offset. A link starts
only once both of its sides have their ready high, and each side then loads
full credits toward the other, so both start from empty buffers. For example,
if row B is released two cycles after row A, A's ``yp_rdy`` is high from
A's cycle r + 4, and A sends nothing to B until B's ``ym_rdy`` rises two
cycles later.

A core or another row is a partner of the row on each link, and follows the
rules of "Ports and registers" (section Ready levels). In short:

* It drives its ready low while its logic is in reset and in the cycle after,
  and high otherwise.
* As a sender it holds its credit counters at zero while the row's ready is
  low, loads ``VC_DEPTH`` (2) per VC in the first cycle in which it is out of
  reset and has seen the ready high, and starts a packet on a VC only when
  both credits of that VC are back.
* While the row's ready is low it sends nothing on that link and drops the
  rest of any packet that was cut, so its first flit after the ready rises is
  a head.
* As a receiver it empties the buffers of a link whose partner's ready is low,
  drops what arrives and returns no credits. A row also closes a cut packet
  that it had already forwarded with a tail of zero data.

One timing rule is not obvious from these. If the row's ready is first low at
the partner's pin in cycle f, the partner's last credit on that link may be
driven in cycle f + 1, and none after it until the ready has risen again. A
tile whose reset lasted one cycle loads full credits at the end of cycle
f + 2, and a credit arriving after that load would be counted on top of it.
The row's own tiles keep to the same rule toward their partners.

A reset of one row alone loses the packets on its links and those sent to it
while it is in reset. Where a cut packet's head had already been forwarded,
the destination core receives a zero word in place of the first missing data
flit. Everything sent after both sides are ready again is delivered.

``row_id`` may change only while the tiles are held in reset, from the third
cycle after the one in which ``rst_n`` falls up to cycle r + 2.

The core's write buffer
-----------------------

The core holds a four-entry buffer for the writes on ``loc_wr_*``. It returns
one ``loc_wr_credit`` pulse per write, and only when the data is in its memory
and visible to a read. A semaphore flag relies on this, because the row raises
it only after every write ejected before the barrier token has been credited.
The core must drain the buffer into its memory without waiting for anything
that the network has to deliver first, its own packets on ``loc_in``
included, or the network can deadlock. Since release 1.1 a multicast barrier
token that waits for these writes also keeps its next X VC at that tile, so
a core that stalls its writes stalls that VC of the ring as well.

While ``loc_rdy`` is low the core treats its write buffer as empty for
credits. It may complete or drop the entries, but returns no credit for them
after cycle f + 1 as above.

The tile's ejection figure (1,000 flits per 1,000 cycles in the testbench of
run tile-f4's sign-off) assumes a core that takes a write every cycle and
returns its credit in the next cycle. A slower memory lowers the ejection
rate, never its correctness. A semaphore flag is a level, and the core clears
it with a one-cycle pulse on its bit of ``loc_sem_clear``.

Packets that a core leaves open
-------------------------------

A core ends every packet with ``tail``, and the tile closes a packet that
breaks this rule rather than let it hold an output VC. At depth 2 a packet is
a head and at most one data flit. A second flit without ``tail`` is written
with ``tail`` set, as in release 1.0. Since release 1.1 a second flit that is
itself a head closes the open packet in the same way: it is delivered as that
packet's data flit with ``tail`` set, so its 128 bits reach the open packet's
destination as data (a write stores them at its ``addr``). The later head's
own packet is not delivered anywhere. Its remaining flits are dropped up to
its tail, every flit gets its credit back on ``loc_in_credit``, the closing
head when it crosses the crossbar and each dropped flit as it is dropped,
and ``STATUS.cut`` counts one for the cut packet. A core that reads
``STATUS.cut`` above zero has sent a packet without its tail, and that
packet carried a data word that the core did not mean for it.

Barriers under load
-------------------

From release 1.2 a multicast barrier token, like a multicast write, claims
its X VC while it waits for the local output, so its wait under round-robin is
bounded (design specification, section Claims). The bound counts the X credit
loop, the claims ahead of the token on the same VC and the local output's
round-robin, and it grows with the core's write time C, the cycles from a
write on ``loc_wr_valid`` to its credit on ``loc_wr_credit``. A core that
completes writes quickly keeps barriers short. In the tile bench the token of
``+test=barrier_wait_late_credit`` (two-flit writes to the core from three
inputs, the core's unicasts to X+ VC 0, X+ credits back 6 cycles after the
flit) waited 14 cycles against a bound of 53. Over seeds 1 to 8 at X+ credit
delays of 4, 6, 8 and 10 cycles (``+test=claim_sweep``), under round-robin and
static priority, tokens and multicast writes all stayed within the bound, the
longest 16 cycles against 61.

Under static priority a multicast waits as long as higher-ranked inputs keep
the local output busy. Rank the inputs that carry barrier tokens above those
that stream writes to the core if barriers must finish in bounded time.

In release 1.1 the token asked for the local output only in a cycle in which
that output and its X VC were both free, and could wait without bound when the
VC freed only while writes held the local output (Design review, finding F1).
On the 1.1 bench of commit 26489fa, seeds 1 to 8 at those credit delays waited
over 1,000 cycles in 8 of 32 runs under round-robin and in 32 of 32 with
static priority and ``PRIO`` at reset. A system that keeps release 1.1 uses
unicast tokens for barriers that must finish in bounded time.

Row-wide multicasts in one direction, sustained from every core, share the X
ring unfairly in both releases. Each tile's X output alternates between the
passing multicasts and its own core's, so the share left to a core falls
steeply with each tile upstream, and a multicast from the core farthest
upstream waits for most of the load. In the row bench, with every core
sending row-wide multicast writes for 20,000 cycles (``+test=claim_span
+seed=9 +span_cycles=20000`` on the release 1.2 RTL), 2,262 multicasts were
delivered whole, and the first one from physical tile 0 reached the last core
of its span 20,305 cycles after it was driven. A barrier whose tokens travel
under such load can take as long. Software that broadcasts from every core at
once should stagger the sources or bound each core's rate.

AHB-Lite map
------------

Each row has its own AHB-Lite slave. The chip's decoder gives each row a
64 KB window with ``ahb_hsel``, since the row ignores ``haddr[31:16]``. Within
the window, ``haddr[15:13]`` is the physical tile, ``haddr[12]`` selects the
tile's registers (0) or its station's flit counters (1), and the word address
follows from bit 2.

.. list-table:: Address examples (offset in the row's window)
   :header-rows: 1

   * - Offset
     - Register
   * - 0x0000
     - ``CTRL`` of tile 0
   * - 0x6000
     - ``CTRL`` of tile 3
   * - 0x000C
     - ``STATUS`` of tile 0
   * - 0x2048
     - ``SEM_TARGET`` 2 of tile 1 (word 0x12)
   * - 0xB00C
     - ``yp`` flit counter of tile 5

Only 32-bit transfers are served, and any other size or alignment gets ERROR.
The number of wait states depends on the tile, and only one transfer is in
progress at a time. A transfer may start in the first cycle after ``rst_n``
rises. The slave holds it until the tiles are out of reset, so it is neither
lost nor answered early.

After reset every tile uses XY order, round-robin arbitration, equal
priorities and no semaphore targets. ``CTRL.order`` must be the same in all
64 tiles and may only change while the network is drained. To change it,
software stops injection at every core, waits until all sent packets have
arrived (a barrier does this), writes ``CTRL`` in every tile of every row and
then resumes. ``CTRL`` also holds ``arb`` and ``cg_force``, so it is changed
by read, modify and write. ``cg_force`` opens every clock gate and is meant
for power measurement.

Scan
----

Scan is full scan with mux-D flops. The row has 32 chains on
``scan_in[31:0]`` and ``scan_out[31:0]``, all on the west edge. Chains 0 to
15 run through tiles 0 to 3 and chains 16 to 31 through tiles 4 to 7, each
through one of the sixteen chains of every tile on its way, and the row's own
flops are added at the chain ends. In run row-f3 the chains hold 1,447 to
1,452 flops, so a load takes 1,452 shift cycles, 7.26 us at 200 MHz. Our scan
shift simulation of run row-f3's netlist passed on all 32 chains.

Shifting needs ``scan_en`` high and ``clk`` at 5 ns. ``scan_en`` also drives
the test enable of every clock gate, so every flop shifts. The row distributes
it with its own buffers along both strips, whose worst slew is 153.4 ps at SS
(run row-f3 at global route). The row's constraints hold ``scan_en``
constant in each mode, so its own switching is not timed. The tester should
change it with the clock stopped or at least one shift period before the
next edge. Capture runs in the functional mode with ``scan_en`` low.

The kit's scan flop (SDFH) has only a QN output, and each flop's QN feeds the
next SI without an inverter, so the data inverts at every flop. A bit shifted in
reaches flop position n of a chain inverted n - 1 times and leaves on
``scan_out`` inverted once per flop of the chain. In run row-f3 chains of
1,447 and 1,451 flops therefore return the complement of what was shifted
in, and chains of 1,448 and 1,452 return it unchanged. The chain file of the
hand-off views lists every flop in order with its inversion, and the
patterns must be generated from it.

Power pins and bumps
--------------------

The row's supply pins are its M9 straps, VDD and VSS, and the chip's bumps
land on them. The M9 straps are 1.6 um wide, run north to south, and come
every 5.28 um for each net with the two nets 1.04 um apart (run row-f3, on
the grid of run row-ir1). M8 carries the same pattern east to west, and M7
feeds the tiles' M6 pins.

.. list-table:: Power at TT
   :header-rows: 1

   * - Load
     - Tile
     - Block
     - Run
   * - power virus
     - 23.7 mW
     - 207.0 mW (189.4 mW in the tiles, 17.6 mW in the row's own cells)
     - tile-f4 (tile) and row-f3 (block), sign-off power check
   * - 1.25 times power virus (IR limit)
     - 29.6 mW
     - 258.8 mW
     - from the line above
   * - typical traffic
     - not measured
     - not measured
     -

The virus run is defined in the specification (section Power virus), and its
block figure counts every tile at the power of the tile's own virus run. No
run has measured power at a typical load, and we give no estimate for it. At
0.7 V the virus figure of run row-f3 is 296 mA on each rail, and 370 mA at
1.25 times.

Bumps
~~~~~

The chip's bumps lie on a 40 um grid over the whole row, VDD and VSS in a
checkerboard, with 20 um pads. For its IR analysis the row places the grid
centred on its die, with as many columns and rows as fit, and VDD where the
column and row indices (counted from the southwest) add to an even number.
Each bump feeds the M9 straps of its own net under its pad, three or four of
them, at three points 8 um apart along each strap.

.. list-table:: Bump grid of the IR analysis
   :header-rows: 1

   * - Figure
     - Run row-f3, 859.356 x 141.48 um
   * - columns x rows
     - 21 x 3
   * - first bump centre (x, y)
     - (29.68, 30.74) um
   * - VDD, VSS bumps
     - 32, 31
   * - mean current per bump at 1.25 times virus power
     - 11.5 mA VDD, 11.9 mA VSS (power of run row-f3)

The grid and its feed points are written by the row's bump script from the M9
straps of run row-f3. The currents spread the 207.0 mW of run row-f3 evenly
over the bumps of each rail. If the chip's grid falls differently on the row,
the analysis is rerun with the chip's positions before the row is signed off.

IR drop
~~~~~~~

The requirement allows 3% of static drop on each rail at 1.25 times
virus power, counted from the bumps. The package and the bumps themselves are
outside that figure. Static drop is linear in current, so the limit is 2.4%
at virus power, and the levels share it because their drops add.

.. list-table:: IR budget and results
   :header-rows: 1

   * - Part
     - Share at virus power
     - At 1.25 times
     - Measured
   * - tile, from its M6 pins to the cells
     - 0.8%
     - 1.0%
     - 0.60% VDD, 0.57% VSS at virus power (run tile-f4, sign-off)
   * - row, from the bumps to the tile pins
     - 1.6%
     - 2.0%
     - 0.65% VDD, 0.68% VSS at virus power (run row-f3, sign-off)
   * - both grids
     - 2.4%
     - 3%
     - 1.19% VDD, 1.05% VSS at 1.25 times (runs tile-f4 and row-f3, flat IR
       script)

The flat analysis solves both grids together, with each level's own solve
within 5% of sign-off's. Its worst points are slot-clock buffers of the
tiles' input buffers, in tile 7 on VDD and in tile 0 on VSS.

Monitor keep-out
----------------

Each tile has a hole at its southwest corner for the chip's process and
voltage monitor. The tile's keep-out is 10 x 10 um at the corner of its core,
and its blockages reach down to the die corner over the 0.54 um margin, so the
hole is 10.54 um square from the tile's corner. It holds no cells and no
metal of the tile or the row on M1 to M4, and no pin.

.. list-table:: Holes in row coordinates (lower-left corner, um, each 10.54 um square)
   :header-rows: 1

   * - Tile
     - Run row-f3, 94.50 um tile
   * - 0
     - (10.944, 25.92)
   * - 1
     - (116.928, 25.92)
   * - 2
     - (222.912, 25.92)
   * - 3
     - (328.896, 25.92)
   * - 4
     - (434.880, 25.92)
   * - 5
     - (540.864, 25.92)
   * - 6
     - (646.848, 25.92)
   * - 7
     - (752.832, 25.92)

In run row-f3 a hole spans x = 10.944 + 105.984k to 21.484 + 105.984k and
y = 25.92 to 36.46 um. Above it, M5 and M6 carry the tile's straps and
signals (the tile's supply pins stop at the hole, but its M6 straps cross
it), M7 the row's straps, and M8 and M9 the row's grid. The monitor can take
its supply from the M5 straps through its own vias.

The tile's abstract covers the whole tile on M1 to M6, holes included, so the
monitor must be placed against the tile's GDS, which has no shape below M5 in
the hole. The hand-off views list the hole's blockages in the tile's
keep-out file. The row reserves no signal route into or out of a hole, so any
monitor wiring beyond M1 to M4 inside the hole must be agreed before the
row's floorplan is frozen.

The hole cuts the tile's lower supply rails at one corner, next to the
allocator, where timing is tightest. Hot spots are cleared inside the block,
and the run records give each with its drop (runs tile-f4 and row-f3).

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases,
the tile's into ``build/views/tile`` and the row's into ``build/views/row``,
and then checks that every file is there and not empty. It also checks each
abstract for its supply pins (the tile's on M6, the row's on M9 and left open
for the bumps) and the tile's abstract for its keep-out. ``make
views-lef-fails`` shows that check failing on a stripped tile abstract and on
a row abstract with M9 covered.

.. list-table:: Files of ``make views`` (DESIGN is ``rtr_tile`` or ``rtr_row``)
   :header-rows: 1

   * - File
     - Contents
   * - ``DESIGN.gds``
     - layout of the final database. The row's has the tile and the kit's
       cells merged in.
   * - ``DESIGN.lef``
     - abstract with pins and obstructions
   * - ``DESIGN_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the routed layout at each corner, with arcs from the
       ``clk`` pin. The row's is built with the tile's model of the same
       corner.
   * - ``DESIGN.v``
     - scan-inserted netlist of the final database
   * - ``DESIGN_max.spef``, ``DESIGN_min.spef``
     - parasitics of the flow's extraction. The kit's rules hold one model,
       so both files are the same extraction.
   * - ``DESIGN_func.sdc``, ``DESIGN_shift.sdc``
     - constraints of each mode as the timer holds them on the final layout,
       at every corner
   * - ``DESIGN_scan_chains.txt``
     - every chain traced in the database, with its pins, length, flops in
       order and the inversion at each flop
   * - ``rtr_tile_keepout.txt``
     - the tile's routing obstructions below M5 and its placement blockage
