# olf

olf is the VC-1 overlap-smoothing and loop-filter block of a multi-standard video decoder. It takes reconstructed
4:2:0 macroblocks of interlaced frame and field pictures on a 128-bit stream, applies the conditional overlap smoothing
and the in-loop deblocking filter of SMPTE 421M, and streams the filtered pixels to the frame-store writer. It is built
flat on ASAP7 with a seven-layer metal stack (M1 to M7) at 1.06 GHz, with an AHB-Lite register block on a 400 MHz
fabric clock and seven SRAM macros.

![Routed layout of olf](doc/images/olf_layout.png)

The picture is the routed layout of the release run signoff-6 (commit 016406b, run i, the ECO stage's database, made
by `make doc-picture DOC_PICTURE_DEF=build/olf/eco/olf.def`). The luma row buffers stand in the northwest arm, the
chroma row buffers in the south arm around their hub channel, the current-macroblock stores on the west edge of the
elbow beside the band datapath, the flag store on the elbow's south edge, and the northeast quarter is the notch left
for the motion-compensation reference cache. The placed design is doc/images/olf_placed.png and the global-route
congestion map doc/images/olf_congestion.png (made by `make groute`; squares in the share of used tracks, edges over
the kept reserve in magenta).

## Status

olf is signed off: the release run signoff-6, `make signoff SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release` on a clean
checkout of commit 016406b with the locked limits beside it, ends in SIGNOFF PASS with 29 checks passed and none
open (frozen, antenna, rebuilt, levels and faults have nothing to judge), and its record check holds the figures to
runs/signoff.csv. Of the project's own checks of the routed design, 15 of 16 pass; check-clock fails, since the clk
skew between launching and capturing registers is 39.4 ps at SS against the plan's 20 ps (open, below). The last
recorded whole run, signoff-5 (`--record`, commit 1684296), failed only ir, which 758dac7 fixed; the figures below are
from signoff-6 on run i unless a row names another run. The RTL is frozen at commit 5ee49aa (doc/plan.rst,
"Floorplan"), with S = 246.24 um and a die of 45,476 um2. The rounds of closure are in runs/closure.rst and
runs/closure_round2.rst.

| target | required | measured | run |
|---|---|---|---|
| throughput, worst edge pattern | at most 128 cycles per macroblock | 113.71 on the workload (sign-off bench and routed netlist); longest step 116 cycles (field) and 123 (frame) | signoff-6, netlist-throughput; make step-lengths |
| overlap write to loop-filter read | at most 6 cycles | 2 cycles from an overlap write to the loop-filter read of that pixel, 5 from the overlap read, on the routed netlist; a pixel smoothed on entry can wait longer for the rest of its line (open) | signoff-6, netlist-throughput |
| core clock at SS with OCV | 943 ps | +49.1 ps setup in func, +235.1 ps in shift (TT +155.0 and +421.0, FF +201.6 and +521.4) | signoff-6 |
| hold at SS, TT and FF | met | +30.8 ps at SS, +18.7 at TT, +10.9 at FF, in func and shift; 656 hold cells at the tree and 543 at the ECO | signoff-6, run i |
| cell count | about 48,000 (ceiling 96,000) | 68,184 cells at synthesis (LANES = 8), 78,492 placed cells in the routed design by the sign-off's count; 63,291 at LANES = 6, whose frame step of 139 cycles is over 128 | signoff-6, synth-8 |
| utilization | 53% at first placement | 52.2% of the L core at the floorplan | floorplan log |
| outline | square L, notched northeast quarter | S = 246.24 um, L-shaped die 45,476 um2, L core 43,367 um2, fixed at RTL freeze | floorplan log |
| global routing | no overflow | 10 tracks over the kept reserve (25% on M2 to M4, 15% on M5 to M7) on 10 edges, all with free tracks (open; 0 in run g, 5 in run h) | groute of run i |
| detailed routing | no violation | 0 violations, 0 shorts, 0 opens of 81,775 signal nets by the sign-off's checker (381 keepout markers in signoff-4, cured by the M2 keepouts beyond the stack end caps); the router's own count is 0; LVS trace passes | signoff-6, run i |
| DRC | no marker | 0 markers in 125 of 625 windows; 141,278 markers in 14 rules that stock blocks break too, not judged | signoff-6 |
| IR drop, static | at most 3% | 2.80% on VDD, 2.85% on VSS at 87.4 mW, 55.6 mW of it in the macros (estimate: typical-only SRAM models and the stated macro power); map in doc/images/olf_ir_vss.png (make ir-map) | signoff-6 |
| clock | the sign-off's bars; 20 ps between launching and capturing registers | sign-off: port skew 22.8 ps (at most 47.2), clock-pin slew 27.7 ps, latency 323 ps, skew 44.0 ps by its count at SS; register pairs of timing paths: clk 39.4 ps at SS (missed, open) and 19.9 ps at FF (spread 42.4 and 23.5 ps), hclk 0.8 ps | signoff-6, check-clock |
| M6 and M7 strap tracks | at most 20% and 30% | 18.9% and 28.3% | check-routed-floorplan of signoff-6 |
| scan enable | a planned tree of bounded depth, timed in shift | 5 buffer levels (6 nets from the port), fanouts 48, 24 and 8; held at 1 in shift by the sign-off, not timed there (open) | clock-tree stage of run i |
| bench coverage | 90% of lines and branches | 99.48% of lines, 99.03% of branches | signoff-6 |
| mutants | the sign-off's bars | 93.3% caught, control 85.0% | signoff-6 |

