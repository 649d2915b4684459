# olf

olf is the VC-1 overlap-smoothing and loop-filter block of a multi-standard video decoder. It takes reconstructed
4:2:0 macroblocks of interlaced frame and field pictures on a 128-bit stream, applies the conditional overlap smoothing
and the in-loop deblocking filter of SMPTE 421M, and streams the filtered pixels to the frame-store writer. It is built
flat on ASAP7 with a seven-layer metal stack (M1 to M7) at 1.06 GHz, with an AHB-Lite register block on a 400 MHz
fabric clock and seven SRAM macros.

![Routed layout of olf](doc/images/olf_layout.png)

The picture is the routed layout of release 1.1 (run n of commit 3116fbf, the ECO stage's database, which the
record run signoff-9 and the release run signoff-10 rebuilt byte for byte; made by `make doc-picture
DOC_PICTURE_DEF=build/olf/eco/olf.def`). The luma row buffers stand in the northwest arm, the chroma row buffers in
the south arm around their hub channel, the current-macroblock stores on the west edge of the elbow beside the band
datapath, the flag store on the elbow's south edge, and the northeast quarter is the notch left for the
motion-compensation reference cache. The placed design is doc/images/olf_placed.png, the global-route congestion map
doc/images/olf_congestion.png (made by `make groute`; squares in the share of used tracks, edges over the kept
reserve in magenta) and the static drop on VSS doc/images/olf_ir_vss.png (`make ir-map`), all from run n.

## Status

Release 1.1 puts the transpose arrays behind 535 clock gates (554 in the block) in the outline of release 1.0,
takes the lanes' overlap arithmetic out of the thinnest path with a carry-save first stage, and times scan_en in
shift. Its RTL is frozen at commit 3116fbf. The record run signoff-9 (`make signoff SIGNOFF_CORES=6
SIGNOFF_FLAGS=--record` on a clean checkout of 3116fbf) ends in SIGNOFF PASS with 27 checks passed (lock not
applicable, since no locked limits stood beside that checkout) and wrote runs/signoff.csv (commit 57eaee3). The
release run signoff-10 (`--release`, clean checkout of 57eaee3, the locked limits beside it) ends in SIGNOFF
PASS with 29 checks passed and none open (under "Release 1.1"). Of the project's own checks of the routed design,
15 of 16 pass; check-clock fails (pair skew 25.8 ps at SS and 21.4 ps at FF against 20 ps). The figures below are
from signoff-9 on run n unless a row names another run; runs/release_1_1.rst records the runs of this release.
Release 1.0 stays commit 016406b.

