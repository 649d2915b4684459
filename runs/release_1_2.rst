Release 1.2: the clock structure
================================

Release 1.1 (RTL 3116fbf, layout run n) put the transpose arrays behind 554 clock gates, and its tree reached the
clk registers through 13 to 17 cells, 540 ps at SS on average, with 3,183 buffers, 2,226 hold cells at the tree and
1,142 at the ECO, and 25.8 ps of pair skew at SS. Release 1.2 keeps that RTL and netlist and designs the clock
structure of "Clock structure" in doc/plan.rst: gate copies placed at their registers, one balanced tree with a
fixed head, and the macros' lead built by structure. The note was reviewed before the flow changed
(doc/design_review.rst, "Review of the clock structure", K1 to K8). This record covers the runs that decided
something, in order. Every run starts from run n's placement, which the new scripts reproduce byte for byte, or
from run m's (commit 4cb44ae) where named. Run names follow runs.csv.

The clock stage on run n's placement
------------------------------------

These runs stop after the clock stage. The figures are make check-clock's on placement estimates (SS and FF in
their own sessions) and the stage's own hold count.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells from the pin
     - mean insertion SS (ps)
     - tree buffers
     - hold cells
     - pair skew SS (ps)
   * - run n
     - release 1.1
     - 11 to 17
     - 545
     - 3,222
     - 2,226
     - 18.6 / 17.8
   * - t1
     - the builder's own gate copying
     - as run n (no gate copied)
     - 545
     - 3,222
     - 2,226
     -
   * - t2
     - a copy of each gate per 24 registers within 40 um, trees below the gates
     - 10 to 12
     - about 460
     - 3,519
     - 950
     -
   * - t4
     - copies per 16 registers within 30 um on ICGx4, no tree below a gate
     - 8
     - 385
     - 502
     - 564
     - 18.3 / 16.6
   * - t3, t9
     - copies per 24 within 40 um, or 16 within 30 um, on ICGx5
     - 9 to 11
     - 393 (t9)
     - 532 to 720
     - 982 to 1,494
     -
   * - t5, t6, t7, t11
     - t4 with a looser slew aim, a BUFx16f root, wider sink clusters
     - 8 to 16
     - 384 to 458
     - 558 to 1,364
     - 595 to 1,321
     -
   * - t8
     - t4 with a 10 ps skew limit
     - as t4
     - 385
     - 502
     - 564
     - as t4
   * - u1, u2
     - 16 or 32 tap buffers by bisection, the builder below and above them
     - 9 to 16
     - 487 to 530
     -
     - 977 to 1,171
     - 25.4 / 33.4 and worse

t4 is the structure that the note keeps: every gated net is a leaf that its gate copy drives alone. A slower slew
aim, a larger root or larger sink clusters each made the tree deeper. Taps built by script and joined by a second
builder call came out deeper still, because the builder padded the trunk to the slowest tap.

The macro lead
--------------

Release 1.1 asked the builder for an 80 ps lead of the macro clock pins (a negative latency on each pin, built as
skew). On run m's placement the same settings as t4 gave 12 to 15 cells and 512 ps (m4), against t4's 8 cells and
385 ps. Without the lead both placements give 7 or 8 cells and about 350 ps (t10, m10), but hold repair then takes
2,110 and 2,231 cells for the macro inputs. The lead is therefore built after the tree:

.. list-table::
   :header-rows: 1

   * - run
     - macro clock buffer fed from
     - macro lead at SS (ps)
     - hold cells, run n / run m
     - pair skew SS, run n / run m (ps)
   * - v2, vm2
     - the tree net two levels up, buffer left at the macro
     - 60
     - 635 / 1,017
     - 18.9 / 24.7
   * - w2, wm2
     - the same, buffer moved next to that net's driver
     - 43, with one macro 396 ps late
     - 1,530 / 2,215
     - 17.9 / 20.5
   * - x3, xm3
     - the net three levels up, through a BUFx4 next to its driver
     - 64
     - 571 / 875
     - 17.8 / 21.7

x3 keeps the long wire to the macro off the trunk and is the form released.

Routed runs
-----------