## What is closed and open

Closed: the specification with the band transpose (doc/plan.rst, doc/interface.rst), its review and the earlier
reviews (doc/design_review.rst), the reference model and its self-test, the RTL at full size and its freeze, the
self-checking testbench with twelve sign-off runs, the backlog run of output backpressure and the bound assertions of
the stores' in-place use, constraints for func and shift, the seven-layer stack script, synthesis, the layout flow to
a routed database with an ECO stage and a GDS with a buffer on every port, detailed routing with no violation by the
sign-off's checker, DRC, IR drop on both rails, the planned scan-enable tree, layout runs that repeat byte for byte,
the equivalence check, coverage and mutants in CI, the hand-off views with their own check, and the project's checks
of the layout but the clock pair skew. signoff-6 passed every check of the sign-off under the release bars: setup and hold in both modes at every corner, routing, DRC, LVS trace, IR drop, electrical, clocks, power, equivalence, RTL, gate-level simulation, mutants and coverage.

Open:

* Clock skew on register pairs (finding F4): clk reads 39.4 ps at SS and 19.9 ps at FF on run i against the
  plan's 20 ps, so check-clock fails. The macro clock buffers, hung on trunk nets after the tree is balanced, make the
  branches that carry them late. Four repairs on routed trees were kept in no case, and a trial flow that builds the
  buffers before the tree read 22.6 ps at SS at the cost of 1,844 hold cells (runs/closure_round2.rst). The
  sign-off's own clock bars pass, and setup at SS has +49.1 ps.
* Global routing: run i ends with 10 tracks over the kept reserve on 10 edges, all with free tracks, which the
  global router leaves as they are (GRT-9010); run g had none. The M2 keepouts beyond the stack end caps take a little
  M2 capacity, and the elbow between x = 98 and 115 um, where the band read multiplexer trees converge, stays the
  tightest place (runs/closure.rst, runs/closure_round2.rst). Detailed routing has no violation.
