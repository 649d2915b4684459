# olf

olf is the VC-1 overlap-smoothing and loop-filter block of a multi-standard video decoder. It takes reconstructed
4:2:0 macroblocks of interlaced frame and field pictures on a 128-bit stream, applies the conditional overlap smoothing
and the in-loop deblocking filter of SMPTE 421M, and streams the filtered pixels to the frame-store writer. It is built
flat on ASAP7 with a seven-layer metal stack (M1 to M7) at 1.06 GHz, with an AHB-Lite register block on a 400 MHz
fabric clock and seven SRAM macros.

![Placed layout of olf](doc/images/olf_layout.png)

The picture is the placed design of commit 5112534 (made by `make doc-picture` from the placed DEF): the luma row buffers stand in
the northwest arm, the chroma row buffers in the south arm, the current-macroblock stores on the west edge by the
pixel input, and the northeast quarter is the notch left for the motion-compensation reference cache.

## Targets and results

The design is not signed off. Figures are from the netlist and placement of commit 5112534 (run place-6 in
runs/runs.csv) unless the row says otherwise. The records of the runs are in runs/.

| target | required | measured | run |
|---|---|---|---|
| throughput, worst edge pattern | at most 128 cycles per macroblock | 96.1 (about 98 with the picture-end flush averaged over a 1080-line field) | bench workload run on the RTL, LANES = 8 |
| overlap write to loop-filter read | at most 6 cycles | 4 cycles by construction | doc/plan.rst; not yet measured on a routed netlist |
| core clock at SS with OCV | 943 ps | WNS +63.3 ps, TNS 0 after placement (+76.6 ps on the placement of commit 17a254e, place-7) | runs/placement_timing.rst |
| hold at FF | met | -14.2 ps before clock tree and hold repair | runs/placement_timing.rst |
| cell count | about 48,000 (ceiling 96,000) | 70,139 instances at synthesis | runs/first_synthesis.rst |
| utilization | 53% at first placement | 52.2% at the floorplan, 58.1% placed with scan and repair | floorplan check |
| outline | square L, notched northeast quarter | S = 250.56 um, L core 44,939 um2 | floorplan log |
| SLVT share | at most 25% of instances | 4.2% after placement | place-6 |
| M6 and M7 strap tracks | at most 20% and 30% | 16.9% and 25.0% | floorplan check |
| congestion at global placement | routable | 21% of the die over capacity in the estimate | runs/placement_timing.rst |
| clock tree, clk | skew and insertion measured | 370 to 384 ps insertion, 14 ps skew by the tree builder | runs/clock_tree_and_global_route.rst |
| timing after the clock tree | met at SS and FF | setup -69.8 ps (one reset path), hold +0.2 ps | runs/clock_tree_and_global_route.rst |
| global routing | no overflow | 175,409 tracks over, 24% of the die, around the inner corner | runs/clock_tree_and_global_route.rst |
| static IR drop | 3% per rail | not run; the place-and-route estimate at SS reads about 8% | doc/plan.rst, power grid |
| no shape above M7 or on V7 | none | not run, no GDS yet | |
| sign-off | SIGNOFF PASS | lock, design, bench and mutants pass; the early check of the placed design passes; the rest is not run | make ci |
| bench coverage | 90% of lines and branches | 99.8% of lines (824 of 826), 98.9% of branches (351 of 355) | signoff run --only coverage, in make ci |

## What is closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review tables (doc/design_review.rst), the reference
model and its self-test, the RTL at full size, the self-checking testbench with eleven runs, constraints for func and
shift, the seven-layer stack script, synthesis, the floorplan and placement flow with scan insertion, the
equivalence check of the placed netlist, and placed timing at 943 ps.

Open:

* Routing congestion: global routing overflows by 175,409 tracks on every layer, in a ring of about 50 um around the
  inner corner where the row-buffer buses of both arms turn into the elbow. Clearing it needs a floorplan change
  (more room at the corner, shorter buses across it) and fewer hold cells; the hold repair after the tree added
  11,594 cells, four in five on scan-chain hops, which restitching after the tree should remove.
* After the tree, every rst_n path loses about 410 ps, because the port budget counts from the mean clock arrival
  and the crossing bound does not take that latency out again; rst_n to po_valid misses by 69.8 ps. This is for the
  constraints.
* The cell count is about 1.5 times the estimate, because the transpose arrays hold the whole step window.
* Detailed routing, GDS, the hand-off views, the IR analysis, a whole sign-off run and RTL freeze are not done.
* Deviation D1: overlap smoothing works on clamped 8-bit input, so a sample that reconstruction clipped within two
  pixels of a smoothed edge can give a result that differs from the standard (finding O4). Closing it needs wider input
  samples and more row storage than the interface and memory list give.
* Deviation D3: in P and B interlaced frame pictures, the field-stride subblock edges at luma line 12 and chroma line 4
  need twelve open lines, and the row buffers hold eight. olf filters them with A1 taken equal to A2, which can differ
  from the standard where A1 is the smaller.
* The filter rules were checked against the project's reference model only, not against conformance bitstreams.
* Mutants that survive the bench, with the mutant figures within their bars (make ci, draw of commit a0fea91): a
  write select of the window stuck at 0 for one issue slot and layout (rtl/olf_xpose.sv, slot 38), the edge
  decoder's enable table reloaded in every run cycle (rtl/olf_edge.sv, en_table), and its row-buffer write
  interlock never closing (rtl/olf_edge.sv, store_open). The first needs a case that reaches that slot and layout,
  the other two look unreachable by any input and were not proved so. The reset synchronizer's test-mode bypass,
  a survivor of an earlier draw, is now caught by the core-reset run, which takes its reset in test mode.

## Building and testing

The test command is `make ci`. It runs the model's self-test, the sign-off command's lock, design, bench, mutant and
coverage checks, the four-state reset simulation, synthesis, floorplan and placement with its guards, the floorplan check and
its mutation test, the equivalence check of the placed netlist and the sign-off command's early check, and ends with a
line `N passed, M failed`.

Other targets: `make synth`, `make place`, `make cts`, `make groute`, `make picture`, `make check-floorplan`,
`make equivalence`, `make early`, `make doc-picture`. `tb/run_lanes.sh` runs the bench at LANES = 6 and 12.

The project needs the installed tools named in tools/README.rst, the ASAP7 platform under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off. Build output goes to build/.