Each of these runs goes through global and detailed routing and the ECO stage (make eco, four threads and eight for
routing, under four minutes). Pair skew and insertion are make check-clock on the extracted routed layout.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells from the pin
     - mean insertion SS / FF (ps)
     - pair skew SS (ps)
     - pair skew FF (ps)
     - hold cells tree / ECO
     - overflow (tracks)
   * - o
     - t4 with x3's lead
     - 8
     - 334.9 / 199.4
     - 31.3 / 26.6
     - 18.0 / 15.4
     - 572 / 739
     - 5
   * - o4
     - o with double width and spacing on every tree level
     - 8
     - 333.2 / 198.6
     - 24.8 / 24.1
     - 13.6 / 15.0
     - 572 / 744
     - 8
   * - o8
     - o with the extraction rules read before the tree
     - 7 to 8
     - 358.6 / 218.4
     - 19.6 / 21.7
     - 16.3 / 16.7
     - 595 / 1,470
     - 9
   * - o11, o12
     - o and o8 with each leaf buffer resized at the ECO toward the mean arrival
     - 8, 7 to 8
     - 336.3, 359.6
     - 26.8 / 25.2, 24.5 / 21.6
     - 14.1 / 13.2, 15.1 / 16.7
     - 582 / 704, 595 / 1,460
     - 6, 9
   * - o15, o16
     - one BUFx4 level below each gate, groups of 64 within 60 um or 48 within 50 um
     - 9
     - 351.0, 347.1
     - 29.9 / 31.2, 34.4 / 30.2
     - 15.7 / 15.9, 24.5 / 19.0
     - 892 / 1,023, 815 / 1,547
     - 4
   * - oB
     - o8, groups of four registers or fewer kept whole, chains stitched by leaf buffer and gate
     - 5 to 6
     - 286.0 / 167.0
     - 24.4 / 23.6
     - 14.8 / 14.7
     - 733 / 630
     - 13
   * - oC, oD
     - oB with groups of 24 within 40 um or 32 within 50 um on ICGx5
     - 6 to 8, 5 to 7
     - 318.3, 337.9
     - 21.8 / 26.7, 26.4 / 24.3
     - 15.2 / 16.2, 19.4 / 20.1
     - 429 / 759, 591 / 863
     - 13, 10
   * - oE
     - oB with small groups bounded to 60 um
     - 6
     - 315.9 / 184.0
     - 23.8 / 22.9
     - 18.6 / 22.5
     - 606 / 0
     - 13
   * - oF
     - oE with the trunk head fixed
     - 8
     - 341.6 / 205.2
     - 19.5 / 20.3
     - 17.3 / 15.2
     - 690 / 938
     - 7
   * - oI
     - oF with shift chains kept on one copy
     - 8
     - 360.3 / 217.4
     - 23.2 / 21.3
     - 20.6 / 16.4
     - 570 / 4
     - 21
   * - run p
     - oF with hold fixed end by end at the ECO
     - 8
     - 341.6 / 205.1
     - 19.5 / 20.3
     - 17.3 / 15.2
     - 690 / 12
     - 7
   * - v2
     - run p with BUFx4 and BUFx8 alone in the tree
     - 8 to 9
     - 381.6 / 220.0
     - 25.9 / 22.2
     - 18.5 / 16.0
     - 744 / 0
     - 8
   * - run q
     - run p with groups of eight registers or fewer kept whole up to 60 um
     - 9
     - 356.4 / 211.8
     - 19.1 / 17.4
     - 12.0 / 15.6
     - 699 / 1
     - 11
   * - run r (release)
     - run q with copies of up to 24 registers within 40 um on ICGx5, groups of eight or fewer kept whole up to 80 um
     - 8 or 9
     - 351.2 / 210.9
     - 16.8 / 19.9
     - 14.3 / 16.8
     - 775 / 15
     - 13

Routing widened run o's register spread from about 20 ps at the clock stage to 39 ps. The builder prices the trunk
by the layers it will be routed on and ignores set_wire_rc for the clock, so the released stage reads the
extraction rules before the tree (o8), which kept the routed spread near 27 ps. Resizing leaf buffers after routing
moved their parents' loads as well and made the skew worse. A buffer level below larger gates made the gated
branches slower than the free ones. Keeping shift chains on one copy (oI) raised the copy count to 1,600 and the
skew elsewhere.

With the extraction rules read, the builder's top levels changed with the placement: oE's registers stood 6 cells
deep on run n's netlist and 7 to 8 on run m's, and the mean insertion differed by 62 ps. The released stage
therefore fixes the head of the trunk (a BUFx12 beside the pin driving one BUFx12 at the centroid of the sinks) and
builds the rest from there (oF).