* scan_en in shift: sign-off holds it at 1, because its 3 ns shift budget cannot meet the 943 ps limit on the bound
  between the clocks into the other domain's chain registers (runs/closure.rst). The planned tree is held to slew and
  load margins where it is built, and the flow's own timer read +6.0 ns of setup and +218 ps of hold on it (run f).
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
* Mutants that survive the bench (sign-off mutants of signoff-3 to signoff-6): 8, 28, 91, 92 and 98. The first-request
  synchronizer of the register block left without reset (u_regs.u_cfg_first_sync) is not reachable with scan_en low,
  and the enable tables registered in every run cycle are held by the bound assertion tables_hold. Two were traced and
  found unobservable at the ports: the chroma bank written by the row-buffer path in idle cycles (only one byte of bank
  row 1, which no later step reads before it is rewritten) and the row-buffer write address taken one cycle early (the
  address is stable at every line load); the properties that would make those arguments checkable were not seen to
  fail on a bad input, so they are not committed. The write-back queue's branch for a push and a pop in the same cycle
  with one or two tiles queued is never taken: a probe bound into the bench counted no cycle with both over the
  backlog, sweep and stalls runs (630 pushes, output ready from 30% to 85%), and the bound assertion
  queue_push_pop_apart (in make bound-assertions; seen to fail on a copy of the write-back whose push follows each
  pop) holds in its five runs. That the cycle cannot occur is not proved, and no test reaches the branch.
* After hresetn alone, software cannot tell whether the picture that had not yet raised cfg_taken has its copy. The
  interface specification makes it hold the pixel source at a picture boundary until CONFIG is written again, or
  reset the core too.

## Release 1.0

Release 1.0 is commit 016406b. Its design and flow built the layout of run i; the commits after it on main change
records, pictures and this file only. The release run signoff-6 (`make signoff SIGNOFF_CORES=5
SIGNOFF_FLAGS=--release` on a clean checkout of 016406b, with the locked limits beside it) ends:

```
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS olf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

So the block is signed off by the sign-off command under the release bars, with nothing open in signoff/pending. Of
the project's own targets, the clock skew between launching and capturing registers (39.4 ps at SS against 20 ps)
and zero global-route overflow (10 tracks over the reserve, all with free tracks) are missed, scan_en is not timed in
shift, and the deviations D1 and D3 stand (doc/integration.rst, "Open deviations"). The figures that rest on the SRAM
models (timing through the macros, power and IR drop) are estimates until integration's macro views replace the
kit's stand-ins.

The hand-off views are built from the release layout by `make handoff` and checked by `make check-handoff` and `make
test-check-handoff` (next section); the whole set (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDCs,
pin order, supply pins and the stack script) is listed in doc/integration.rst. A checkout of 016406b rebuilds the
release layout and its sign-off with `make signoff SIGNOFF_FLAGS=--release` (whose last step, the project's checks,
fails on check-clock), and the views with `make handoff check-handoff`.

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

Built from the release layout (`make handoff check-handoff test-check-handoff` on the clean checkout of 016406b
after signoff-6), the check passed: 476 pins and 398 supply pins equal to the DEF, 874 of 874 pin shapes read by the
parent on M1 to M7, no olf shape in the notch or outside the L, no pin off the outline's edges, and every port's
setup, hold and clock-to-output in the SS, TT and FF models within 0.6 ps of flat timing (tolerance 5 ps). Each
model was written in a session of its own corner, from the constraints without set_driving_cell. Both bad views
failed.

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
47 GB (runs/signoff_band.rst). signoff-4 ran four jobs and signoff-5 and signoff-6 five, each with 40 GB of swap added to the machine. CI's sign-off checks,
which leave out the RTL check, run four jobs.

Other targets: `make stack` (the seven-layer stack from the installed kit), `make synth`, `make place`, `make cts`,
`make groute`, `make route`, `make eco`, `make gds`, `make handoff`, `make check-handoff`, `make ir-map`, `make picture`, `make check-floorplan`, `make equivalence`, `make early`,
`make bound-assertions`, `make step-lengths`, `make doc-picture`. `tb/run_lanes.sh` runs the bench at LANES = 6 and 12. The tools' targets
and variables are in tools/README.rst.

The project needs the installed tools named in tools/README.rst, the ASAP7 platform under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off. Build output goes to build/.
