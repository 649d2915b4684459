Closure of the frozen layout, second round
==========================================

This round takes the one miss that signoff-4 left (runs/closure.rst): the sign-off's routing check found 381
Lef58EolKeepOut markers on M2. The fix moved the placement, and the whole run on it (signoff-5) then failed the IR
drop at one spot, which the round's second fix cures. The RTL is that of 5ee49aa and the outline is unchanged. Each
layout is a whole run of the flow from the floorplan at the pinned thread counts of flow/settings.tcl.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - layout
     - place WNS (ps)
     - GR overflow over the reserve (tracks)
     - router markers
     - ECO
   * - run h
     - 1684296
     - as run g, M2 keepouts beyond the stack end caps
     - +65.0
     - 5
     - 0
     - hold -6.1 to +10.9 ps (483 cells)
   * - run i
     - 758dac7
     - as run h, macro clock buffers on VDD stack columns
     - +65.0
     - 10
     - 0
     - hold -5.8 to +10.9 ps (543 cells)

Run i changes only where the clock-tree stage puts the eight macro clock buffers, so its placement up to the tree is
that of run h.

Routing: the end-of-line keepout at the stack end caps
------------------------------------------------------

The markers of signoff-4 come in threes (the keepout area and its two edges), so they are 127 places. Every place
pairs VDD or VSS with one signal net on M2, at the height of a rail, beside one end of an M2 end cap of a rail
stack's V1 array (runs/closure.rst, "DRC"). From the sign-off's tile reports::

   violation type: Lef58EolKeepOut
           srcs: net:VDD net:_003861_
           bbox = (49.3790, 104.4810) - (49.4090, 104.4990) on Layer M2

The cap is the DEF path ``M2 18 ( 49418 104490 ) ( 49686 104490 )``, which reaches 49.409 to 49.695 um with its
half-width ends. The signal wire runs on the rail's own M2 track and ends at 49.379 um, 30 nm short of the cap.
The technology LEF gives M2 ``EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125 0.031 CORNERONLY``: no corner of another shape
within 31 nm ahead of a line end narrower than 25 nm. The gaps over the 127 places, from the keepout areas' lengths:

.. list-table::
   :header-rows: 1

   * - gap to the cap (nm)
     - 22
     - 24
     - 26
     - 28
     - 30
   * - places
     - 28
     - 17
     - 29
     - 27
     - 26

The spread of even steps up to 30 nm says that the router keeps no keepout to these supply shapes at all; the
place-and-route tool's own check of that window reads no violation and notes "line ends near a block" under its
stricter reading, while the sign-off's checker counts them. A shorter cap cannot help, since pdngen's own M2 ends
only 6 nm inside the cap and the gaps go down to 22 nm.

Fix: flow/pdn.tcl lays an M2 routing blockage 31 nm long (m2_eol_keepout, the rule's forward extension) and as high
as the cap on the rail's track beyond each end of every cap, 46,888 in all, before any routing. They only steer the
global and detailed routers of the route stage and of the ECO's repair, and flow/eco.tcl takes them out of the final
database::

   pdn: 46888 M2 keepouts at the end caps
   route: 0 violations after detailed routing
   eco: 46888 M2 keepouts at the end caps removed

The sign-off's routing check on this layout (run h, commit 1684296, ``--only routing``) then found no marker; its
only failure was the pending row that had nothing left under it, which was then removed::

   FAIL  routing      6 of 7 items passed, 779 s
           fail pending/rules/Lef58EolKeepOut/M2: nothing fails under the pending row
           olf:routing:rules/Lef58EolKeepOut/M2: remove the row

The blockages are on the rails' tracks only, which no cell pin uses, but the placer and the global router read them
as lost M2 capacity. Run h placed at +65.0 ps (+63.3 in run g), and global routing ended with 5 tracks over the
kept reserve on 5 edges, all with free tracks (GRT-9010), against none in run g: three in the elbow at x = 112 to
115 um, y = 66 to 78 um, one at (39.6, 158.7) and one at (82.9, 172.4), the tightest area (110% of what detailed
routing can fill). Detailed routing had no violation. The global router stops there by its own rule, so the target
of no overflow, which run g met, is missed by 5 tracks of the reserve in this layout.

The ECO stage of run h repaired a hold miss of -6.1 ps at its own extraction with 483 cells and routed 938 nets
again; after it, the flow's timer read +24.8 ps of setup and +10.9 ps of hold.

Clock skew on register pairs
----------------------------

The project's clock check fails on run h: clk reads 38.0 ps at SS between u_wb.used[0] and u_edge.cur_word[45] (a
setup path) and 19.5 ps at FF, against 20 ps, with the spread over all 17,381 registers at 42.2 ps and 23.5 ps; hclk
reads 0.7 ps. On run g it passed with 19.7 ps. The tree builder had reported, as in every run::

   [WARNING CTS-0912] The tree of clk has a skew of 16.0 ps, and routing may add 21.0 ps. That passes -max_skew.

