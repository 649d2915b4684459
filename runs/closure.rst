Closure of the frozen layout, first round
=========================================

This round takes the misses of signoff-3 (runs/signoff_band.rst) class by class on the frozen RTL of 5ee49aa and
the fixed outline (S = 246.24 um). Each layout below is a whole run of the flow from the floorplan, at the pinned
thread counts of flow/settings.tcl. The router's figures are its own, on its own extraction. The sign-off's figures
come from signoff-4 at the end of this record.

Runs of the round:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - place WNS (ps)
     - GR overflow (tracks)
     - router markers
     - ECO
   * - groute-x42
     - placement of signoff-3, global routing with 15% kept on M5 to M7
     - +60.8
     - 7
     - not routed
     -
   * - run a
     - M2 end caps on the rail stacks, 15% kept on M5 to M7, stage ECO
     - +77.0
     - 12
     - 0
     - hold -2.0 to +4.6 ps (394 cells)
   * - run b
     - as run a, M6 straps 0.416 um at 5.94 um, M7 at 4.86 um, four cuts a stack
     - +59.1
     - 4
     - 21,288 (V6 cut and M6 spacing on the grid)
     - none needed
   * - run c
     - as run b, planned scan_en tree
     - +66.8
     - 8
     - 21,288
     - hold -8.3 to +4.9 ps (237 cells)
   * - run d
     - as run c, M6 straps 0.288 um at 4.86 um, stack-wide V6 arrays on the straps
     - +63.3
     - 8
     - 0
     - none needed (+35.1 / +0.9 ps)
   * - run e
     - as run d, padding on the eight-input multiplexer cells (not kept)
     - +60.9
     - 42
     - not routed
     -
   * - run f
     - as run d, scan-out port buffers kept at the chains' restitch
     - +63.3
     - 0
     - 0
     - none needed (+25.0 / +2.9 ps)
   * - run g
     - as run f, ECO hold margin 5 ps
     - +63.3
     - 0
     - 0
     - hold +2.9 to +9.4 ps (737 cells)

DRC
---

signoff-3 left 437 markers in two rules in the 125 windows that the deck read.

M4.S.2 (294): the stream wrote each SRAM's LEF pins into the GDS, because the kit has no layout for the macros. The
fakeram7 abstract puts each M4 signal pin 24 nm from an M4 supply stripe of its own (``RECT 0.000 0.480 0.024 0.504``
beside ``RECT 0.048 0.384 33.202 0.480``), and the deck wants 40 nm. No project shape was in any marker. The stream now
writes the macros as empty cells of their names, as a stock flow leaves them, and integration fills them. A trial of
the sign-off's drc and lvs on the signoff-3 layout streamed that way gave::

   PASS  lvs          7 of 7 items passed, 410 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x256, fakeregfile_64x64
   OPEN  drc          3 of 4 items passed, 2215 s
           fail rule/V1.S.3: 143 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...

V1.S.3 (143): every marker pairs a cut of a rail stack's V1 array (pdngen's via1_2_544_18_1_7_78_78) with a V1 of a
pin via (115) or of an SDFHx1's own layout (28). pdngen's array ends 2 nm inside its M2, so it has no end cap, and
the technology LEF gives the router no corner rule for cuts without one. flow/pdn.tcl now lays an M2 piece 8 nm past
the outer cuts of every such array before routing. The router sees it as part of the grid. A KLayout run of that one
rule over the whole GDS of run a found no marker (143 in the sampled windows before).

IR drop
-------

signoff-3 read 3.12% on VDD and 3.31% on VSS against 3%. The IR map (flow/ir_map.py on the sign-off's pin voltages and
grid currents) and a split by layer (the router's own analysis, each layer's resistance raised by 20% in turn) put
the drop at the worst pins as follows:

