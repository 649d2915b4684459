# olf

olf is the VC-1 overlap-smoothing and loop-filter block of a multi-standard video decoder. It takes reconstructed
4:2:0 macroblocks of interlaced frame and field pictures on a 128-bit stream, applies the conditional overlap smoothing
and the in-loop deblocking filter of SMPTE 421M, and streams the filtered pixels to the frame-store writer. It is built
flat on ASAP7 with a seven-layer metal stack (M1 to M7) at 1.06 GHz, with an AHB-Lite register block on a 400 MHz
fabric clock and seven SRAM macros.

![Placed layout of olf](doc/images/olf_placed.png)

The picture is the placed design of the band transpose (commit 4833075, run place-9, made by `make
picture`). The luma row buffers stand in the northwest arm, the chroma row buffers in the south arm, the
current-macroblock stores on the west edge of the elbow beside the band datapath, the flag store on the elbow's south
edge, and the northeast quarter is the notch left for the motion-compensation reference cache. Its global-route
congestion map is doc/images/olf_congestion.png.

## Status

The design is not signed off, and the RTL is not frozen. The first full pass (commit 443ee50) did not route: the
transpose window's wiring overflowed global routing by 174,992 tracks. The transpose has since been rebuilt as two
16-row bands with local wiring (doc/plan.rst, "Transpose arrays"; review in doc/design_review.rst), and every bench
run passes on it. On the same flow its global routing overflow falls to 2,905 tracks (0.2% of the die), but not to
zero, so detailed routing, the whole sign-off run and RTL freeze wait for a further cut of the arrays' cell density
(runs/transpose_rework.rst). Figures are from commit 4833075 (run groute-7 and its placement and clock tree in
runs/runs.csv) unless a row says otherwise; the sign-off figures of the routed first pass are in runs/signoff.csv
and runs/signoff_first_pass.rst.

| target | required | measured | run |
|---|---|---|---|
| throughput, worst edge pattern | at most 128 cycles per macroblock | 113.71 on the workload; longest step 116 cycles (field) and 123 (frame) | bench workload run; make step-lengths (probe bound into the bench) |
| overlap write to loop-filter read | at most 6 cycles | 4 cycles from a horizontal overlap to its 8x8 edge; a pixel smoothed on entry can wait longer for the rest of its line (open) | plan, "Ordering loop"; not yet measured on a routed netlist |
| core clock at SS with OCV | 943 ps | +44.6 ps after placement, +3.9 ps after the tree, +11.7 ps on global-route parasitics | place-9, cts-9, groute-7 |
| hold at FF | met | +4.1 ps after the tree (1,094 hold buffers); -13.5 ps on global-route parasitics | cts-9, groute-7 |
| cell count | about 48,000 (ceiling 96,000) | 68,191 at synthesis (LANES = 8); 63,291 at LANES = 6, whose frame step of 139 cycles is over 128 | synth-10, synth-8 |
| utilization | 53% at first placement | 52.2% at the floorplan | floorplan log |
| outline | square L, notched northeast quarter | S = 246.24 um, L-shaped die 45,476 um2, L core 43,367 um2 (not fixed: no RTL freeze) | floorplan log |
| global routing | no overflow | 2,905 tracks over, 0.2% of the die above 100% (first pass: 174,992) | groute-7 |
| detailed routing, DRC, LVS, IR drop, clocks, sign-off | see the targets | not run on the band design; first-pass figures in runs/signoff.csv | (first pass: route-3) |
| M6 and M7 strap tracks | at most 20% and 30% | 16.9% and 25.0% | check-floorplan |
| bench coverage | 90% of lines and branches | 99.48% of lines (1,146 of 1,152), 99.03% of branches (612 of 618) | signoff run --only coverage, in make ci |
| mutants | the sign-off's bars | 28 of 30 caught, control 17 of 20 | signoff run --only mutants, in make ci |

## What is closed and open

