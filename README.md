# olf

olf is the VC-1 overlap-smoothing and loop-filter block of a multi-standard video decoder. It takes reconstructed
4:2:0 macroblocks of interlaced frame and field pictures on a 128-bit stream, applies the conditional overlap smoothing
and the in-loop deblocking filter of SMPTE 421M, and streams the filtered pixels to the frame-store writer. It is built
flat on ASAP7 with a seven-layer metal stack (M1 to M7) at 1.06 GHz, with an AHB-Lite register block on a 400 MHz
fabric clock and seven SRAM macros.

![Routed layout of olf](doc/images/olf_layout.png)

The picture is the routed design of commit 443ee50 (run route-3, made by `make doc-picture` from the routed DEF). The
luma row buffers stand in the northwest arm, the chroma row buffers in the south arm, the current-macroblock stores
on the west edge of the elbow, and the northeast quarter is the notch left for the motion-compensation reference
cache. The routing is not clean: 81,780 violations are left in the elbow.

## Status

The design is not signed off. The first full pass took the netlist through scan, clock trees, global and detailed
routing, fill and a GDS, and through one whole sign-off run in both modes. It does not route: the wires of the
window ask for 10 to 15% more tracks than the elbow has at the planned 53% utilization, and no placement setting
changes that (runs/scan_restitch_and_congestion.rst). The RTL is therefore not frozen. Figures are from the layout
of commit 443ee50 (runs route-3 and cts-7 in runs/runs.csv) and from the whole sign-off run on it
(build/signoff/olf, excerpts in runs/signoff_first_pass.rst) unless a row says otherwise.

| target | required | measured | run |
|---|---|---|---|
| throughput, worst edge pattern | at most 128 cycles per macroblock | 96.16 (about 98 with the picture-end flush averaged over a 1080-line field) | bench workload run on the RTL and on the routed netlist of route-3 |
| overlap write to loop-filter read | at most 6 cycles | 4 cycles (chroma; luma 1) | netlist-throughput on the routed netlist of route-3 |
| core clock at SS with OCV | 943 ps | +20.2 ps after the tree; -199 ps after routing (60 endpoints, on the detours and shorts of the elbow) | cts-7; sign-off slack |
| hold at FF | met | +0.7 ps after the tree; -17.6 ps after routing (237 scan hops; no ECO round yet) | cts-7; sign-off slack |
| cell count | about 48,000 (ceiling 96,000) | 72,605 at synthesis, 89,867 after the tree and hold repair | synth of 6a105b1; cts-7 |
| utilization | 53% at first placement | 52.1% at the floorplan, about 60% after the tree | floorplan log; check_floorplan |
| outline | square L, notched northeast quarter | S = 252.72 um, L-shaped die 47,901 um2, L core 45,736 um2 (not fixed: no RTL freeze) | floorplan log |
| SLVT share | at most 25% of instances | 2.49% of 89,860 logic instances | check-vt on the routed DEF |
| M6 and M7 strap tracks | at most 20% and 30% | 16.9% and 25.0% | check_floorplan |
| global routing | no overflow | 174,992 tracks over, 23.0% of the die | groute-5 |
| detailed routing | no violation | 81,780 (three in four shorts) after 20 passes; sign-off routing check: 40 rule items fail, about 65,700 markers | route-3; sign-off routing |
| clock tree, clk | skew and insertion measured | insertion 326 to 366 ps at SS (mean 334), spread 39.9 ps over 21,417 registers, which fails the check against the 20 ps launch-to-capture budget; hclk 118 ps, 1.0 ps | check-clock on the tree of cts-7 (placement parasitics, since extraction refuses the routed shorts); sign-off clocks passes |
| static IR drop | 3% per rail | 3.57% on VDD and 3.10% on VSS at TT with the workload's activity, fed at the 364 strap-end pins | sign-off ir (estimate: the macro powers rest on the stated figures) |
| DRC | none beyond a stock block's | 11 rules fail, 8,832 markers in the 136 of 676 windows read (metal and via spacing in the elbow) | sign-off drc |
| no shape above M7 or on V7 | none | none (V7, M8, V8, M9, V9 and the pad layer empty) | check-gds on the GDS of route-3 |
| bench coverage | 90% of lines and branches | 99.80% of lines (984 of 986), 99.33% of branches (445 of 448) | signoff run --only coverage, in make ci |
| mutants | the sign-off's bars | 29 of 30 caught, control 18 of 20 | signoff run --only mutants, in make ci |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass (mutants and gatesim among them); routing, ir, drc, lvs, slack and electrical fail. Power 68.6 mW at TT with the workload (runs/signoff.csv) | make signoff on route-3 |