.. list-table::
   :header-rows: 1

   * - pin
     - drop
     - M1
     - M6
     - M7
     - vias
     - M4, M5
   * - VDD clkbuf_leaf_2_clk, north arm
     - 27.2 mV
     - 37%
     - 28%
     - 20%
     - 3%
     - 5%
   * - VSS macro_clock_buffer_2, beside the current stores
     - 23.9 mV
     - 41%
     - 34%
     - 11%
     - 7%
     - 3%
   * - VSS clkbuf_leaf_1_clk
     - 26.2 mV
     - 18%
     - 46%
     - 20%
     - 2%
     - 5%

The router's analysis reads 1.245 times the sign-off at the VDD worst pin and 1.03 to 1.18 times at the VSS hot spots,
so trials are scaled pin by pin to the sign-off. M7 straps are at the widest width the technology allows (0.544 um),
so they take a closer pitch. Wider M6 straps (0.416 um at 5.94 um, grid C4) foretold 2.76% and 2.69%, but in run b
they came within 35 nm of the other net's stack pads on the rails beside them, against 72 nm, and their V6 arrays
stood beside the narrower stack arrays: 4,256 M6 spacing and 17,032 V6 cut spacing markers on the supply nets. The
grid of run d keeps M6 at 0.288 um, with both straps at a 4.86 um pitch, stacks of four cuts and strap arrays as
wide as the stacks:

.. list-table::
   :header-rows: 1

   * - grid
     - M6
     - M7 pitch
     - cuts a stack
     - M6 share
     - M7 share
     - VDD, foretold
     - VSS, foretold
   * - signoff-3
     - 0.288 at 5.4
     - 5.4
     - 7
     - 17.1%
     - 25.2%
     - 3.12% (measured)
     - 3.31% (measured)
   * - C4 (run b)
     - 0.416 at 5.94
     - 4.86
     - 4
     - 19.7%
     - 28.3%
     - 2.76%
     - 2.69%
   * - run d
     - 0.288 at 4.86
     - 4.86
     - 4
     - 18.9%
     - 28.3%
     - 2.88%
     - 3.05%

The four-cut stacks block about 13% of the M3 and M5 tracks in place of 20%, which is most of the fall in overflow
from run a to run b.

Routing
-------

Global routing had kept a quarter of every layer's tracks for the detailed router. M5 to M7 reach no cell pin, and
their strap tracks are already out of the capacity, so they now keep 15%. On the placement of signoff-3 that alone
took the overflow from 45 to 7 tracks. In run d the 8 edges left are all horizontal, and five lie in the elbow
between x = 107 and 113 um and y = 60 and 67 um, where 102 of the 260 cells are eight-input OA332 cells of the band
read multiplexers, five times their mean density. A trial (run e) padded every OA332, AO332, OA333 and AO333 cell by
one site on each side to spread their pins. It made the spot worse, 42 tracks on 42 edges between x = 98 and 108 um,
because the padded trees grew wider around the same converging nets, and it was not kept. Detailed routing of run d
has no violation.

Run f reached zero overflow: the extra iterations ended at 20 tracks, then none. Its placement is that of run d,
since the change between them touches only the clock-tree stage, where the chains are stitched again and each
scan_out port now keeps its buffer. The tree and hold repair then differ (689 hold cells against 564), and so do the
routes. A change that small moved the figure from 8 to 0, so zero overflow here is partly the draw of the repairs;
the hot spot in the elbow is still the tightest place (106% of what detailed routing can fill at x = 81 um, y = 173 um,
and the OA332 trees between x = 98 and 113 um).

Scan enable
-----------

Timing-driven placement had left a chain of 438 buffers and inverters on scan_en, which the clock-tree stage reported
as 24 levels. flow/scan_enable_tree.tcl now takes them out after global placement and builds a tree by location:
366 leaf buffers of at most 48 loads, then levels of 24 and 8, five buffer levels in all (six nets from the port).
The tree is kept from repair as dont_touch and sized until every net is within the flow's slew and load margins
(82% and 41% of the limits in run d). The clock-tree stage moves each clock gate's enable to the nearest leaf after
the gates have moved, and stops on a tree of more than six levels (make test-scan-enable-levels must see it stop on a
limit of three). The shift constraints now time scan_en from its pin with the 3 ns shift budget, since it changes
between shift and capture cycles. A sign-off timing run on run d (t2) showed why its budget needs both clocks:
with the input delay on clk alone, the paths into the hclk chain's registers fell under the 943 ps bound between the
clocks::

   fail setup/shift/SS: -3.0695 ns (at least 0), scan_en to u_regs.cfg_held[0]$_DFFE_PP_/SE; 136 of 53832 endpoints miss