The SS paths show where the routed tree parts. Below the second level, the launching branch (clkbuf_2_0_0,
clkbuf_3_3_0 and clkbuf_4_3__f, a BUFx8 that drives 26 fF at a slew of 51 ps) reaches the register at 361.8 ps,
while the capturing branch (clkbuf_leaf_0, clkbuf_3_0_0 and clkbuf_4_0__f, a BUFx12 on 10 fF at 20 ps) reaches its
register at 280.6 ps, derates included. The figure moves with each layout's draw: 31.4 ps on signoff-3's layout,
19.7 ps on signoff-4's and 38.0 ps here, with the same flow settings for the tree.

Attempts, the first four on a routed database:

1. Run d: the place-and-route tool's repair of a routed tree, held to 20 ps (runs/closure.rst). It kept no round:
   its own skew of clk, which counts the clock gates 213 ps ahead of the registers, read 107.4 ps before and after.
2. Run h: the same repair judged by worst slack (``repair_clock_tree -max_skew 20 -judge_by worst_slack -rounds 3``,
   with rerouting and extraction). It changed 669 clock cells and connections in its first round, which broke hold
   by -17.0 ps, undid the round and stopped::

      [INFO CTS-0905] Round 1 undone: skew of clk 123.7 ps, slew 41.4 ps, setup slack 20.9 ps, hold slack -17.0 ps

3. Run h: every clk trunk buffer above the leaves sized to BUFx12 (12 cells, BUFx4 and BUFx8), legalised with all
   other cells locked, and their nets routed again. The check then read 44.3 ps at SS and 49.1 ps at FF (spread
   56.8 and 50.9 ps): the branches that the larger cells sped up had been the balanced ones. Not kept.

The fourth attempt followed the cause. The late branch is the one that the clock-tree stage loads after the tree is
balanced: it hangs each macro's clock buffer two levels above the register leaf nearest the pin, and clknet_4_3__f
carries three of them (u_current1's two pins and the luma row buffer's), clknet_4_1__f two and clknet_4_4__f two.
The builder balanced the tree without those loads.

4. Run i (same tree as run h, 39.4 ps at SS): the two drivers of those nets that were not yet BUFx12
   (clkbuf_4_1__f_clk and clkbuf_4_3__f_clk) sized to BUFx12, legalised and routed again as in attempt 3. The check
   read 32.3 ps at SS: the right direction, but 12 ps short of the budget.

5. A trial flow on a scratch copy of 17a6441 (not committed): each macro clock pin gets its buffer, on the same
   stack column, before clock_tree_synthesis, on the clock net the pin had, so the builder balances the buffers'
   inputs with the registers and the macros lose their lead. The tree builder again reported 15.9 ps of its own and
   22.1 ps more from routing (CTS-0912). After routing and the ECO, the check read 22.6 ps at SS (spread 25.1 ps)
   and 17.2 ps at FF: the trunk branches with macro buffers are no longer late, and the pairs left are ordinary
   neighbours inside the band arrays. The price was 1,844 hold cells at the tree in place of 662, since the
   macros' 50 ps input hold no longer has the lead, and +17.2 ps of setup at the ECO against +25.7 ps.