| target | required | measured | run |
|---|---|---|---|
| throughput, worst edge pattern | at most 128 cycles per macroblock | 113.71 on the workload (sign-off bench and routed netlist); longest step 116 cycles (field) and 123 (frame) at LANES = 8 | signoff-9, netlist-throughput; make step-lengths on 3116fbf |
| overlap write to loop-filter read | at most 6 cycles | 2 cycles from an overlap write to the loop-filter read of that pixel, 5 from the overlap read, on the routed netlist; a pixel smoothed on entry can wait longer for the rest of its line (open) | signoff-9, netlist-throughput |
| core clock at SS with OCV | 943 ps | +35.8 ps setup in func (lane_pix into the loop filter's first stage; the lanes' overlap path +113.4 ps, 1.0: +49.1), +316.5 ps in shift (TT +153.9 and +501.3, FF +202.5 and +594.3) | signoff-9; overlap path: flow timer on signoff-9's SPEF |
| hold at SS, TT and FF | met | +30.2 ps at SS, +17.6 at TT, +10.7 at FF, in func and shift; 2,226 hold cells at the tree and 1,142 cells added or changed at the ECO | signoff-9, run n |
| cell count | about 48,000 (ceiling 96,000); release 1.1 at most 56,000 at synthesis | 54,458 instances (54,451 cells) at synthesis at LANES = 8, 68,618 placed cells in the routed design by the sign-off's count; LANES = 6 has a frame step of 139 cycles, over 128 | signoff-9, synth-12 |
| clock gating | full clock gating | 554 clock gates, 15,046 of 17,459 flops behind one, 27 a gate on average | synth-12 |
| power, workload at TT | cells' share at least 15% below 1.0's 31.7 mW | 75.8 mW, of which 55.6 mW stated for the macros: cells 20.2 mW, 36% below 1.0 (estimate: typical-only SRAM models) | signoff-9 |
| SLVT share | at most 25% of instances | 2.89% of 68,618 logic instances (taps, fill and decap not counted) | check-vt of signoff-9 |
| utilization | 53% at first placement | 48.9% of the L core at the floorplan (1.0: 52.2%), in the same outline | floorplan log of run n |
| outline | square L, notched northeast quarter; die at most 60,635 um2 | S = 246.24 um, die 60,634 um2 by the sign-off's count (L-shaped die 45,476 um2), pins, pin order and macro places those of 1.0 | signoff-9 goals; floorplan log |
| placement | WNS at SS no worse than -47 ps | +58.9 ps (flow timer, SS with derates and uncertainty) | place of run n |
| global routing | no overflow | 18 tracks over the kept reserve on 18 edges, all with free tracks (missed; 1.0: 10) | groute of run n |
| detailed routing | no violation | 0 violations by the sign-off's checker and the router; LVS trace passes | signoff-9, run n |
| DRC | no marker | 0 markers; 140,208 markers in rules that stock blocks break too, not judged | signoff-9 |
| IR drop, static | at most 3% | 2.41% on VDD, 2.32% on VSS at 75.8 mW (estimate, as power) | signoff-9, ir-map |
| clock | the sign-off's bars; 20 ps between launching and capturing registers | sign-off: port skew 17.7 ps in func and 21.8 ps in shift at SS, clock-pin slew 23.0 ps, latency 540 ps at SS, skew 39.5 ps by its count; register pairs of timing paths: clk 22.6 / 25.8 ps at SS and 20.9 / 21.4 ps at FF (missed, open), hclk 1.0 ps | signoff-9, check-clock |
| M6 and M7 strap tracks | at most 20% and 30% | 18.9% and 28.3% | check-routed-floorplan of signoff-9 |
| scan enable | a planned tree of bounded depth, timed in shift | 5 buffer levels (6 nets from the port), fanouts 48, 12 and 6; timed in shift by the sign-off with clk and hclk related; from scan_en at SS +6.03 ns setup, at FF hold +189.0 ps into clk and +435.2 ps into hclk registers | signoff-9, make scan-enable-timing on its SPEF |
| bench coverage | 90% of lines and branches | 99.47% of lines, 99.05% of branches | signoff-9 |
| mutants | the sign-off's bars | 96.7% caught, control 80.0% | signoff-9 |

## What is closed and open

Closed: the specification with the band transpose and the clock-gated arrays (doc/plan.rst, doc/interface.rst),
their reviews (doc/design_review.rst, the gated arrays in G1 to G5), the reference model and its self-test, the RTL at
full size and its freeze, the self-checking testbench with twelve sign-off runs, the bound assertions, the planted
clock-gate faults (make gate-faults: seven, each caught), constraints for func and shift with scan_en timed in shift,
the seven-layer stack script, synthesis, the layout flow to a routed database with an ECO stage and a GDS, detailed
routing with no violation, DRC, IR drop, the scan-enable tree, layout runs that repeat byte for byte, the equivalence
check, coverage and mutants, the hand-off views with their own check, the lanes' overlap path (+113.4 ps at SS, where
release 1.0 had +49.1), and the project's checks of the layout but the clock pair skew.

Open:

* Clock skew on register pairs (finding F4): clk reads 25.8 ps at SS and 21.4 ps at FF on run n against the plan's
  20 ps (1.0: 39.4 and 19.9), so check-clock fails. The tree balances 554 gated nets against the free branches, and
  the lane read gate (576 registers of all eight lanes behind one gate) is its deepest gated net; run n's tree has
  3,183 buffers and reaches the registers through 13 to 17 cells from the clk pin, 540 ps at SS on average. The
  attempts (macro clock buffers built before the tree with an 80 ps lead, BUFx4 at the gated nets' roots, levels
  balanced by the builder, a tighter skew limit) are in runs/release_1_1.rst; a gate for each lane's read register is
  the next step it names. The sign-off's own clock bars pass.