We then gave scan_en the budget against each clock and made a path from its delay on one clock to the other
clock's registers false. The flow's timer read +6.0 ns of setup into the clk registers, +6.3 ns into the hclk
registers and +218 ps of hold on run f. The sign-off's early check (CI trial of c64b334) failed that, because a false
path leaves the crossing unbounded::

   fail crossings/shift: clk to hclk: no bound on the paths to u_regs.cfg_ack_hclk$_SDFFE_PP0P_/SE ... and 134 more

A bound of one shift period on those paths broke the specification's limit on any such bound::

   fail limits/shift: set_max_delay: 10 (at most 0.943)

The 3 ns shift budget and the 943 ps limit on crossing bounds cannot both hold on a port whose registers lie in
two clock domains, so the shift constraints hold scan_en at 1 again, as the tester does during a shift and as in
signoff-3. The tree stays, with its slews and loads held to the flow's margins where it is built. Sign-off does not
time it, which stays open.

The same timing run on run d found scan_out[2] meeting logic with no buffer: the clock-tree stage's restitch had
moved the port onto the last flop's net. A port that has its buffer now keeps it. The timing run on run f (t3) then
passed the electrical check (13 of 13) and shift setup, and read hold at FF 0.4 ps short on one input path::

   fail hold/func/FF: -0.00038 ns (at least 0), pi_first to u_in.err_first$_SDFF_PP0_/D; 1 of 36298 endpoints miss

The flow's extraction read that path at +2.9 ps, so the ECO now keeps 5 ps of hold in hand (run g).

ECO stage
---------

flow/eco.tcl runs on the routed database: extraction, setup and hold at both corners, and where a slack is under its
margin, repair with only the new and resized cells free to move, incremental global routing and detailed routing of
the changed nets. A trial on the routed layout of signoff-3 with an 8 ps hold margin added 652 cells, routed 1,157
nets again with no router marker, and took hold from +1.9 to +12.5 ps. In run a it repaired a real miss of 2.0 ps.

Clock skew
----------

The project's clock check now measures skew on the register pairs of timing paths. On the layout of signoff-3 clk
reads 31.4 ps at SS (u_wb.used[0] to u_xpose.chroma_band[15][1][11][2]) and 26.8 ps at FF against 20 ps, and hclk
1.3 ps. The tree builder reported 12.1 ps for its own tree and up to 19.6 ps more from routing (CTS-0912). One
attempt was made on the routed layout of run d: the place-and-route tool's repair of a routed tree, held to 20 ps of
skew. It kept no round (clk 107.4 ps by its own count before and after, which takes in the clock gates), so no flow
change followed. On the layout of signoff-4 the check passes: clk 19.7 ps at SS (u_xpose.chroma_band[2][0][2][7] to
u_xpose.lane_pix[151], a hold path) and 16.2 ps at FF, with the spread over all 17,381 registers at 22.5 and 19.6 ps,
and hclk 0.8 ps. The figure moved with the layout, not with a change aimed at the tree, and leaves little margin.

Repeatability
-------------

A second run of the whole flow from the same commit into another results folder (build/x/rep) gave DEFs identical
byte for byte to run d at the floorplan, placement, clock tree, global routing, detailed routing and ECO stages, at
the pinned thread counts (four for the stages, eight for detailed routing).

Sign-off of the round
---------------------