The miss stays open at 39.4 ps (SS) on run i. The sign-off's own clock check, whose bars are the specification's,
passes (signoff-5 below: port skew 21.9 ps against 47.2 ps, clock-pin slew 27.8 ps). Attempt 5 shows the cause and most of
the cure; the next step is that flow with a lead for the macros that the builder balances (so that hold cells stay
near 660), and then the remaining 2.6 ps, which the builder's own 15.9 ps and the routing share decide.

IR drop at a rail end
---------------------

signoff-5 (below) failed ir on VDD::

   FAIL  ir           1 of 2 items passed, 3424 s
           fail drop/VDD: 3.6063 % (at most 3), 25.2 mV at macro_clock_buffer_0 (12.096, 51.57)

The sign-off's pin voltages put the whole excess in one place. The worst pins are macro_clock_buffer_0 and _1 and the
row-end cells beside them at (11.61 to 12.10, 51.57); every other VDD pin of the die is within 20.6 mV (2.94%). The two
BUFx12 drive the read and write clock pins of the west register file u_current0.u_ram. The clock-tree stage had put
each buffer just outside the macro's pin edge at its pin's height, so both landed at the start of rows 182 and 183,
on the one VDD rail between them. That rail's nearest stack is at x = 15.504 um; the one a pitch to the west stands
over the macro's halo, where the rail does not reach. The sign-off's grid currents show the two buffers' 54.7 uA
running 3.4 um along the M1 rail into that stack::

   M1,12.0960,51.5700,M1,12.5820,51.5700,5.473e-05
   ...
   M1,15.3900,51.5700,M2,15.5040,51.5700,5.430e-05

Fix: the clock-tree stage now puts each macro clock buffer on the first VDD stack column at least 1 um outside the
pin edge (flow/cts.tcl). The eight buffers stand at x = 15.504 um (west register files and luma row buffer), 39.824,
185.744 and 205.2 um. The sign-off's ir check on run i (``--only ir``, build/signoff/ir-i)::

   PASS  ir           2 of 2 items passed, 1778 s
   drop/VDD: 2.7976 % (at most 3), 19.6 mV at rebuffer3629 (84.969, 198.99)
   drop/VSS: 2.8547 % (at most 3), 20 mV at clkbuf_6_3__f_clk (63.504, 128.52)

The strap widths, pitches and feed points are unchanged, so the strap shares stay at 18.9% of M6's and 28.3% of M7's
tracks.

Sign-off of the round
---------------------

