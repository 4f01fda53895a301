Run eco2-t3: the release 1.2 repair pass to its end
===================================================

This run went on from run eco2-t2 on the same host and in the same build
folder: release 1.0's layouts, release 1.1's ECO and release 1.2's patch and
held-net route are run eco2-t2's, which ``make`` found unchanged. The tile
ran at 8 threads, as in run eco2-t2. The row's layout, stopped in its Vt
stage in run eco2-t2, ran to its end at 12 threads beside the repair.

First try: the repair of commit fa12c5d
---------------------------------------

The checker found the same 817 markers as in run eco2-t2 (506 between two
nets), and round 1 routed the same 370 nets again. The router's counts
after each iteration were 4,533, 482, 360, 270 and then 257 from the fourth
iteration to the seventeenth, about four minutes an iteration (the first
11 minutes). The run was stopped there, because its later rounds would have
routed clock nets again, as below.

All 257 markers left were metal spacing. 238 named a clock net, 6 of them
two clock nets, and 19 two signal nets. The clock nets are almost all the
root nets of the input buffers' slot clocks
(``clknet_0_input_port[*]...slot_clk``) and of the register tree
(``clknet_0_clk_regs``), which carry the clock tree's non-default rules
(``CTS_NDR_0`` and ``CTS_NDR_1``, wider spacing) that the router applies.
The checker that runs before the repair did not
report any of these pairs. Of the pairs with a clock net, 169 name a net
that the held-net route had laid, where the held clock wires were special wires and
their wider spacing was not seen. Most of the rest lie between two wires that
neither ECO route touched: the wires of ``_16938_`` and of
``clknet_0_input_port[2].unit.buffer[1].entry[1].slot_clk``, and of the two
clock nets of the first clock-to-clock pair, are the same in release 1.1's
final database as here (their DEF routing compared in this run), and
release 1.1 passed its sign-off on them.

Second try: the repair of commit 2049f6e
----------------------------------------

From round 2 on, this try routed again only the nets of router markers on a
net that an ECO route laid, and never a kept net. Its round 1 was the first
try's (370 nets, 4,471 s, 257 left after 12 iterations). Round 2 routed the
131 nets that the held-net route had laid beside kept clock wires. The router
read 1,534, 417 and 379 violations after its first three iterations and
stopped falling at 339; its report after five iterations held 175 metal
spacing markers between a kept clock net and a net that round 2 had just
routed, and 134 between a kept clock net and a net that no ECO route
touched. The router's count thus stayed above the pairs by kept clock
wires, on nets that it had just routed as on untouched ones. The checker, which
the sign-off's routing check runs, had reported none of the first try's
such pairs before the repair; it was not run on round 2's wires. The try was stopped in
round 2.

Third try: the repair of commit bd10dbd
---------------------------------------

This try lets the checker judge each round, as the sign-off's routing
check does. A round routes again the nets of every checker marker that an
ECO route laid (the held-net route's 3,679 nets and this pass's own), one-net
markers included, and never a kept net; from round 3 on, also the other
nets of those markers that are not kept. A marker that names no such net
lies between release 1.1's wires and stays. The router's count is logged
and not judged. The router stops after 6 iterations a round.

.. list-table:: Checker markers before and after round 1 (``reports/repair_before.rpt``, ``repair_check_1.rpt``)
   :header-rows: 1

   * - Type
     - Nets
     - Before, on laid nets
     - After round 1, on laid nets
     - Between release 1.1's wires, before and after
   * - Corner spacing
     - 2
     - 435
     - 4
     - 12
   * - End-of-line keep-out
     - 2
     - 39
     - 3
     - 8
   * - End-of-line keep-out
     - 1
     - 72
     - 39
     - 155
   * - End-of-line spacing
     - 2
     - 10
     - 0
     - 0
   * - End-of-line spacing
     - 1
     - 7
     - 6
     - 11
   * - Metal spacing
     - 2
     - 2
     - 0
     - 0
   * - Metal spacing
     - 1
     - 17
     - 7
     - 36
   * - Minimum width
     - 1
     - 3
     - 2
     - 10
   * - All
     -
     - 585
     - 61
     - 232

Round 1 routed 334 nets in 3,149 s. Its first two router iterations took
12 minutes each and the next five 4 to 6, with the router's count at 3,668,
432, 330, 270, 267, 267 and 267. The 232 markers between release 1.1's
wires are the same in number and type before and after. They name only
wires that neither ECO route laid, which are release 1.1's and passed its
sign-off, and they include the false markers that the raw checker reports
at its own tile edges, which the sign-off's routing check leaves out. All 61
markers left on laid nets name a net that round 1 had just routed, and none
a kept net. Round 2 routes 21 nets again.

Not run
-------

The rest of the repair, the Vt and final stages of the 1.2 tile, its trial
sign-off, ``make eco2-row-compare`` and the closing ``make signoff``. The
run was stopped with round 2 running.
