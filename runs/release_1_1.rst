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

Run l is the layout of the release. The netlist of 3a4055c has the same cells as that of fc6cdcf, but the registers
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

The placed slack is the flow's timer at SS with the 5% derates and the setup uncertainty, against the limit of
-47 ps. The lanes' overlap arithmetic (lane_pix into ovl_plus), 1.0's thinnest path at +49.1 ps, is read in the
sign-off run below. The whole layout, synthesis to the ECO stage, took 3 minutes 38 seconds in run l (make eco, four
threads and eight for routing).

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
30 ps after. The path was not changed in this release.

signoff-8, `make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release` on a clean checkout of c35b30f (which commits
signoff-7's runs/signoff.csv) with the locked limits beside it, took 74 minutes and ended:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS olf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project checks: 15 passed, 1 failed ( check-clock )