signoff-5 is ``make signoff SIGNOFF_CORES=5 SIGNOFF_FLAGS=--record`` on a clean checkout of commit 1684296 (run h),
with the machine's 40 GB of swap. The clean checkout rebuilt the ECO DEF of run h byte for byte. The checkout had no
locked limits beside it, so lock was not applicable there; ``signoff lock`` on the same checkout with them passed.
Its verdict::

   SIGNOFF FAIL olf (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

The checks in their order of finishing:

.. code-block:: none

   PASS  size         2 of 2 items passed, 82 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  placement    4 of 4 items passed, 201 s
   PASS  grid         7 of 7 items passed, 210 s
   PASS  design       14 of 14 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  crossings    7 of 7 items passed, 277 s
   PASS  lvs          7 of 7 items passed, 554 s
   PASS  coverage     3 of 3 items passed, 2009 s
   PASS  bench        16 of 16 items passed, 2205 s
   PASS  macros       15 of 15 items passed, 2444 s
   PASS  power        4 of 4 items passed, 2846 s
   PASS  gatesim      24 of 24 items passed, 3092 s
   FAIL  ir           1 of 2 items passed, 3424 s
   PASS  parasitics   3 of 3 items passed, 3464 s
   PASS  electrical   13 of 13 items passed, 3464 s
   PASS  slack        48 of 48 items passed, 3470 s
   PASS  corners      14 of 14 items passed, 3470 s
   PASS  rtl          7 of 7 items passed, 3976 s
   PASS  drc          3 of 3 items passed, 4442 s
   PASS  mutants      2 of 2 items passed, 4797 s
   PASS  exceptions   3 of 3 items passed, 5129 s
   PASS  constrained  19 of 19 items passed, 5129 s
   PASS  clocks       16 of 16 items passed, 5130 s
   PASS  sdc          23 of 23 items passed, 5130 s
   PASS  routing      6 of 6 items passed, 5682 s
   PASS  goals        1 of 1 items passed, 0 s

routing: 0 violations, 0 shorts, 0 opens of 81,608 signal nets, wire length 1,011,984 um. drc: 0 markers in the
125 windows that the deck read (139,861 in the 14 rules that stock blocks break too, not judged). rtl: 12 of 54,376
compare points rest on 20,000 random cycles. Power 87.31 mW (55.61 mW in the macros). Clocks at SS: latency 322 ps,
skew 45.4 ps by the sign-off's count, port skew 21.9 ps, clock-pin slew 27.8 ps. 78,325 placed cells. Coverage
99.48% of lines and 99.03% of branches; mutants 93.3%, control 85.0%, survivors 8, 28, 91, 92 and 98 as before.

The worst paths of its timing reports, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +37.3
     - +157.8
     - +203.3
     - +29.8
     - +18.7
     - +10.8
   * - shift
     - +202.4
     - +398.9
     - +509.0
     - +29.8
     - +18.7
     - +10.8

The project's checks of the routed design, which ``make signoff`` runs after the sign-off:

.. code-block:: none

   PASS check-routed-floorplan      (M6 straps 18.9 %, M7 straps 28.3 % of their tracks)
   PASS scan-shift
   PASS test-scan-shift
   PASS reset-xcheck-netlist
   PASS test-reset-xcheck-netlist
   PASS netlist-throughput          (cycles_per_mb 113.71, overlap write to loop read at most 2 cycles)
   PASS test-netlist-throughput
   PASS check-gds
   PASS test-check-gds
   FAIL check-clock                 (clk pair skew 38.0 ps at SS, 19.5 ps at FF; hclk 0.9 ps)
   PASS test-check-clock
   PASS check-vt
   PASS test-check-vt
   PASS ir-map                      (VDD 3.61 %, VSS 2.84 %)
   PASS test-ir-map
   PASS test-scan-enable-levels
   project checks: 15 passed, 1 failed ( check-clock )

Release run
-----------

signoff-6 is ``make signoff SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release`` on a clean checkout of 016406b (run i), with
the locked limits beside the checkout. The clean checkout rebuilt the ECO DEF of run i byte for byte. Its verdict,
with nothing on the pending list::

   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  ir           2 of 2 items passed, 6915 s
   PASS  routing      6 of 6 items passed, 6996 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS olf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in signoff-5. IR drop 2.80% on VDD (19.6 mV at rebuffer3629, (84.97, 198.99)) and 2.85%
on VSS (20.0 mV at clkbuf_6_3__f_clk, (63.50, 128.52)) at 87.44 mW; routing 0 violations, 0 shorts and 0 opens of
81,775 signal nets; DRC 0 markers in 125 windows; 78,492 placed cells; rtl with 11 of 54,376 points on random cycles;
clocks at SS: port skew 22.8 ps (at most 47.2 ps), clock-pin slew 27.7 ps, latency 323 ps. The record check held
the run's figures to signoff-5's in runs/signoff.csv. The worst paths, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +49.1
     - +155.0
     - +201.6
     - +30.8
     - +18.7
     - +10.9
   * - shift
     - +235.1
     - +421.0
     - +521.4
     - +30.8
     - +18.7
     - +10.9

The project's checks, which ``make signoff`` ran after it on the same checkout::

   PASS check-routed-floorplan, scan-shift, test-scan-shift, reset-xcheck-netlist, test-reset-xcheck-netlist,
        netlist-throughput, test-netlist-throughput, check-gds, test-check-gds, test-check-clock, check-vt,
        test-check-vt, ir-map, test-ir-map, test-scan-enable-levels
   FAIL check-clock                 (clk pair skew 39.4 ps at SS, 19.9 ps at FF; hclk 0.8 ps)
   project checks: 15 passed, 1 failed ( check-clock )
 ``make handoff check-handoff test-check-handoff``
on the release checkout passed, with every model figure within 0.6 ps of flat timing.
