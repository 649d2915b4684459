The clock pair skew of run v, and the leaf balance of the clock stage
=======================================================================

Run v (the RTL mends after release 1.2 on release 1.2's clock-stage scripts) failed check-clock: clk pair skew
20.9 / 26.4 ps at SS and 21.1 / 26.1 ps at FF against 20 ps, the registers' insertion spreading from 340.9 to 372.2
ps at SS. Release 1.2's run t, with the same scripts on its own placement, had read 19.9 / 16.8 ps. This record
covers the cause, what was tried, the mend (commit 2e9cad1) and the layout and sign-off that carry it.

Every trial below ran the committed stage scripts from the placed database of seed 2 (the flow's) or of another
placement seed, with the settings named, through global routing, detailed routing and the ECO, and was read by the
committed checks/check_clock.tcl on the ECO stage's database and extraction. The diagnostic scripts that timed the
leaves one by one ran from a build folder and are not in the repository.

Cause
-----

A leaf is a cell of the tree that drives registers: one of the 1,153 gate copies of run v, or a tree buffer. Timed
on run v's extraction at SS, a leaf's own delay, from its clock input to its registers, followed its load: 23 to 29
ps for an ICGx5 copy of one to three registers, 37 to 45 ps for one of 16 to 24, and up to 52 ps for the copies
of two to eight registers that spread over 60 to 77 um. Those wide copies came from the grouping rule: a group of
eight registers or fewer could span twice cts_gate_extent (80 um). They made the late end (u_xpose.g_held[3] copy 1,
8 registers over 71.5 um, 44 ps of own delay, its registers at 372.2 ps); copies of one or two registers made the
early end. The builder balances the gates' inputs by its own model, which left the inputs 304.5 to 328.3 ps apart.
The two failing pairs each joined a wide late copy to a small early one: g_luma_band[6] into g_luma_band[5] (copy 7
of g_luma_shift[1] at 343.2 ps, copy 3 of 6 registers over 69.5 um at 369.6 ps).

Run t's placement happened to put fewer registers into such groups (22.2 ps of spread).

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk pair skew, SS (early / late)
     - FF
     - what it showed
   * - a
     - no doubled extent for small groups
     - 20.7 / 21.1
     - 12.0 / 14.9
     - the wide late copies are gone; the builder's own skew is 24.7 ps, and the ends are now small copies and
       copies behind late tree branches
   * - b, c
     - groups of 16 within 30 um; groups within 30 um
     - judged on global routes only: 30.4 / 26.4; 26.2 / 19.5
     -
     - smaller groups alone do not help; the tree above the gates changes from one setting to the next
   * - ICGx1..x5 sizing, run v routed
     - each gate copy the ICGx1 to ICGx5 nearest a target, timed on run v's extraction
     - sd of the registers' arrival 3.60 -> 3.04 ps, range unchanged
     -
     - ICGx1 to ICGx4 reach one or two registers sooner than ICGx5 does, so sizing cannot slow the early copies
   * - f
     - a, and at the ECO a lift cell (about 20 ps) in front of each leaf more than 10 ps early
     - 20.7 / 20.0
     - 11.9 / 11.1
     - a 20 ps step splits neighbouring copies of one register: one lifted, one not, 20.0 ps apart
   * - d, e
     - a, and repair_clock_tree after the tree (with and without timing)
     - 20.4 / 20.4
     - 12.4 / 15.0
     - it judges skew with the macro lead and the derates (86 to 88 ps) and changed nothing
   * - i, j, l
     - a, and DC gates for copies of 12 (x6p67DC, x8DC) or 8 (x6p67DC) registers or more
     - 23.5 / 21.2; 15.5 / 15.7; 19.6 / 21.8
     - 18.7 / 17.8; 11.7 / 13.8; 11.5 / 10.4
     - the builder's own skew falls to 17 ps, but the routed result still varies with the tree it builds
   * - m (first form)
     - j, and a leaf balance on global routes that lets every leaf take any gate or buffer
     - 19.6 / 21.7
     - 14.1 / 14.0
     - a DC gate loads the tree above it 2.7 times more than ICGx5; chosen leaf by leaf, the swaps moved their
       neighbours, and the leaves' spread by the estimate grew from 19.4 to 36.0 ps
   * - m
     - j, and the leaf balance within families of equal clock-input load
     - 14.0 / 11.6
     - 11.6 / 10.0
     - 
   * - m2 (the mend)
     - m, with lift cells tried for leaves 4 ps early and any cell of the kind behind a lift cell
     - 15.0 / 14.9
     - 11.1 / 10.3
     - 
   * - n (seeds 4 and 5)
     - the mend without DC gates for large copies
     - seed 4: 20.3 / 20.9; seed 5: 16.3 / 19.8
     - 17.3 / 15.3; 12.8 / 14.6
     - without the DC gates the balance lifts 115 to 162 leaves and takes 11 minutes, and seed 4 misses 20 ps

Setting the clock nets' maximum length for the detailed router (so that they are routed first) changed nothing on
trials i and l. Global-route estimates of the leaves' arrivals follow the extraction closely at the leaves (their
own delays correlate at 0.99) and less well above them (0.91 at the gates' inputs), so the balance runs on global
routes in the clock stage, where hold repair then sees the clock as it stays.

The mend
--------

Commit 2e9cad1:

* No gate copy spans more than cts_gate_extent (40 um); copies of 12 registers or more are ICGx8DC.
* flow/clock_balance.tcl runs in the clock stage after the tree and the macro lead: it routes globally, times every
  leaf with each cell of its family (cells whose clock input loads the tree alike: ICGx1 to ICGx5, the DC gates,
  BUFx2 to BUFx5, BUFx6f to BUFx12), and a leaf that every such cell leaves more than 4 ps below the registers'
  median also with each lift cell (BUFx2 to BUFx4) in front of it, where it may then take any cell of its kind.
  The target is the arrival at which the leaves' means spread least; each leaf takes the option nearest to it, and
  a second round times them again in place. A lift is made only where the registers stay within 10 cells of the
  clk pin.

On seed 2 the balance reads the leaf means from 322.2 to 341.6 ps at SS before and 324.4 to 342.3 ps after, on
global routes, puts in 33 lift cells and leaves 1,242 leaves as 296 ICGx5, 109 ICGx4, 89 ICGx3, 121 ICGx2, 60
ICGx1, 103 ICGx8DC, 100 ICGx6p67DC, 232 ICGx5p33DC, 109 ICGx4DC, 20 ICGx2p67DC and three buffers; 117 BUFx8
leaves (2,221 registers) have no family and stay.

The same flow on other placements
---------------------------------

Each placement seed ran the flow before the mend (commit 3637da4's scripts) and the mended flow from the same placed
database. Seed 3 stops in placement on a scan_en net over its limits and was left out.

.. list-table::
   :header-rows: 1

   * - placement seed
     - before, SS (early / late)
     - before, FF
     - mended, SS
     - mended, FF
   * - 2 (the flow's; run v and run w)
     - 20.9 / 26.4
     - 21.1 / 26.1
     - 15.0 / 14.9
     - 11.1 / 10.3
   * - 4
     - 24.0 / 26.3
     - 18.9 / 19.4
     - 17.6 / 13.3
     - 9.9 / 9.7
   * - 5
     - 21.9 / 20.4
     - 18.1 / 16.0
     - 15.1 / 14.0
     - 12.9 / 11.0
   * - 6
     - 18.6 / 16.6
     - 12.6 / 11.2
     - 18.4 / 18.8
     - 14.5 / 14.6

The mended flow meets 20 ps on all four placements, the worst pair at 18.8 ps (seed 6). Seed 6 met it before the
mend too, and reads 2.2 ps worse after it, so the margin is not the same for every placement.