Run q keeps whole the groups of up to eight registers that run p split for their extent, which leaves 1,329 gates
in place of 1,381 and passes check-clock at both corners. Its clock power missed the release's 15% (below), so run r
takes larger copies, up to 24 registers within 40 um on ICGx5 as in oC, on run q's tree: 1,160 gates, the largest
24 registers, and 505 buffers built (134 BUFx12, 162 BUFx8, 209 BUFx4; 13 of them hclk's). With the fixed head and
the extraction rules, which oC lacked, the pair skew stays within 20 ps at both corners. Its registers stand 8
(4,861) or 9 (12,456) cells from the clk pin, at 339.2 to 361.4 ps at SS and 200.8 to 221.7 ps at FF, and the macro
clock pins 55 ps ahead at SS and 36 ps at FF. hclk's 142 registers stand 2 cells from its pin (68.8 ps at SS). The
ECO stage's hold round put a delay cell at each of 15 ends; the flow's timer then reads +4.9 ps of hold, under its
own 5 ps margin. Its whole sign-off, signoff-12, passed with +4.2 ps of hold at FF (below).

Hold at the ECO and the hand-off
--------------------------------

Runs s and t keep run r's tree and change only the ECO stage, on the same routed database.

.. list-table::
   :header-rows: 1

   * - run
     - ECO
     - delay cells at the ECO
     - flow setup / hold after (ps)
     - hand-off model sessions, worst hold SS / TT / FF (ps)
   * - run r (60b9652)
     - 5 ps of hold in hand
     - 15
     - +61.5 / +4.9
     - not run
   * - run s (8d92333)
     - 10 ps in hand
     - 321
     - +61.5 / +10.0
     - -0.66 / -0.16 / +2.80 (check-handoff fails)
   * - run t (bb740ec, release)
     - run s, and a delay cell at each register pin that an input reaches with less than 5 ps of hold without the
       input drivers
     - 342 (21 for the inputs)
     - +52.5 / +10.0
     - +6.13 / +9.06 / +8.85

signoff-12 on run r read +4.2 ps of hold at FF, where releases 1.0 and 1.1 read +10.9 and +10.7 ps, and a parent's
flat timing can read a block's inner hold a few ps worse than the block alone. Run s keeps 10 ps in hand at the ECO.
Its hand-off check then failed: the models are written from the constraints without set_driving_cell (the
timing-model writer would count the clock port's driver into every arc), and without the BUFx4 driver the SS
model's session read -0.66 ps from scan_in[4] into its chain head, where the same session with the driver read
+25.4 ps. flow/input_hold.tcl now times the routed design as the models are written, one corner a session, and
lists the register pins that an input reaches with less than 5 ps (3 at SS, 3 at TT and 21 at FF on run t's
routed database: 4 scan-chain heads, 11 pixel-input registers and 6 register-block registers fed from hwdata); the
ECO gives each a delay cell. Setup at SS falls to +52.5 ps in the flow's timer, on pi_valid into u_in.data[104], which took a cell of each
kind.

Hold repair over all ends pads every path that meets hold narrowly. On oF's routed database it put 938 buffers on 12
ends below the 5 ps margin; the released ECO puts one delay cell at each failing end (oH, then run p: 12 cells, hold
from 3.4 to 5.3 ps in the flow's timer).

Clock power
-----------

The sign-off's power check on the workload at TT (signoff run --only power on each layout; release 1.1 from
signoff-9). The tree and gate columns add the check's per-instance figures of the clock buffers and the gates.

.. list-table::
   :header-rows: 1

   * - layout
     - gates
     - clock_power_mw
     - against 1.1
     - tree / gates (mW)
     - pair skew SS (ps)
   * - run n (release 1.1)
     - 554
     - 8.18
     -
     - 5.87 above the gates, 1.79 below / 0.43
     - 25.8
   * - run o
     - 1,432
     - 7.71
     - -5.7%
     - 5.97 / 1.74
     - 31.3
   * - oB
     - 1,334
     - about 6.90 (the check's folder was cleared before its total was kept)
     - about -15.6%
     - 5.17 / 1.73
     - 24.4
   * - oD
     - 953
     - 6.87
     - -16.0%
     - 5.38 / 1.49
     - 26.4
   * - run p
     - 1,381
     - 7.25
     - -11.3%
     - 5.52 / 1.74
     - 20.3
   * - run q
     - 1,329
     - 7.33
     - -10.4%
     - 5.65 / 1.68
     - 19.1
   * - run r (release, signoff-12)
     - 1,160
     - 6.91
     - -15.5%
     - 5.28 / 1.63
     - 19.9

The buffers above the gates take most of the clock power in every layout, since they drive every gate copy's clock
pin (about 2.3 fF) and the free registers' wire. Fewer copies save power but make wider gated nets, and the layouts
that reached 15% before run r (oB, oD) failed the pair budget. Run r meets both: 1,160 copies of up to 24 registers
take 6.91 mW, 15.5% below release 1.1, with 19.9 ps of pair skew at SS. Its tree column counts 525 buffers (505
built, 2 in the head, 9 macro feeds and 9 macro clock buffers). The power of the whole block on the workload is
74.42 mW, of which the sign-off's macro_power_mw is 55.61 mW (the macros' stated 29 mW added to the SRAM models'
own figures), so the cells take 18.81 mW against release 1.1's 20.2 mW.

Two netlists
------------

The released scripts on both netlists, routed (make eco and make check-clock, four threads):

.. list-table::
   :header-rows: 1

   * - netlist
     - gated nets
     - cells from the pin
     - mean insertion SS / FF (ps)
     - tree buffers
     - hold cells tree / ECO
     - pair skew SS / FF (ps)
   * - run n (3116fbf), run p
     - 1,381
     - 8 (9 for 9 registers)
     - 341.6 / 205.1
     - 489
     - 690 / 12
     - 20.3 / 17.3
   * - run m (4cb44ae), run p-m
     - 1,344
     - 8 (9 for 1 register)
     - 329.0 / 196.5
     - 491
     - 667 / 0
     - 20.2 / 15.5
   * - run n (3116fbf), run q
     - 1,329
     - 9
     - 356.4 / 211.8
     - 481
     - 699 / 1
     - 19.1 / 15.6
   * - run m (4cb44ae), run q-m
     - 1,310
     - 8 (15,495 registers) and 9 (1,985)
     - 326.9 / 194.4
     - 484
     - 724 / 2
     - 18.9 / 14.9
   * - run n (3116fbf), run r
     - 1,160
     - 8 (4,861 registers) and 9 (12,456)
     - 351.2 / 210.9
     - 505
     - 775 / 15
     - 19.9 / 16.8
   * - run m (4cb44ae), run r-m
     - 1,142
     - 8 (16,752 registers) and 9 (728)
     - 350.6 / 209.2
     - 371
     - 603 / 4
     - 19.9 / 19.1

With run q's settings the levels agree within one and the mean insertion at SS differs by 29.5 ps, inside the 30
ps that the release allows but near it. With the released settings (run r) both netlists put their registers 8 or 9
cells from the pin and their mean insertion at SS differs by 0.6 ps (at FF by 1.7 ps). Run m's tree is smaller
(371 buffers built against 505) and puts most registers 8 cells deep where run n's puts most at 9, and both meet the
pair budget at both corners. Run r-m's flow figures: setup +41.3 ps, hold +5.1 ps after 4 ECO cells,
overflow 3 tracks (make eco and make check-clock on a checkout of 60b9652 with 4cb44ae's RTL).

Whole sign-off runs
-------------------

Each is `make signoff SIGNOFF_CORES=6` on a clean checkout (six jobs, 40 GB of swap added to the machine), with the
flags named. The lock is not applicable to a record run, since no locked limits stand beside its checkout.

.. list-table::
   :header-rows: 1

   * - run
     - commit, layout
     - verdict
     - setup SS func / shift (ps)
     - hold SS / TT / FF (ps)
     - power / macros / clock (mW)
     - project checks
   * - signoff-11 (--record)
     - 4dd5b77, run q
     - SIGNOFF PASS, 27 passed
     - +56.7 / not kept
     - FF +5.4
     - 74.85 / not kept / 7.33
     - 17 of 17
   * - signoff-12 (--record)
     - 60b9652, run r
     - SIGNOFF PASS, 27 passed
     - +58.4 / +331.6
     - +18.1 / +10.3 / +4.2
     - 74.42 / 55.61 / 6.91
     - 17 of 17
   * - signoff-13 (--record)
     - bb740ec, run t
     - SIGNOFF PASS, 27 passed
     - +56.1 / +331.6
     - +23.9 / +14.7 / +8.1
     - 74.43 / 55.61 / 6.91
     - 17 of 17
   * - signoff-14 (--release, the locked limits beside it)
     - ae3d615, run t (the same DEF as signoff-13)
     - SIGNOFF PASS, 29 passed; lock 3 of 3, record 17 of 17
     - +56.1 / +331.6
     - +23.9 / +14.7 / +8.1
     - 74.43 / 55.61 / 6.91
     - 17 of 17

Hold is the same in func and shift in each run. From the clean checkout, signoff-12 took 53 minutes (other runs
shared the machine), signoff-13 41 and signoff-14 50. On signoff-13's SS parasitics, make overlap-path reads +158.9
ps into the lanes' first overlap stage (u_xpose.lane_pix_high[7] into g_lane[0].u_lane.ovl_sum[1][9]) and +127.4 ps
into the second (ovl_carry[0][0] into ovl_pix[6]), where release 1.1 read +113.4 and +134.9 ps; that target reads
the wires before the constraints, as the sign-off does. make scan-enable-timing reads +6.11 ns of setup from scan_en
at SS and +210.7 ps (clk) and +409.4 ps (hclk) of hold at FF.