signoff-4 is ``make signoff SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` on a clean checkout of commit a6f9928, with 40 GB
of swap added to the machine so that the RTL check and the mutants check's proofs fit side by side. The clean checkout
rebuilt the layout of run g byte for byte (ECO DEF compared). Its pending list was that of signoff-3 (olf:ir and
olf:drc:*), and both rows failed for having nothing under them. Its verdict and the lines that did not pass:

.. code-block:: none

   FAIL  routing      5 of 6 items passed, 6068 s
           fail rules/Lef58EolKeepOut/M2: 381 in .../routing/violations.txt: VDD and _003861_ at 49.394 104.481 um, ...
   FAIL  drc          3 of 4 items passed, 6216 s
           fail pending/*: nothing fails under the pending row olf:drc:*: remove the row
           note: the deck ran on 125 of the die's 625 windows; --seed draws others
   FAIL  ir           2 of 3 items passed, 6919 s
           fail pending/*: nothing fails under the pending row olf:ir: remove the row
   SIGNOFF FAIL olf (not signed off): 25 passed; failed: routing, ir, drc; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

IR drop was 2.7954% on VDD (19.6 mV at clkbuf_leaf_79_clk, (51.68, 123.39)) and 2.8379% on VSS (19.9 mV at
(60.02, 125.28)) at 87.6 mW, against 3.12% and 3.31% in signoff-3; the foretold VSS figure of 3.05% was pessimistic.
The deck found no marker outside the rules that stock blocks break. The 381 routing markers lie between the M2 end
caps and signal wires that end on the rail's own M2 track: at (49.39, 104.49) a signal wire ends at x = 49.379 um and
the cap begins at 49.418 um. The router does not hold supply shapes to the end-of-line keepout, and the caps sit
6 nm further out than pdngen's own M2 did. Other figures: setup +39.0 ps (func, SS), hold +9.0 ps (FF), clock skew
24.9 ps, clock-pin slew 28.4 ps and latency 349 ps at SS, 78,420 placed cells, coverage 99.48% of lines and 99.03%
of branches, mutants 93.3% and control 85.0% with the survivors of signoff-3.

The checks in their order of finishing:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 95 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  grid         7 of 7 items passed, 221 s
   PASS  design       14 of 14 items passed, 241 s
   PASS  crossings    7 of 7 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 903 s
   PASS  equiv        6 of 6 items passed, 1216 s
   PASS  coverage     3 of 3 items passed, 2619 s
   PASS  electrical   13 of 13 items passed, 3128 s
   PASS  parasitics   3 of 3 items passed, 3128 s
   PASS  corners      14 of 14 items passed, 3134 s
   PASS  slack        48 of 48 items passed, 3137 s
   PASS  placement    4 of 4 items passed, 3137 s
   PASS  bench        16 of 16 items passed, 3464 s
   PASS  gatesim      24 of 24 items passed, 3858 s
   PASS  rtl          7 of 7 items passed, 4836 s
   PASS  macros       15 of 15 items passed, 5949 s
   PASS  power        4 of 4 items passed, 6572 s
   PASS  mutants      2 of 2 items passed, 6699 s
   PASS  exceptions   3 of 3 items passed, 6852 s
   PASS  clocks       16 of 16 items passed, 6853 s
   PASS  constrained  19 of 19 items passed, 6853 s
   PASS  sdc          23 of 23 items passed, 6854 s
   PASS  goals        1 of 1 items passed, 0 s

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
     - +39.0
     - +152.7
     - +211.1
     - +28.8
     - +17.4
     - +9.0
   * - shift
     - +287.5
     - +470.2
     - +564.1
     - +28.8
     - +17.4
     - +9.0

The RTL check ran to the end in a whole run for the first time (it was killed for memory in signoff-2 and signoff-3).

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
   PASS check-clock                 (clk pair skew 19.7 ps at SS, 16.2 ps at FF)
   PASS test-check-clock
   PASS check-vt
   PASS test-check-vt
   PASS ir-map                      (VDD 2.80 %, VSS 2.84 %)
   PASS test-ir-map
   PASS test-scan-enable-levels
   project checks: 16 passed, 0 failed