Closed: the specification with the band transpose (doc/plan.rst, doc/interface.rst), its review and the earlier
reviews (doc/design_review.rst), the reference model and its self-test, the RTL at full size, the self-checking
testbench with twelve sign-off runs, the backlog run of output backpressure and the bound assertions of the
stores' in-place use (both in make ci, since sign-off takes at most twelve runs), constraints for func and shift, the seven-layer stack script, synthesis, the layout flow to a
routed database and a GDS, the project's checks of the layout, the equivalence check, and coverage and mutants in CI.

Open:

* Global routing overflow. The band design leaves 2,905 tracks (0.2% of the die) over the elbow, where the
  transpose arrays' 48,000 cells sit: hold multiplexers on the band registers, the lanes' read multiplexers, and an
  inverter behind almost every flop. Placement trials (density, an elbow blockage, the flag store moved out of the
  datapath) took it from 11,458 down to 2,905 at a target density of 0.45, which the flow now uses, and none to
  zero. The next step is in the RTL (runs/transpose_rework.rst).
  Detailed routing, the whole sign-off run on the band design and RTL freeze wait for it.
* The cell count is 68,191, about 1.4 times the estimate, for the same reason; LANES = 6 would give 63,291 but misses
  the 128-cycle step in frame pictures.
* The ordering loop: a pixel smoothed on a vertical edge as its row enters can wait 12 to 48 cycles before a
  loop-filter line reads it, while the rest of its band arrives. The plan measures the loop as the distance from the
  last overlap result that a loop-filter phase depends on to that phase's first read (finding T7).
* The sign-off misses of the first pass (runs/signoff_first_pass.rst) stand until the band design is routed:
  port buffers, IR drop (3.57% on VDD at 68.6 mW), the clock check's pair skew, the scan-enable tree and layout
  repeatability (findings F2 to F5).
* Deviation D1: overlap smoothing works on clamped 8-bit input, so a sample that reconstruction clipped within two
  pixels of a smoothed edge can give a result that differs from the standard (finding O4). Closing it needs wider input
  samples and more row storage than the interface and memory list give.
* Deviation D3: in P and B interlaced frame pictures, the field-stride subblock edges at luma line 12 and chroma line 4
  need twelve open lines, and the row buffers hold eight. olf filters them with A1 taken equal to A2, which can differ
  from the standard where A1 is the smaller. The case d3_pattern checks the deviation's own result.
* The filter rules were checked against the project's reference model only, not against conformance bitstreams.
* Mutants that survive the bench (sign-off mutants, in make ci): the first-request synchronizer of the register block
  left without reset (u_regs.u_cfg_first_sync, not reachable with scan_en low) and the enable tables registered in
  every run cycle (held by the bound assertion tables_hold) as before, and three in the new datapath. Two were traced
  and found unobservable at the ports: the chroma bank written by the row-buffer path in idle cycles (only one byte
  of bank row 1, which no later step reads before it is rewritten) and the row-buffer write address taken one cycle
  early (the address is stable at every line load). The properties that would make those arguments checkable were
  written but not yet seen to fail on a bad input, so they are not committed. The third, a pop of the write-back
  queue lost when a push and a pop meet with one or two tiles queued, would change po_x, po_y, po_keep or po_last if
  that cycle occurred; the bench never produced it, and a test or a proof that it cannot occur is still to be
  written.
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
project-checks`). `make signoff SIGNOFF_FLAGS=--record` also writes runs/signoff.csv. On eight cores the layout takes
about 40 minutes and the sign-off run about an hour, in up to 20 GB.

Other targets: `make stack` (the seven-layer stack from the installed kit), `make synth`, `make place`, `make cts`,
`make groute`, `make route`, `make gds`, `make picture`, `make check-floorplan`, `make equivalence`, `make early`,
`make bound-assertions`, `make step-lengths`, `make doc-picture`. `tb/run_lanes.sh` runs the bench at LANES = 6 and 12. The tools' targets
and variables are in tools/README.rst.

The project needs the installed tools named in tools/README.rst, the ASAP7 platform under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off. Build output goes to build/.