* Global routing: run n ends with 18 tracks over the kept reserve on 18 edges, all with free tracks, the tightest in
  the west arm at (80.9, 163.0) um. Three attempts on run m's netlist (more router rounds, a lower routability
  target, a denser elbow blockage) left 4, 5 and 2 tracks (runs/release_1_1.rst). Detailed routing has no violation.
* Hold cells: the tree stage adds 2,226 hold cells (1.0: 656), since shifts between neighbouring gated nets and
  the lanes' paths into the gated band see the skew between gated branches; the count follows the tree's depth,
  1,196 on run m's shallower tree.
* The cell count, 54,458 at synthesis, is 1.13 times the estimate of 48,000: the lanes' read multiplexers are as in
  1.0 ("Reads" in the plan). LANES = 6 misses the 128-cycle step in frame pictures.
* tb/run_lanes.sh: every run passes at LANES = 12, and at LANES = 6 every run but input_errors, which fails in the
  same way on release 1.0's RTL. The run clears the input-error cause after waiting for the core's gate to the pixel
  source, and at LANES = 6 the previous error is raised after that wait, since a step takes longer. This is a
  weakness of the bench's timing, not of the design; the bench is locked for release 1.1.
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
* Mutants that survive the bench in signoff-9: 9, 92, 93, 98 and 109 (the numbers follow the RTL). 9 is the
  first-request synchronizer of the register block left without reset (u_regs.u_cfg_first_sync), not reachable with
  scan_en low. 98 is the enable tables registered in every run cycle, held by the bound assertion tables_hold. 92 and
  109 both sit in the write-back queue's branch for a push and a pop in the same cycle with one or two tiles queued
  (rtl/olf_wb.sv, line 122): a probe bound into the bench counted no cycle with both over the backlog, sweep and
  stalls runs, and the bound assertion queue_push_pop_apart holds in its five runs; that the cycle cannot occur is not
  proved, and no test reaches the branch. 93 inverts 'load && half' in the row buffer's write column register
  (u_rowbuf.write_mbx and write_pair), which then loads in every cycle but that of a line's second half and keeps
  the address of the cycle before. make write-address-probe counts, on the workload, sweep, pictures, patterns,
  stalls and backlog runs, every second-half load of the four macros (140 to 726 a macro and run) with the same
  address as in the cycle before and none right after another, so in those runs the mutant writes to the right
  place; that the address is stable there for every input is not proved.
* After hresetn alone, software cannot tell whether the picture that had not yet raised cfg_taken has its copy. The
  interface specification makes it hold the pixel source at a picture boundary until CONFIG is written again, or
  reset the core too.
* olf_shift.sdc's comment on the crossings gives the hclk tree's lead over the clk tree as about 250 ps, the figure
  of release 1.0's layout; on run n it is 364 ps at SS (175 against 540 ps). The exceptions do not depend on it.

## Release 1.1

Release 1.1 is the RTL of commit 3116fbf with the flow of fc6cdcf, recorded by signoff-9 at 57eaee3. Each figure
names its run; 1.0's are signoff-6 and run i unless named.

