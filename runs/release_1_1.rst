Release 1.1: clock-gated transpose arrays
==========================================

Release 1.0 (commit 016406b) kept every array register of olf_xpose behind a hold multiplexer, with 20 clock gates
for 17,523 flops. Release 1.1 puts the arrays behind clock gates ("Clock gating", "Stored polarity" and "Reads" in
doc/plan.rst), closes the new netlist in the outline of the RTL freeze and times scan_en in shift. The note was
reviewed before the RTL (doc/design_review.rst, "Review of the clock-gated arrays", G1 to G5). This record covers
the runs that decided something, in order. Run names follow runs.csv.

Synthesis
---------

Flat synthesis at LANES = 8 (make synth; 1.0's figures are run synth-8 of commit 5ee49aa). The per-unit figures
are make unit-synth, each unit synthesized alone, so they add up to more than the flat netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (synth-8)
     - release 1.1 (synth-11)
   * - instances, flat
     - 68,184
     - 54,868
   * - cell area, flat (um2)
     - 10,618.5
     - 9,205.9
   * - flops
     - 17,523
     - 17,523
   * - clock gates
     - 20
     - 554
   * - flops behind a clock gate
     - 2,413 (the lane read registers and the units' own gates)
     - 15,110, 27 a gate on average
   * - olf_xpose alone: instances, area, flops, gates
     - 50,591, 7,505 um2, 11,654, 1
     - 34,800, 6,086 um2, 11,654, 535

The other units are unchanged (make unit-synth on 1.1's RTL): olf_rowbuf 5,326 instances and 8 gates, olf_edge
3,880 and 1, olf_wb 1,449 and 2, each olf_lane 1,148 and 1, olf_in 958, olf_regs 681. The 13,316 instances that
the arrays gave up are the hold multiplexers of the gated positions; the lanes' read multiplexers stay as they
were ("Reads" in the plan), so the target of at most 56,000 instances is met and the planned 48,000 is not.

LANES = 6 gives 125.81 cycles per macroblock on the workload, but its longest frame step is 139 cycles, over the
128 of the requirements (make step-lengths), so LANES stays 8: 116 cycles (field) and 123 (frame), 113.71 cycles per
macroblock on the workload, as in 1.0.

The RTL commit 04c961e wrote each array as one unpacked array whose elements were assigned in always_ff blocks on
different gated clocks. The flow's synthesis read that as registers, but the sign-off's RTL check (signoff-7 below)
ended in an error: its reader kept the band, entry, bank, carry and held arrays as ten memories whose write ports
run on different clocks ("write clock 1 is incompatible with other clocks" from the memory mapper, reproduced on a
two-element example) and then stopped on the cells it could not map. Commit 3a4055c declares each position's
register in its generate block, with the arrays as its outputs. Synthesis gives the same 54,868 instances, 17,523
flops and 554 gates, and the same reader then maps every register.

Bench, assertions and planted gate faults
-----------------------------------------

On the RTL of 3a4055c: the twelve runs of the locked sign-off bench end in BENCH PASS, and so do the five runs of
make bound-assertions and the four-state reset simulation (make reset-xcheck). tb/plant_gate_faults.sh (make
gate-faults) plants seven faults one at a time in a build copy of olf_xpose.sv: a band position's gate held open,
a row block's shift gate whose enable never rises, a chroma position that loses its lane-write enable, an entry
register group's gate stuck closed, a held-row gate held open, a chroma bank gate stuck closed and a carry gate
held open. The bench catches each of them on the patterns, pictures, sweep and workload runs, and the script fails
when one is not caught or cannot be planted.

tb/run_lanes.sh passes every run at LANES = 12. At LANES = 6 the input_errors run fails ("clear in the cycle of a new
input error: bit clear before the measurement", register 00c reads 6 where bit 2 should be clear). The same run
fails in the same way on a checkout of 016406b, release 1.0's RTL, so it is not a result of the gating: the run
clears the input-error cause after it has waited for the core's gate to the pixel source, and at LANES = 6 the
previous pair's error is raised after that wait, since a step takes longer. The bench is locked for this release, so
the run stays as it is and the miss is listed in the README.

Clock tree with the gates
-------------------------

The gated branches are what the tree has to balance now: 554 gated nets of about 27 registers each beside the free
branches of the ungated registers and macros. Each attempt below was a whole clock-tree stage with hold repair at
both corners, judged by the hold cells it added and by check-clock (pair skew on the launching and capturing
registers of timing paths, limit 20 ps), first with placement parasitics at the tree and then on the routed,
extracted database.

.. list-table::
   :header-rows: 1

   * - attempt
     - tree
     - hold cells
     - pair skew SS, early / late (ps)
     - pair skew FF, early / late (ps)
     - result
   * - 1.0's tree stage on the gated netlist
     - macro clock buffers hung on the trunk after the tree
     - 1,313
     - not read
     - not read
     - the macro branches stay late, as in 1.0 (39.4 ps there)
   * - gates per band row only (RTL before the column grouping)
     - macro buffers before the tree
     - 2,878
     - not read
     - not read
     - shifts across gated nets need a hold cell each (finding G1); the RTL took the gates per column and row block
   * - gated nets skipped, each gate driving its registers
     - macro buffers before the tree
     - 3,761
     - not read
     - not read
     - 702 ps of slew on the gated nets; not kept
   * - run j, commit 5ed90cf
     - macro buffers before the tree with an 80 ps lead, BUFx12 at every root
     - 1,596
     - 14.8 / 16.3 at the tree, 25.9 / 28.3 routed
     - 16.2 / 16.1 at the tree, 20.2 / 20.9 routed
     - every clock gate drives a BUFx12: the builder puts the root buffer at the root of each gated net too
   * - trial with -balance_levels
     - as run j
     - 1,596
     - 14.8 / 16.3 at the tree
     - 16.2 / 16.1 at the tree
     - the same 2,137 buffers: the option changes nothing here; not kept
   * - run k, commit fc6cdcf
     - as run j, BUFx4 at every root
     - 1,212
     - 16.6 / 16.6 at the tree, 26.2 / 26.8 routed
     - 13.6 / 14.6 at the tree, 16.5 / 17.0 routed
     - 410 BUFx12 in place of 852; kept. Run k is the trial flow on run j's placement, with -balance_levels,
       which changes nothing

   * - run l, commit 3a4055c (the release layout)
     - as run k, on the RTL with each position's register in its generate block
     - 1,691
     - 22.0 / 30.7 routed
     - 16.1 / 16.7 routed
     - the same netlist under new register names placed differently; 3,169 tree buffers in place of 2,022
   * - run m, commit 4cb44ae
     - as run l, on the lanes' first carry-save form
     - 1,196
     - 25.5 / 25.8 routed
     - 20.1 / 16.9 routed
     - 2,263 tree buffers, 7 to 11 levels from the root
   * - trial on run m with -max_skew 10
     - as run m, the tree's skew limit 10 ps in place of 20
     - 1,196
     - as run m
     - as run m
     - the tree builder reported the same 20.3 ps of its own skew (CTS-0912, "passes -max_skew") and built the same
       tree; not kept
   * - run n, commit 3116fbf (the release layout)
     - as run l, on the lanes' final carry-save form
     - 2,226
     - 22.6 / 25.8 routed
     - 20.9 / 21.4 routed
     - 3,183 tree buffers, 11 to 17 levels from the root; the lane read gate's net has five levels below the gate

Run l was the layout of signoff-7 and signoff-8; run n, on the lanes' carry-save RTL ("The lanes' overlap path"
below), is the layout of the release. The netlist of 3a4055c has the same cells as that of fc6cdcf, but the registers
of the arrays carry new names, the placer and the tree builder take them in another order, and the tree came out
with 3,169 buffers (467 BUFx12, 1,385 BUFx8, 1,317 BUFx4) and 1,691 hold cells. From the clk pin to a register's
clock pin it passes 9 to 14 cells (input buffer, tree buffers, the clock gate and the gated net's buffers; 11,635 of
the 17,390 sinks at 13 or 14), where 1.0 had up to eight buffer levels. At SS the registers are reached in 490 to
527 ps, 505 ps on average (1.0: 323 ps), and at FF in 277 to 299 ps. The worst pair at SS, 30.7 ps, launches from a
lane read register and captures in a held row.

In run k the clk registers are reached in 425 ps on average at SS on the routed tree (1.0: 323 ps), with 39.7 ps
between the earliest and latest register. The pairs over 20 ps at SS are shifts between neighbouring gated nets
(an entry register into band row b15) and the row-buffer read request (u_edge.rb_want into u_rowbuf.read_due): the
tree balanced them with placement estimates within 17 ps, and the routed wires spread them by another 10. The
pair skew at SS therefore stays open after the attempts on the tree above that changed it (the macro lead of run j
and the root buffer of run k), and run l shows how far it moves with the placement alone; at FF it passes in runs k
and l. The sign-off's own clock bars pass.

Run n's tree reaches the clk registers through 13 to 17 cells from the clk pin (10,384 of the 17,317 at 14), at
522 to 562 ps at SS, 540 ps on average, and at FF at 302 to 329 ps (check-clock). Its worst pairs are neighbouring
chroma band rows (22.6 ps at SS), a sequencer register into the edge line register (25.8 ps at SS), and the lane
read registers against the luma entry registers (20.9 and 21.4 ps at FF), so at FF too the check now fails.

Global routing
--------------

Run j left 159 tracks over the kept reserve on 146 edges and run k 137 on 128, all with free tracks (GRT-9010).
In runs j and k they lie at the inner corner of the L, x = 120.8 to 123.1 um and y = 116 to 124 um, in the horizontal layers: every
route between the west arm and the south arm that does not cross the elbow passes there, and among the nets named
on those edges are the roots of gated clock nets and scan_en leaves. The placement's partial blockage at the corner
(40% over 40 um) was kept from 1.0. Run l, the release layout, leaves 15 tracks on 15 edges, all with free tracks, the tightest at (80.9, 172.1) um
in the west arm at 108% of what detailed routing can fill; the inner corner is clear there. Detailed routing ends
with no violation on all three runs. No placement change was made for the overflow in this release, so zero
global-route overflow stays missed (1.0 left 10 tracks); the congestion map of run l is doc/images/olf_congestion.png.

Timing of the flow
------------------

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS, SS (ps)
     - global-route WNS (ps)
     - ECO: setup / hold before, after (ps)
     - ECO cells
   * - run j
     - +57.6
     - -54.9
     - +16.8 / +1.7, +16.8 / +10.6
     - 1,324
   * - run k
     - +57.6 (run j's placement)
     - -40.6
     - +12.4 / -1.6, +12.4 / +11.1
     - 836
   * - run l
     - +57.3
     - +0.1
     - +16.6 / -8.9, +16.6 / +11.2
     - 1,094
   * - run m
     - +47.1
     - +6.1
     - +34.9 / -14.2, +34.9 / +7.8
     - 1,033
   * - run n
     - +58.9
     - +4.2
     - +22.2 / +1.5, +22.2 / +10.8
     - 1,142

The placed slack is the flow's timer at SS with the 5% derates and the setup uncertainty, against the limit of
-47 ps. The lanes' overlap arithmetic (lane_pix into ovl_plus), 1.0's thinnest path at +49.1 ps, is read in the
sign-off run below. The whole layout, synthesis to the ECO stage, took 3 minutes 38 seconds in run l (make eco, four
threads and eight for routing).

The lanes' overlap path
-----------------------

signoff-7 (below) read the lanes' overlap arithmetic as the thinnest path at SS, +29.7 ps against 1.0's +49.1 ps:
lane_pix through fourteen full adders of a ripple sum into ovl_plus, launched through the read gate's net 68 ps
after the lane's own gate clocks the capture. The release job asks for that path to be kept at least where it was,
and mended in the RTL otherwise. The data path, not the clock, is what the RTL can shorten: the first overlap stage
now leaves each output in carry-save form, a sum word and a carry word, and the second stage adds them ("Timing
budget" in doc/plan.rst).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - instances, flops at synthesis
     - placed WNS (ps)
     - hold cells at the tree
     - ECO setup / hold after (ps)
     - overflow (tracks)
     - clk pair skew SS, FF (ps)
   * - run l
     - 3a4055c (ripple sum)
     - 54,868, 17,523
     - +57.3
     - 1,691
     - +16.6 / +11.2
     - 15
     - 22.0 / 30.7, 16.1 / 16.7
   * - run m
     - 4cb44ae: three rows of full adders for every output, both 14-bit words registered
     - 56,132, 17,622
     - +47.1
     - 1,196
     - +34.9 / +7.8
     - 4
     - 25.5 / 25.8, 20.1 / 16.9
   * - run n (the release layout)
     - 3116fbf: one row for outputs 0 and 3, three for 1 and 2, the low three bits added ahead of the register
     - 54,458, 17,459
     - +58.9
     - 2,226
     - +22.2 / +10.8
     - 18
     - 22.6 / 25.8, 20.9 / 21.4

The flow's figures are those of make eco and make check-clock on each commit (four threads, eight for routing; each
layout took under three minutes). In both runs the overlap path left the worst paths of the ECO stage: in run m the
worst setup path is the loop filter's second stage (abs1_s1 into step_s2, +34.9 ps), and in run n the pixel input's
valid into the input data registers (pi_valid into u_in.data, +22.2 ps). Run m's form kept both 14-bit words, and
outputs 0 and 3, which have three terms, went through two rows of half adders on zero terms; it came to 56,132
instances, over the release target of 56,000. Run n's form registers 23 flops an output in place of 1.0's 25, and
each lane falls from 1,148 instances to 1,079 (make unit-synth). A comparison of the two forms with the subtract and
shift of 1.0 on 300,000 random pixel sets, edge values among them, found no difference; the sign-off bench, the
bound assertions, tb/run_lanes.sh (as before: all runs at LANES = 12, all but input_errors at LANES = 6), the
four-state reset simulation, the planted gate faults and the equivalence check of the placed netlist pass on 3116fbf.

Runs m and n differ in the tree more than in the netlist. Run m's tree of clk has 2,263 buffers and 7 to 11 levels
from the root, with latencies of 329 to 429 ps by the tree builder's count; run n's has 3,183 buffers and 11 to 17
levels, 465 to 559 ps, and adds 2,226 hold cells. In both the deepest gated net is the lane read gate's, 576
registers of all eight lanes behind one gate, with four (run m) and five (run n) buffer levels below it, and the
builder balances the other gated nets to it. A trial that gave each lane's read register a gate of its own (eight
gates of 72 flops, not committed) stopped at placement, where the scan_en tree's inverter for the macros' write
enables broke its slew limit (116%) and the tree planner has no larger inverter to take. With INVx8 and INVx13
allowed as well (a second trial, not committed), that net still read 95% of its slew limit on INVx13, against the 90%
that the flow's margin allows: on that placement the inverted loads are spread too far for one inverter, and need a
tree of their own. The trial was not carried further in this release.

Global routing on run m's netlist
---------------------------------

Run m left 4 tracks over the kept reserve on 4 scattered edges, all with free tracks. Three attempts, each a whole
layout from placement:

.. list-table::
   :header-rows: 1

   * - attempt
     - overflow (tracks)
     - placed WNS, ECO setup / hold (ps)
     - hold cells at the tree
     - result
   * - global routing with up to 100 rounds in place of the default
     - 4
     - as run m
     - 1,196
     - the router ends after its sixth round, once every edge over the reserve has free tracks, whatever the limit
   * - the placer's routability target 0.70 in place of 0.75 (cells swollen further where routes crowd)
     - 5
     - +51.9, +26.8 / +11.0
     - 1,268
     - the tightest place stays at (80.9, 168.7) um, 106% of what detailed routing can fill; not kept
   * - the elbow's partial blockage at 50% in place of 40%
     - 2
     - +77.5, +27.5 / +9.2
     - 1,755
     - two neighbouring edges at (68.4, 140) um; 559 more hold cells and 7 ps less setup at the ECO; not kept

A limit of 10 ps on the tree's skew in place of 20 (clock_tree_synthesis -max_skew) gave a tree and layout identical
to run m's. Run n, the release layout, leaves 18 tracks over the reserve on 18 edges, all with free tracks, the
tightest at (80.9, 163.0) um at 109%; detailed routing ends with no violation. Zero overflow stays missed.

scan_en in shift
----------------

The tester drives clk and hclk in shift from one timing generator, so olf_shift.sdc now times both clocks together
at 10 ns, holds only test_mode at 1, gives scan_en its 3 ns budget against clk, and keeps the crossing bound of one
core period without hold only on the paths from the 41 registers that launch the synchronizers' crossings. The
sign-off configuration declares clk and hclk related (related_clocks), and its crossings check reports them as
"declared related, and left to timing where the SDC times them together"; in func, where olf_func.sdc bounds every
path between them, the same check passed (signoff-7, 587 crossings). A first try
without the crossing exceptions, on release 1.0's layout, failed hold by 265 ps on the hclk-to-clk synchronizer
paths, since the hclk tree reaches its registers well before the clk tree (in run l at SS, 155 ps against 505 ps).

In signoff-7 the worst scan_en path in shift has +5.96 ns of setup at SS (into the read gate's enable). The
sign-off's reports list only the worst hold paths, so the hold of scan_en was read with the flow's timer on the
sign-off's extracted parasitics of run l (one corner a session): +190.7 ps into the clk registers and +415.0 ps
into the hclk registers at FF, +330.7 and +720.0 ps at SS. A tester may therefore place hclk's shift edge up to
about 415 ps after clk's.

Sign-off runs
-------------

The first whole recorded run on fc6cdcf was stopped after 21 checks when its RTL check ended in an error (the
multi-clock arrays above); until then lock, size, structure, equivalence, placement, crossings, design, LVS, grid,
parasitics, electrical, corners, slack, coverage, macros, power and bench had passed. signoff-7, `make signoff
SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record` on a clean checkout of 3a4055c with the locked limits beside it, took 66
minutes and ended:

::

    PASS  mutants      2 of 2 items passed, 3223 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    project checks: 15 passed, 1 failed ( check-clock )

Its layout DEF is identical to that of run l built in the working checkout. Power on the workload at TT is 76.2 mW
(internal 38.7, switching 7.4, leakage 1.0; macros 55.6 as stated), so the cells take 20.6 mW against 1.0's 31.7.
The worst setup path at SS in func is the lanes' overlap arithmetic: u_xpose.lane_pix[481] through fourteen full
adders into g_lane[7].u_lane.ovl_plus[1][12], +29.7 ps. Its data path takes 810 ps from the launching clock pin, as
in 1.0, but lane_pix is clocked through the read gate's net at 538 ps, which the tree padded with four single-load
buffers, and ovl_plus through the lane's gate at 471 ps, so capture comes 68 ps before launch; in 1.0 it came about
30 ps after. That reading led to the carry-save first stage of the lanes ("The lanes' overlap path" above) and to
the record and release runs signoff-9 and signoff-10 below, which replace signoff-7 and signoff-8 as the release's.

signoff-8, `make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release` on a clean checkout of c35b30f (which commits
signoff-7's runs/signoff.csv) with the locked limits beside it, took 74 minutes and ended:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS olf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project checks: 15 passed, 1 failed ( check-clock )

signoff-9, `make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record` on a clean checkout of 3116fbf (run n), took 42
minutes and ended as follows. No locked limits stood beside that checkout, so its lock check did not apply; the
release run below compares them.

::

    PASS  mutants      2 of 2 items passed, 2040 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    project checks: 15 passed, 1 failed ( check-clock )

Its layout DEF is identical to that of run n built in the working checkout. Power on the workload at TT is 75.8 mW
(internal 38.4, switching 7.4, leakage 1.0; macros 55.6 as stated), so the cells take 20.2 mW against 1.0's 31.7.
The worst setup path at SS in func is u_xpose.lane_pix[104] into g_lane[1].u_lane.g_loop.abs2_s1[7], the loop
filter's first stage, +35.8 ps. The flow's timer on signoff-9's SS parasitics reads the same +35.8 ps there and
puts the lanes' overlap stages at +113.4 ps (lane_pix_high into ovl_sum) and +134.9 ps (ovl_sum into ovl_pix). Hold
is +30.2 ps at SS, +17.6 at TT and +10.7 at FF in both modes. make scan-enable-timing on its parasitics reads, from
scan_en in shift, +6.03 ns of setup at SS into the clk registers and +5.95 ns into the hclk registers, and at FF
+189.0 ps of hold into the clk registers and +435.2 ps into the hclk registers (+341.4 and +747.2 ps at SS), so on
the release layout a tester may place hclk's shift edge up to about 435 ps after clk's. The mutants, coverage and
their survivors are those of signoff-7.

signoff-10, `make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release` on a clean checkout of 57eaee3 (which commits
signoff-9's runs/signoff.csv) with the locked limits beside it, took 40 minutes and ended:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1962 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS olf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project checks: 15 passed, 1 failed ( check-clock )

Its layout DEF is identical to run n's. Release 1.1 is the RTL of 3116fbf, stated by this run.