## What is closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst), three review tables (doc/design_review.rst), the
reference model and its self-test, the RTL at full size, the self-checking testbench with twelve runs, constraints
for func and shift, the seven-layer stack script, synthesis, the layout flow to a routed database and a GDS, the
project's checks of the layout (floorplan, scan shift, four-state reset and throughput on the netlist, SLVT share,
clock insertion and skew, layers of the GDS), the equivalence check, and a whole sign-off run.

Open:

* Routing congestion. Global routing leaves 174,992 tracks of overflow and detailed routing 81,780 violations, all in
  the elbow and the first 20 um of each arm. The window holds every open pixel of a step (about 8,700 flops), each
  bit behind a write multiplexer with up to eight lane sources, and each lane result reaches every position that it
  can write. Eleven placement and adjustment trials, six lanes instead of eight, and a lower global-route reserve
  all leave overflow. Closing it needs an RTL change that keeps each lane's wiring local (for example lanes that
  each serve a slice of the window's columns) or a larger outline than 53% utilization gives. Until then RTL freeze
  is not declared, and timing after routing cannot be judged.
* The sign-off misses of the routed design, each in signoff/pending with its figure: 516 shorts in the GDS (lvs),
  about 65,700 router-checker markers (routing), 8,832 DRC markers in the windows read (drc), up to 128 pins over the slew limit and 157 ports without a buffer
  (electrical), setup -199 ps on 60 endpoints and
  hold -17.6 ps on 237 scan hops (slack), and the IR drop of 3.57% on VDD and 3.10% on VSS against 3%. All but the
  port buffers and the IR drop follow from the congestion. The ports need a buffer at each switching port in the
  flow. The IR drop needs more straps or wider ones within the track limits, or the parent's grid feeding more
  points, which the plan must settle; the plan's own estimate for this feed was 1.5 to 1.9% at a lower power.
* The cell count is about 1.5 times the estimate, because the transpose arrays hold the whole step window.
* Deviation D1: overlap smoothing works on clamped 8-bit input, so a sample that reconstruction clipped within two
  pixels of a smoothed edge can give a result that differs from the standard (finding O4). Closing it needs wider input
  samples and more row storage than the interface and memory list give.
* Deviation D3: in P and B interlaced frame pictures, the field-stride subblock edges at luma line 12 and chroma line 4
  need twelve open lines, and the row buffers hold eight. olf filters them with A1 taken equal to A2, which can differ
  from the standard where A1 is the smaller. The case d3_pattern checks the deviation's own result.
* The filter rules were checked against the project's reference model only, not against conformance bitstreams.
* Mutants that survive the bench (sign-off mutants, in make ci): the edge decoder's enable table reloaded in every run
  cycle (rtl/olf_edge.sv, en_table), its row-buffer write interlock never closing (rtl/olf_edge.sv, store_open), and
  the first-request synchronizer of the register block left without reset (u_regs.u_cfg_first_sync). None can be
  reached from the ports with scan_en low. The properties that make them so are bound into the RTL by
  tb/olf_assertions.sv and checked in `make bound-assertions` on four bench runs; the sign-off bench may not reach
  inside the design, so they are not part of it.
* After hresetn alone, software cannot tell whether the picture that had not yet raised cfg_taken has its copy. The
  interface specification makes it hold the pixel source at a picture boundary until CONFIG is written again, or
  reset the core too. A race after a one-cycle hresetn can also take the rewritten CONFIG for a request already
  served; it was seen only with synchronizer delays added to the simulation, and it is harmless while software
  rewrites the same value.
* The clock-tree check measures the spread of clk arrivals over all registers against the 20 ps budget between a
  launching and a capturing register, which is stricter than the budget.

## Building and testing

The test command is `make ci`. It runs the model's self-test, the sign-off command's lock, design, bench, mutant and
coverage checks, the four-state reset simulation, synthesis, floorplan and placement with their guards, the floorplan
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
`make bound-assertions`, `make doc-picture`. `tb/run_lanes.sh` runs the bench at LANES = 6 and 12. The tools' targets
and variables are in tools/README.rst.

The project needs the installed tools named in tools/README.rst, the ASAP7 platform under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off. Build output goes to build/.
