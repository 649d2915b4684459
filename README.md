# olf

olf is the VC-1 overlap-smoothing and loop-filter block of a multi-standard video decoder. It takes reconstructed
4:2:0 macroblocks of interlaced frame and field pictures on a 128-bit stream, applies the conditional overlap smoothing
and the in-loop deblocking filter of SMPTE 421M, and streams the filtered pixels to the frame-store writer. It is built
flat on ASAP7 with a seven-layer metal stack (M1 to M7) at 1.06 GHz, with an AHB-Lite register block on a 400 MHz
fabric clock and seven SRAM macros.

![Routed layout of olf](doc/images/olf_layout.png)

The picture is the routed band design (commit 9595978, run route-5, made by `make doc-picture
DOC_PICTURE_DEF=build/olf/route/olf.def`). The luma row buffers stand in the northwest arm, the chroma row buffers in
the south arm around their hub channel, the current-macroblock stores on the west edge of the elbow beside the band
datapath, the flag store on the elbow's south edge, and the northeast quarter is the notch left for the
motion-compensation reference cache. The placed design is doc/images/olf_placed.png and the global-route congestion
map doc/images/olf_congestion.png (made by `make groute`; squares in the share of used tracks, overflow in magenta).

## Status

The design is not signed off: the whole sign-off run ends in SIGNOFF FAIL, with IR drop and DRC open and its RTL
check killed for memory (it passes when run alone). The RTL is
frozen at commit 5ee49aa (doc/plan.rst, "Floorplan"), with S = 246.24 um and a die of 45,476 um2; the outline is a
limit on the die area from here on. The band transpose (doc/plan.rst, "Transpose arrays"; review in
doc/design_review.rst) routes with no router violation, and setup and hold are met in both modes at every corner.
Global routing still counts 45 tracks of overflow against its 25% reserve (runs/band_routability.rst). Figures are
from the whole sign-off run of commit 9595978 (run signoff-3, `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout, recorded in runs/signoff.csv; excerpts in runs/signoff_band.rst) unless a row names another run.

| target | required | measured | run |
|---|---|---|---|
| throughput, worst edge pattern | at most 128 cycles per macroblock | 113.71 on the workload (sign-off bench and routed netlist); longest step 116 cycles (field) and 123 (frame) | signoff-3; netlist-throughput on the routed netlist; make step-lengths |
| overlap write to loop-filter read | at most 6 cycles | 2 cycles from an overlap write to the loop-filter read of that pixel (luma 1), 5 from the overlap read (luma 4), on the routed netlist; a pixel smoothed on entry can wait longer for the rest of its line (open) | netlist-throughput on the routed netlist |
| core clock at SS with OCV | 943 ps | +39.7 ps setup in func, +322.7 ps in shift | signoff-3 |
| hold at SS, TT and FF | met | +3.5 ps at SS, +6.5 at TT, +4.2 at FF, in func and shift; 737 hold buffers at the tree | signoff-3, cts-10 |
| cell count | about 48,000 (ceiling 96,000) | 68,184 cells at synthesis (LANES = 8), 78,595 in the routed design by the sign-off's count; 63,291 at LANES = 6, whose frame step of 139 cycles is over 128 | signoff-3, synth-8 |
| utilization | 53% at first placement | 52.2% of the L core at the floorplan | floorplan log |
| outline | square L, notched northeast quarter | S = 246.24 um, L-shaped die 45,476 um2, L core 43,367 um2, fixed at RTL freeze | floorplan log |
| global routing | no overflow | 45 tracks over the 25% reserve on 45 gcell edges, none short of real tracks (first pass: 174,992) | groute-8 |
| detailed routing | no violation | 0 router violations, 0 shorts (LVS trace) | signoff-3 |
| DRC | no marker | 437 markers in 2 rules, in 125 of 625 windows (open) | signoff-3 |
| IR drop, static | at most 3% | 3.12% on VDD, 3.31% on VSS at 88.0 mW (open) | signoff-3 |
| clock | the sign-off's bars | skew 39.0 ps, clock-pin slew 22.9 ps, latency 312 ps at SS | signoff-3 |
| M6 and M7 strap tracks | at most 20% and 30% | 17.1% and 25.2% | check-floorplan on the placement of signoff-3 |
| bench coverage | 90% of lines and branches | 99.48% of lines, 99.03% of branches | signoff-3 |
| mutants | the sign-off's bars | 93.3% caught, control 85.0% | signoff-3 |

## What is closed and open

Closed: the specification with the band transpose (doc/plan.rst, doc/interface.rst), its review and the earlier
reviews (doc/design_review.rst), the reference model and its self-test, the RTL at full size and its freeze, the
self-checking testbench with twelve sign-off runs, the backlog run of output backpressure and the bound assertions of
the stores' in-place use (both in make ci, since sign-off takes at most twelve runs), constraints for func and shift,
the seven-layer stack script, synthesis, the layout flow to a routed database and a GDS with a buffer on every port,
the project's checks of the layout, the equivalence check, and coverage and mutants in CI. Sign-off passes the
routing, LVS trace, slack, electrical, clocks, power, gate-level simulation and equivalence checks on the routed band
design.

Open:

* Global routing overflow: 45 tracks, single tracks over the reserve on 45 gcell edges, scattered over the elbow.
  Placement for routability took it from 2,905 (run groute-7) to 45; trials down to 28 came with hold misses on
  the routed design (runs/band_routability.rst). Detailed routing of this placement has no violation.
* The sign-off's RTL check did not run in the whole runs: its reading of the design (about 18 GB) met the mutants
  check's proofs (up to 28 GB) and was killed for memory at eight jobs and at four. Run alone on the same
  checkout (`signoff run signoff/olf.toml --only rtl -j 1`), it passed in 51 minutes with up to 29 GB; 15 of its
  54,376 compare points, in the lanes' loop-filter absolute values, rest on 20,000 random cycles rather than a proof. `make signoff` now takes one check at a time.
* IR drop: 3.12% on VDD and 3.31% on VSS against 3%, with 88.0 mW on the workload, 55.6 mW of it in the macros, fed
  at the 356 strap ends on the outline (finding F3). The straps have room within their track shares.
* DRC: 294 markers of M4.S.2 lie between each M4 signal pin of a row buffer and the supply stripe 24 nm beside it
  inside the macro's abstract, which the GDS carries because the kit has no layout for the macro; 143 markers of
  V1.S.3 (corner spacing of V1 cuts) come from the router, whose technology LEF lacks that rule. The deck read 125 of
  625 windows.
* The project's clock check fails (12 of the 13 project checks pass after signoff-3): it holds the spread of clock arrival over all
  17,381 registers of clk, 36.1 ps at SS and 29.5 ps at FF, to the 20 ps budget that is meant between a launching and
  a capturing register (finding F4). The sign-off's own clock check passes. Measuring skew on the register pairs of
  timing paths is not yet written.
* The scan-enable tree is 24 levels deep (486 buffers and inverters), and layout repeatability is not yet shown
  (finding F5).
* The cell count is 68,184, about 1.4 times the estimate: the band registers' hold multiplexers, the lanes' read
  multiplexers (one input for each of 30 to 60 band positions per pixel) and an inverter behind almost every flop
  (runs/transpose_rework.rst). LANES = 6 would give 63,291 but misses the 128-cycle step in frame pictures.
* The ordering loop: a pixel smoothed on a vertical edge as its row enters can wait 12 to 48 cycles before a
  loop-filter line reads it, while the rest of its band arrives. The plan measures the loop as the distance from the
  last overlap result that a loop-filter phase depends on to that phase's first read (finding T7).
* Deviation D1: overlap smoothing works on clamped 8-bit input, so a sample that reconstruction clipped within two
  pixels of a smoothed edge can give a result that differs from the standard (finding O4). Closing it needs wider input
  samples and more row storage than the interface and memory list give.
* Deviation D3: in P and B interlaced frame pictures, the field-stride subblock edges at luma line 12 and chroma line 4
  need twelve open lines, and the row buffers hold eight. olf filters them with A1 taken equal to A2, which can differ
  from the standard where A1 is the smaller. The case d3_pattern checks the deviation's own result.
* The filter rules were checked against the project's reference model only, not against conformance bitstreams.
* Mutants that survive the bench (sign-off mutants of signoff-3): 8, 28, 91, 92 and 98. The first-request synchronizer of the register
  block left without reset (u_regs.u_cfg_first_sync) is not reachable with scan_en low, and the enable tables
  registered in every run cycle are held by the bound assertion tables_hold. Two were traced and found unobservable at
  the ports: the chroma bank written by the row-buffer path in idle cycles (only one byte of bank row 1, which no
  later step reads before it is rewritten) and the row-buffer write address taken one cycle early (the address is
  stable at every line load); the properties that would make those arguments checkable were not seen to fail on a bad
  input, so they are not committed. The write-back queue's branch for a push and a pop in the same cycle with one or
  two tiles queued is never taken: a probe bound into the bench counted no cycle with both over the backlog, sweep
  and stalls runs (630 pushes, output ready from 30% to 85%), and the bound assertion queue_push_pop_apart (in make
  bound-assertions; seen to fail on a copy of the write-back whose push follows each pop) holds in its five runs.
  That the cycle cannot occur is not proved, and no test reaches the branch.
* After hresetn alone, software cannot tell whether the picture that had not yet raised cfg_taken has its copy. The
  interface specification makes it hold the pixel source at a picture boundary until CONFIG is written again, or
  reset the core too.

## Building and testing

The test command is `make ci`. It runs the model's self-test, the sign-off command's lock, design, bench, mutant and
coverage checks, the four-state reset simulation, the bench runs with the bound assertions (the backlog run among
them), synthesis, floorplan and placement with their guards, the floorplan
check and its mutation test, scan shift, four-state reset and throughput on the placed netlist with their tests on
broken netlists, the SLVT share and its test, the equivalence check of the placed netlist and the sign-off command's
early check, and ends with a line `N passed, M failed`. CI does not route.

`make signoff` builds everything from a clean checkout to the GDS (synthesis, floorplan, placement, clock tree,
global and detailed routing, fill, stream), checks the IR feed points in signoff/olf_power.toml against the routed
design, runs `signoff run signoff/olf.toml` and then the project's checks of the routed design (`make
project-checks`). `make signoff SIGNOFF_FLAGS=--record` also writes runs/signoff.csv. The layout takes about 12 minutes
on four to eight threads. The whole sign-off run takes its checks one at a time (SIGNOFF_CORES = 1): its RTL check
reads the design in about 18 GB and the mutants check's proofs take up to 28 GB, and side by side, at eight and at
four jobs, they ran out of the machine's 47 GB (runs/signoff_band.rst). CI's sign-off checks, which leave out the RTL
check, run four jobs.

Other targets: `make stack` (the seven-layer stack from the installed kit), `make synth`, `make place`, `make cts`,
`make groute`, `make route`, `make gds`, `make picture`, `make check-floorplan`, `make equivalence`, `make early`,
`make bound-assertions`, `make step-lengths`, `make doc-picture`. `tb/run_lanes.sh` runs the bench at LANES = 6 and 12. The tools' targets
and variables are in tools/README.rst.

The project needs the installed tools named in tools/README.rst, the ASAP7 platform under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off. Build output goes to build/.