| figure | release 1.0 | release 1.1 | runs |
|---|---|---|---|
| instances at synthesis (LANES = 8) | 68,184 | 54,458 | synth-8, synth-12 |
| placed cells, sign-off's count | 78,492 | 68,618 | signoff-6, signoff-9 |
| flops | 17,523 | 17,459 | synth-8, synth-12 |
| clock gates (flops behind one) | 20 (2,413) | 554 (15,046, 27 a gate) | synth-8, synth-12 |
| olf_xpose alone: instances, flops, gates | 50,591, 11,654, 1 | 34,800, 11,654, 535 | transpose rework, make unit-synth |
| each olf_lane alone: instances, flops | 1,148, 282 | 1,079, 274 | make unit-synth |
| power on the workload at TT (cells' share) | 87.3 mW (31.7) | 75.8 mW (20.2) | signoff-6, signoff-9 |
| setup at SS, func / shift | +49.1 / +235.1 ps | +35.8 / +316.5 ps | signoff-6, signoff-9 |
| the lanes' overlap path at SS | +49.1 ps | +113.4 ps | signoff-6; flow timer on signoff-9's SPEF |
| hold at FF, func and shift | +10.9 ps | +10.7 ps | signoff-6, signoff-9 |
| hold cells at the tree / at the ECO | 656 / 543 | 2,226 / 1,142 | runs i, n |
| utilization of the L core at the floorplan | 52.2% | 48.9% | runs i, n |
| clk pair skew at SS / FF | 39.4 / 19.9 ps | 25.8 / 21.4 ps | check-clock of signoff-6, signoff-9 |
| clock insertion at SS, mean | 323 ps | 540 ps | signoff-6, signoff-9 |
| global-route overflow over the reserve | 10 tracks | 18 tracks | runs i, n |
| cycles per macroblock on the workload | 113.71 | 113.71 | signoff-6, signoff-9 |
| scan_en in shift | held at 1, not timed | timed, +6.03 ns setup at SS | signoff-6, signoff-9 |

The release run signoff-10 (`make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release` on a clean checkout of 57eaee3,
which commits signoff-9's runs/signoff.csv, the locked limits beside it, 40 minutes) ends:

```
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS olf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
project checks: 15 passed, 1 failed ( check-clock )
```

So release 1.1 is signed off by the sign-off command under the release bars, with nothing open in signoff/pending,
and its figures equal signoff-9's. Its layout DEF is that of run n. signoff-7 and signoff-8, the first record and
release runs of 1.1 on the ripple-sum RTL of 3a4055c, are kept in runs/release_1_1.rst.

The outline, pin places, pin order and macro places are those of 1.0: the floorplan scripts are unchanged, and the
sign-off's goals check holds the die to the outline of the freeze. Missed in this release: the clock pair skew at SS
and FF and zero global-route overflow (under "Open" above).

## Release 1.0

Release 1.0 is commit 016406b. Its design and flow built the layout of run i; `make signoff` on a checkout of
016406b rebuilds it. The release run signoff-6 (`make signoff SIGNOFF_CORES=5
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

For release 1.1, `make handoff check-handoff test-check-handoff` on run n, the layout of signoff-9 and signoff-10
(the same DEF, built in the working checkout from 3116fbf's RTL), passed: 476 pins and 398 supply pins equal to the
DEF, 874 of 874 pin shapes read by the parent, no olf shape in the notch or outside the L, and every port's figure in
the SS, TT and FF models within 0.8 ps of flat timing; both bad views failed. The pin, floorplan and power-grid
scripts, olf_func.sdc and the top module are unchanged since 016406b, so the abstract's outline, pins and pin order
are those of 1.0. The FF model's session, which reads the constraints without the input drivers, reports -0.02 ps
of hold on scan_in[0] into its first chain register (u_xpose.g_chroma_entry[1].g_plane[0].g_column[4].q[1]), where
the sign-off, with the drivers of olf_func.sdc, reads +10.7 ps as the block's worst hold at FF; the model's input
hold figure for scan_in[0] is what the parent must meet.

Release 1.0: built from the release layout (`make handoff check-handoff test-check-handoff` on the clean checkout of 016406b
after signoff-6), the check passed: 476 pins and 398 supply pins equal to the DEF, 874 of 874 pin shapes read by the
parent on M1 to M7, no olf shape in the notch or outside the L, no pin off the outline's edges, and every port's
setup, hold and clock-to-output in the SS, TT and FF models within 0.6 ps of flat timing (tolerance 5 ps). Each
model was written in a session of its own corner, from the constraints without set_driving_cell. Both bad views
failed.

## Building and testing

The test command is `make ci`. It runs the model's self-test, the sign-off command's lock, design, bench, mutant and
coverage checks, the four-state reset simulation, the bench runs with the bound assertions (the backlog run among
them), the planted clock-gate faults (make gate-faults), synthesis, floorplan and placement with their guards, the floorplan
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
`make bound-assertions`, `make step-lengths`, `make doc-picture`, `make scan-enable-timing` (scan_en's setup and hold in
shift on the last whole sign-off's parasitics), `make write-address-probe`. `tb/run_lanes.sh` runs the bench at LANES = 6 and 12. The tools' targets
and variables are in tools/README.rst.

The project needs the installed tools named in tools/README.rst, the ASAP7 platform under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off. Build output goes to build/.
