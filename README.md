# olf

olf is the VC-1 overlap-smoothing and loop-filter block of a multi-standard video decoder. It takes reconstructed
4:2:0 macroblocks of interlaced frame and field pictures on a 128-bit stream, applies the conditional overlap smoothing
and the in-loop deblocking filter of SMPTE 421M, and streams the filtered pixels to the frame-store writer. It is built
flat on ASAP7 with a seven-layer metal stack (M1 to M7) at 1.06 GHz, with an AHB-Lite register block on a 400 MHz
fabric clock and seven SRAM macros.

![Routed layout of olf](doc/images/olf_layout.png)

The picture is the routed layout of signoff-4 (commit a6f9928, the ECO stage's database, made by `make doc-picture
DOC_PICTURE_DEF=build/olf/eco/olf.def`). The luma row buffers stand in the northwest arm, the chroma row buffers in
the south arm around their hub channel, the current-macroblock stores on the west edge of the elbow beside the band
datapath, the flag store on the elbow's south edge, and the northeast quarter is the notch left for the
motion-compensation reference cache. The placed design is doc/images/olf_placed.png and the global-route congestion
map doc/images/olf_congestion.png (made by `make groute`; squares in the share of used tracks, overflow in magenta,
of which this route has none).

## Status

The design is not signed off. The whole sign-off run of this round, signoff-4 (`make signoff SIGNOFF_CORES=4
SIGNOFF_FLAGS=--record` on a clean checkout of commit a6f9928, with 40 GB of swap added to the machine's 47 GB so that
the RTL check and the mutants check's proofs can run side by side), ends in SIGNOFF FAIL with 25 checks passed and
three failed. routing fails on 381 end-of-line keepout markers on M2 between signal wires and the M2 end caps that
this round added to the rail stacks (signoff/pending). ir and drc fail only on the pending rows of signoff-3 that the
run started with: the IR drop is 2.80% on VDD and 2.84% on VSS, and the deck found no marker in its 125 windows. Both
rows are now removed. The RTL check ran to the end and passed. The RTL is frozen at commit 5ee49aa (doc/plan.rst,
"Floorplan"), with S = 246.24 um and a die of 45,476 um2. Figures are from signoff-4 (runs/signoff.csv, excerpts in
runs/closure.rst) and from the flow's runs of the same layout (run g, which the clean checkout rebuilt byte for byte)
unless a row names another run.

| target | required | measured | run |
|---|---|---|---|
| throughput, worst edge pattern | at most 128 cycles per macroblock | 113.71 on the workload (sign-off bench and routed netlist); longest step 116 cycles (field) and 123 (frame) | signoff-4, netlist-throughput; make step-lengths |
| overlap write to loop-filter read | at most 6 cycles | 2 cycles from an overlap write to the loop-filter read of that pixel (luma 1), 5 from the overlap read (luma 4), on the routed netlist of signoff-4; a pixel smoothed on entry can wait longer for the rest of its line (open) | netlist-throughput |
| core clock at SS with OCV | 943 ps | +39.0 ps setup in func, +287.5 ps in shift | signoff-4 |
| hold at SS, TT and FF | met | +28.8 ps at SS, +17.4 at TT, +9.0 at FF, in func and shift; 689 hold cells at the tree and 737 at the ECO | signoff-4, cts-12, route-8 |
| cell count | about 48,000 (ceiling 96,000) | 68,184 cells at synthesis (LANES = 8), 78,420 in the routed design by the sign-off's count; 63,291 at LANES = 6, whose frame step of 139 cycles is over 128 | signoff-4, synth-8 |
| utilization | 53% at first placement | 52.2% of the L core at the floorplan | floorplan log |
| outline | square L, notched northeast quarter | S = 246.24 um, L-shaped die 45,476 um2, L core 43,367 um2, fixed at RTL freeze | floorplan log |
| global routing | no overflow | 0 tracks over the reserve (25% on M2 to M4, 15% on M5 to M7) | groute-13 (runs f and g) |
| detailed routing | no violation | 381 end-of-line keepout markers on M2 by the sign-off's checker, all between a rail stack's M2 end cap and a signal wire (open); the router's own count is 0; LVS trace passes | signoff-4, route-8 |
| DRC | no marker | 0 markers in 125 of 625 windows (from 437 in signoff-3); 139,649 markers in 14 rules that stock blocks break too, not judged | signoff-4 |
| IR drop, static | at most 3% | 2.80% on VDD, 2.84% on VSS at 87.6 mW, 55.6 mW of it in the macros (estimate: typical-only SRAM models and the stated macro power); map in doc/images/olf_ir_vss.png (make ir-map) | signoff-4 |
| clock | the sign-off's bars; 20 ps between launching and capturing registers | sign-off: skew 24.9 ps, clock-pin slew 28.4 ps, latency 349 ps at SS; register pairs of timing paths: clk 19.7 ps at SS and 16.2 ps at FF (spread over all registers 22.5 and 19.6 ps), hclk 0.8 ps | signoff-4, check-clock |
| M6 and M7 strap tracks | at most 20% and 30% | 18.9% and 28.3% | check-floorplan on run d's placement |
| scan enable | a planned tree of bounded depth | 5 buffer levels (6 nets from the port), 387 cells, fanouts 48, 24 and 8; not timed by sign-off in shift (open) | cts-12 |
| bench coverage | 90% of lines and branches | 99.48% of lines, 99.03% of branches | signoff-4 |
| mutants | the sign-off's bars | 93.3% caught, control 85.0% | signoff-4 |

## What is closed and open

Closed: the specification with the band transpose (doc/plan.rst, doc/interface.rst), its review and the earlier
reviews (doc/design_review.rst), the reference model and its self-test, the RTL at full size and its freeze, the
self-checking testbench with twelve sign-off runs, the backlog run of output backpressure and the bound assertions of
the stores' in-place use, constraints for func and shift, the seven-layer stack script, synthesis, the layout flow to
a routed database with an ECO stage and a GDS with a buffer on every port, global routing with no overflow, detailed
routing with no router violation, the planned scan-enable tree, layout runs that repeat byte for byte, the project's
checks of the layout (all passing on signoff-4's layout), the equivalence check, coverage and mutants in CI, and the hand-off views with their own check.
signoff-4 passed setup and hold in both modes at every corner, IR drop on both rails, DRC in the windows the deck
read, and the electrical, LVS trace, clocks, power, equivalence, gate-level simulation, mutants, coverage and RTL
checks on this layout.

Open:

* Routing: signoff-4's checker finds 381 end-of-line keepout markers on M2 (Lef58EolKeepOut) between the M2 end
  caps of the rail stacks and signal wires that end on the rail's own track, 39 nm from a cap. The caps cured V1.S.3
  (143 markers in signoff-3), but the router does not hold supply shapes to that keepout. The next step is a cap the
  router honours, or one whose end sits where no signal wire can end (runs/closure.rst).
* Clock skew on register pairs (finding F4) meets its 20 ps on the layout of signoff-4 with little to spare: clk
  reads 19.7 ps at SS and 16.2 ps at FF (31.4 and 26.8 ps on the layout of signoff-3). No change aimed at the tree;
  the figure moved with the layout.
* scan_en in shift: sign-off holds it at 1, because its 3 ns shift budget cannot meet the 943 ps limit on the bound
  between the clocks into the other domain's chain registers (runs/closure.rst). The planned tree is held to slew and
  load margins where it is built, and the flow's own timer reads +6.0 ns of setup and +218 ps of hold on it.
* Zero overflow came with a small change at the clock-tree stage (run f), while run d had 8 tracks. The elbow between
  x = 98 and 113 um, where the band read multiplexer trees converge, stays the tightest place (runs/closure.rst).
* The release run (`signoff run signoff/olf.toml --release`) has not been made, and no release is stated. The
  hand-off views are built and checked from the layout of signoff-4.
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
* Mutants that survive the bench (sign-off mutants of signoff-3 and signoff-4): 8, 28, 91, 92 and 98. The first-request synchronizer of the register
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

## Hand-off to chip integration

`make handoff` builds the views that chip integration receives into build/handoff, from the ECO stage's routed
database: the GDS on the seven-layer layer map (the SRAM and register-file macros are empty cells of their names,
which integration fills with their layouts), a LEF abstract of the L with the notch left free, Liberty models at SS,
TT and FF with clk and hclk, the netlist, SPEF, the SDC of each mode, the pin order and supply pins as CSV, and the
stack script. `make check-handoff` places the abstract in a parent outline on the seven-layer stack with a stand-in
in the notch, holds the pin order to the DEF and compares every port's figure in the models with flat timing of the
routed block; `make test-check-handoff` must see it fail on an abstract with an M8 pin and on a model without hclk.
doc/integration.rst describes the views, the pins, the supply straps, the notch and the figures that rest on the
SRAM models, which are estimates.

Built from the layout of signoff-4 (`make handoff check-handoff test-check-handoff` on its clean checkout), the
check passed: 476 pins and 398 supply pins equal to the DEF, 874 of 874 pin shapes read by the parent on M1 to M7,
no olf shape in the notch or outside the L, no pin off the outline's edges, and every port's setup, hold and
clock-to-output in the SS, TT and FF models within 0.4 ps of flat timing (tolerance 5 ps). Both bad views failed.


## Building and testing

The test command is `make ci`. It runs the model's self-test, the sign-off command's lock, design, bench, mutant and
coverage checks, the four-state reset simulation, the bench runs with the bound assertions (the backlog run among
them), synthesis, floorplan and placement with their guards, the floorplan
check and its mutation test, scan shift, four-state reset and throughput on the placed netlist with their tests on
broken netlists, the SLVT share and its test, the equivalence check of the placed netlist and the sign-off command's
early check, and ends with a line `N passed, M failed`. CI does not route.

`make signoff` builds everything from a clean checkout to the GDS (synthesis, floorplan, placement, clock tree,
global and detailed routing, fill, the ECO stage, stream), checks the IR feed points in signoff/olf_power.toml against
the routed design, runs `signoff run signoff/olf.toml` and then the project's checks of the routed design (`make
project-checks`, which also draws the IR map of each net with `make ir-map`). `make signoff SIGNOFF_FLAGS=--record`
also writes runs/signoff.csv. The layout takes about 10 minutes on four to eight threads, and two runs give identical
DEFs. By default the whole sign-off run takes its checks one at a time (SIGNOFF_CORES = 1): its RTL check reads the
design in about 18 GB and the mutants check's proofs take up to 28 GB, and side by side they ran out of the machine's
47 GB (runs/signoff_band.rst). signoff-4 ran four jobs with 40 GB of swap added to the machine. CI's sign-off checks,
which leave out the RTL check, run four jobs.

Other targets: `make stack` (the seven-layer stack from the installed kit), `make synth`, `make place`, `make cts`,
`make groute`, `make route`, `make eco`, `make gds`, `make handoff`, `make check-handoff`, `make ir-map`, `make picture`, `make check-floorplan`, `make equivalence`, `make early`,
`make bound-assertions`, `make step-lengths`, `make doc-picture`. `tb/run_lanes.sh` runs the bench at LANES = 6 and 12. The tools' targets
and variables are in tools/README.rst.

The project needs the installed tools named in tools/README.rst, the ASAP7 platform under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off. Build output goes to build/.
