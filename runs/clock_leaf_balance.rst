The clock pair skew of run v, and the leaf balance of the clock stage
=======================================================================

Run v (the RTL mends after release 1.2 on release 1.2's clock-stage scripts) failed check-clock: clk pair skew
20.9 / 26.4 ps at SS and 21.1 / 26.1 ps at FF against 20 ps, the registers' insertion spreading from 340.9 to 372.2
ps at SS. Release 1.2's run t, with the same scripts on its own placement, had read 19.9 / 16.8 ps. This record
covers the cause, what was tried, the mend (commits 2e9cad1 and a991fc1) and the layout and sign-off that carry it.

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
   * - m2
     - m, with lift cells tried for leaves 4 ps early and any cell of the kind behind a lift cell
     - 15.0 / 14.9
     - 11.1 / 10.3
     - passed on seeds 2, 4, 5 and 6 (the trial lifts inside an undone trial of the router's own commands)
   * - m3 (commit 2e9cad1 with the trial lift inserted and taken out by odb)
     - m2, with the layout scripts kept to the OpenROAD command set
     - 16.9 / 14.1
     - 10.8 / 11.1
     - seed 4 misses at 21.6 ps: lift cells that legalisation moved off their leaf came out up to 10 ps late
   * - the mend (commit a991fc1)
     - m3, with a second round after legalisation and a new global route, which may also resize the lift cells
     - 17.8 / 13.9
     - 12.4 / 12.5
     - passes on seeds 2, 4, 5 and 6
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

Commits 2e9cad1 and a991fc1:

* No gate copy spans more than cts_gate_extent (40 um); copies of 12 registers or more are ICGx8DC.
* flow/clock_balance.tcl runs in the clock stage after the tree and the macro lead: it routes globally, times every
  leaf with each cell of its family (cells whose clock input loads the tree alike: ICGx1 to ICGx5, the DC gates,
  BUFx2 to BUFx5, BUFx6f to BUFx12), and a leaf that every such cell leaves more than 4 ps below the registers'
  median also with each lift cell (BUFx2 to BUFx4) in front of it, where it may then take any cell of its kind.
  The target is the arrival at which the leaves' means spread least, and each leaf takes the option nearest to it.
  After legalisation and a new global route a second round times the leaves again and moves each to the cell of
  its family, and a lifted leaf also to the lift cell, nearest to the same target. A lift is made only where the
  registers stay within 10 cells of the clk pin. The trial lifts are inserted and taken out with plain database
  edits, so that the layout scripts keep to the OpenROAD command set.

On seed 2 the balance reads the leaf means from 322.2 to 341.6 ps at SS before and 323.5 to 342.4 ps after, on
global routes, puts in 22 lift cells and leaves 1,242 leaves as 285 ICGx5, 121 ICGx4, 120 ICGx3, 107 ICGx2, 42
ICGx1, 152 ICGx8DC, 115 ICGx6p67DC, 209 ICGx5p33DC, 74 ICGx4DC, 14 ICGx2p67DC and three buffers; 117 BUFx8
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
     - 17.8 / 13.9
     - 12.4 / 12.5
   * - 4
     - 24.0 / 26.3
     - 18.9 / 19.4
     - 17.9 / 18.3
     - 9.8 / 11.9
   * - 5
     - 21.9 / 20.4
     - 18.1 / 16.0
     - 13.5 / 14.3
     - 11.8 / 13.3
   * - 6
     - 18.6 / 16.6
     - 12.6 / 11.2
     - 17.2 / 18.5
     - 14.5 / 14.3

The mended flow meets 20 ps on all four placements, the worst pair at 18.5 ps (seed 6); the flow before it missed on
three. Seed 6 met it before the mend too, and reads 1.9 ps worse after it. The forms of the balance tried on the way
moved single placements by up to 4 ps either way (seed 4: 17.6, 21.6 and 17.9 ps at SS), so the margin is about
that, not the 20 - 18.5 ps that these four show. On seed 4 the global route overflows by 24 tracks and the ECO's
setup repair leaves +24.0 ps, against +61.0 on seed 2; no other seed was taken further than the check.

Layout and sign-off
-------------------

Run w is the mended flow on the flow's own placement (seed 2), RTL unchanged since run v. The record run signoff-16
is `make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record` on a clean checkout of a991fc1, which rebuilt the trial's
DEF byte for byte in 51 minutes with the project checks:

::

  PASS  mutants      2 of 2 items passed, 1942 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS olf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS check-clock
  project checks: 17 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-15 (run v)
     - signoff-16 (run w)
   * - clk pair skew at SS / FF (early / late capture, ps)
     - 20.9 / 26.4, 21.1 / 26.1
     - 17.8 / 13.9, 12.4 / 12.5
   * - registers' insertion at SS (ps)
     - 340.9 to 372.2, mean 354.5
     - 305.7 to 330.2, mean 317.1
   * - registers' insertion at FF (ps)
     - 201.9 to 232.4, mean 214.4
     - 181.5 to 199.4, mean 189.2
   * - gate copies
     - 1,153 ICGx5
     - 1,239 (675 ICGx1 to ICGx5, 564 DC), 22 behind a lift buffer
   * - setup at SS, func / shift (ps)
     - +53.9 / +176.6
     - +66.4 / +214.5
   * - hold at SS / TT / FF (ps)
     - +24.8 / +15.1 / +7.8
     - +27.1 / +16.5 / +3.9
   * - cells at the tree / at the ECO
     - 693 / 337
     - 529 / 507
   * - placed cells (sign-off's count)
     - 64,614
     - 64,523
   * - power / macros / clock (mW)
     - 74.1 / 55.6 / 6.66
     - 76.2 / 55.6 / 8.68
   * - IR drop VDD / VSS
     - 2.56% / 2.14%
     - 2.26% / 2.17%
   * - clock-pin slew at TT, sign-off (ps)
     - 42.2
     - 39.7
   * - global routing over the reserve
     - 14 tracks
     - 7 tracks
   * - coverage, mutants
     - 100% / 99.52%; 96.7% / 90.0%
     - 100% / 99.52%; 96.7% / 90.0%

The clock power rose by 2.0 mW. The DC gates load the tree 2.7 times more than ICGx5, and the builder drives that
with larger buffers: 223 BUFx12 and 191 BUFx8 of 422 built, against 152 and 116 of 418 on run v. Hold at FF fell to
+3.9 ps, on a row buffer's word register into the write data of u_rowbuf_luma_p1, where the flow's ECO read its 10
ps margin. The setup margin grew with the shorter insertion.
