# olf

olf is the VC-1 overlap-smoothing and loop-filter block of a multi-standard video decoder. It takes reconstructed
4:2:0 macroblocks of interlaced frame and field pictures on a 128-bit stream, applies the conditional overlap smoothing
and the in-loop deblocking filter of SMPTE 421M, and streams the filtered pixels to the frame-store writer. It is built
flat on ASAP7 with a seven-layer metal stack (M1 to M7) at 1.06 GHz, with an AHB-Lite register block on a 400 MHz
fabric clock and seven SRAM macros.

![Routed layout of olf](doc/images/olf_layout.png)

The picture is the routed layout of run w (the RTL and flow of commit a991fc1, the ECO stage's database, which the
record run signoff-16 built from a clean checkout; made by `make doc-picture DOC_PICTURE_DEF=build/olf/eco/olf.def`).
The luma row buffers stand in the northwest arm, the chroma row buffers in the south arm around their hub channel,
the current-macroblock stores on the west edge of the elbow beside the band datapath, the flag store on the elbow's
south edge, and the northeast quarter is the notch left for the motion-compensation reference cache. The
global-route congestion map doc/images/olf_congestion.png (made by `make groute`; squares in the share of used
tracks, edges over the kept reserve in magenta), the static drop on VSS doc/images/olf_ir_vss.png (`make ir-map`)
and the placed design doc/images/olf_placed.png (`make picture`) are of the same run.

## Status

olf on main is the RTL of commit 49969fc with the flow of commit a991fc1, laid out as run w. It meets the targets
below but zero global-route overflow (7 tracks over the kept reserve), its cell count stands at 1.13 times the
estimate, and deviations D1 and D3 stand (under "Open"). The record run signoff-16 (`make signoff SIGNOFF_CORES=6
SIGNOFF_FLAGS=--record` on a clean checkout of a991fc1, 51 minutes with the project checks) ends in SIGNOFF PASS
with 27 checks passed (lock not applicable, since no locked limits stood beside that checkout) and wrote
runs/signoff.csv, and the project's own checks of the routed design pass 17 of 17. No release run was made of this
state, so release 1.2 (commit ae3d615) stays the last release; runs/mends_after_1_2.rst and
runs/clock_leaf_balance.rst record what changed since. The figures below are signoff-16's on run w unless a row
names another run; later commits change only documents.

| target | required | measured | run |
|---|---|---|---|
| throughput, worst edge pattern | at most 128 cycles per macroblock | 124.79 on the workload's I frame picture (sign-off bench and routed netlist); 124 cycles between consecutive macroblocks of a frame row, 117 of a field row (with overlap on every macroblock) at LANES = 8 | signoff-16, netlist-throughput; make step-lengths on 6a226c4 (same RTL) |
| overlap write to loop-filter read | at most 6 cycles | 4 cycles from an overlap write to the loop-filter read of that pixel on the routed netlist, 7 from the overlap read in frame pictures | signoff-16, netlist-throughput |
| core clock at SS with OCV | 943 ps | +66.4 ps setup in func (po_ready into u_current0's read enable), +214.5 ps in shift (TT +154.9 and +427.9, FF +203.4 and +551.4) | signoff-16 |
| hold at SS, TT and FF | met | +27.1 ps at SS, +16.5 at TT, +3.9 at FF (a row buffer word into u_rowbuf_luma_p1's write data), in func and shift; 507 cells at the ECO (429 ends, 74 inputs, and resized cells) | signoff-16, run w |
| cell count | about 48,000 (ceiling 96,000) | 54,399 cells at synthesis at LANES = 8 by the sign-off's count, 64,523 placed cells in the routed design | signoff-16 |
| clock gating | full clock gating | 554 clock gates in the RTL, 1,239 copies by location in the layout (675 of ICGx1 to ICGx5, 564 of the DC family), 22 of them behind a lift buffer | run w |
| power, workload at TT | cells' share at least 15% below 1.0's 31.7 mW | 76.2 mW, of which the sign-off's macro_power_mw is 55.6 mW: cells 20.5 mW, 35% below 1.0 (estimate: typical-only SRAM models) | signoff-16 |
| clock power, workload at TT | the sign-off's figure | clock_power_mw 8.68 mW, 2.0 mW above run v (6.66 mW) on the same workload: the DC gates load the tree more (plan, "Against earlier releases") | signoff-16 |
| SLVT share | at most 25% of instances | 3.86% of 64,523 logic instances (taps, fill and decap not counted) | check-vt of signoff-16 |
| outline | square L, notched northeast quarter; die at most 60,635 um2 | S = 246.24 um, die 60,634 um2 by the sign-off's count; pins, pin order and macro places those of 1.0 | signoff-16 goals |
| global routing | no overflow | 7 tracks over the kept reserve on 7 edges, all with free tracks (missed; run v: 14, release 1.2: 13) | groute of run w |
| detailed routing | no violation | 0 violations by the sign-off's checker and the router; LVS trace passes | signoff-16, run w |
| DRC | no marker | 0 markers; 137,970 markers in rules that stock blocks break too, not judged | signoff-16 |
| IR drop, static | at most 3% | 2.26% on VDD, 2.17% on VSS at 76.2 mW (estimate, as power) | signoff-16, ir-map |
| clock | the sign-off's bars; 20 ps between launching and capturing registers | sign-off: port skew 14.7 ps, clock-pin slew 39.7 ps at TT, latency 320 ps at SS, skew 26.1 ps by its count; register pairs of timing paths: clk 17.8 / 13.9 ps at SS and 12.4 / 12.5 ps at FF (early / late capture), hclk at most 1.7 ps | signoff-16, check-clock |
| clock tree | at most 380 ps mean insertion at SS, no register more than 10 cells from the clk pin | deepest register 9 cells from the clk pin (43 registers); insertion 305.7 to 330.2 ps at SS (mean 317.1) and 181.5 to 199.4 ps at FF (mean 189.2); macro clock pins 57 ps ahead at SS, 35 at FF | clock stage of run w; check-clock of signoff-16 |
| M6 and M7 strap tracks | at most 20% and 30% | 18.9% and 28.3% | check-routed-floorplan of signoff-16 |
| scan | every flop but the synchronizers on a chain, shift through every chain | 15 chains of 1,152 and 1,153 flops on clk and one of 136 on hclk, 17,426 flops shifted with no mismatch on the routed netlist | signoff-16, scan-shift |
| scan enable | a planned tree of bounded depth, timed in shift | 5 buffer levels (6 nets from the port), fanouts 48, 12 and 6; timed in shift by the sign-off with clk and hclk related; from scan_en at SS +6.13 ns setup, at FF hold +206.0 ps into clk and +384.2 ps into hclk registers | signoff-16, make scan-enable-timing on its SPEF |
| the lanes' overlap path | no worse than release 1.1 (+113.4 ps at SS) | +264.9 ps (first stage) and +132.4 ps (second; 1.1: +113.4 and +134.9) at SS | make overlap-path on signoff-16's SPEF |
| bench coverage | 90% of lines and branches | 100% of lines, 99.52% of branches | signoff-16 |
| mutants | the sign-off's bars | 96.7% caught, control 90.0%; survivors 9, 93 and 98 | signoff-16 |

## What is closed and open

Closed: the specification with the band transpose, the clock-gated arrays and the clock structure (doc/plan.rst,
doc/interface.rst), their reviews (doc/design_review.rst), the reference model and its self-test, the RTL at full
size, the self-checking testbench with twelve sign-off runs (36.8 s together in signoff-16), the bound assertions in
every bench run, the queue probe, the planted clock-gate faults (make gate-faults), constraints for func and shift
with scan_en timed in shift, the seven-layer stack script, synthesis, the layout flow to a routed database with an
ECO stage and a GDS, detailed routing with no violation, DRC, IR drop, the scan-enable tree, the clock structure
with its leaf balance and level guard, the clock pair skew, layout runs that repeat byte for byte, the equivalence
check, coverage and mutants, the hand-off views with their own check, tb/run_lanes.sh at LANES = 6 and 12 (every run
passes), and the project's 17 checks of the layout.

Open:

* Deviation D3: in P and B interlaced frame pictures, the field-stride subblock edges at luma line 12 and chroma line
  4 need twelve open lines, and the row buffers hold eight. olf filters them with A1 taken equal to A2, which can
  differ from the standard where A1 is the smaller, and a decoder carries those pixels into every picture predicted
  from them. An exact filter needs either four more lines per column (131,072 bits, two more 256x256 row buffers,
  and four more band rows) or A1 itself kept from the row above (5 bits for each of 64 columns and parities per
  macroblock column, 40,960 bits at 2048 pixels). The four row buffers and the flag store are full at that width,
  so neither fits the memory list of the requirements. The case d3_pattern checks the deviation's own result.
* Global routing: run w ends with 7 tracks over the kept reserve on 7 edges, all with free tracks (run v: 14,
  release 1.2: 13). No run aimed at the overflow itself. Detailed routing has no violation.
* Clock pair skew on other placements: the same scripts on placement seeds 4, 5 and 6 of the same netlist read 18.3,
  14.3 and 18.5 ps at SS, and the forms of the balance tried on the way moved single placements by up to 4 ps, so
  the margin to 20 ps is a few ps, not a guarantee (runs/clock_leaf_balance.rst). The balance times the leaves on
  global routes, which follow the extraction at the leaves but less well above them.
* Clock power: the DC gates that drive the large gate copies load the tree 2.7 times more than ICGx5, and the clock
  takes 8.68 mW against run v's 6.66 mW on the same workload. Without them the pair budget was missed on one of four
  placements.
* Hold margin: the ECO keeps 10 ps of hold in hand by its own extraction, and 10 ps at each input without the input
  drivers, and the sign-off reads +3.9 ps at FF on a row buffer's write data input. A parent's flat timing can read
  a block's inner hold a few ps worse than the block alone.
* The cell count, 54,399 at synthesis, is 1.13 times the estimate of 48,000: the lanes' read multiplexers are as in
  1.0 ("Reads" in the plan).
* LANES = 6 misses 128 cycles in both picture structures: 140.93 cycles per macroblock on the workload, and up to
  155 cycles between macroblocks in frame pictures with overlap on only some luma blocks, where the chroma band sets
  the step. The requirements accept about 170 cycles at six lanes. The workload is the worst pattern at LANES = 8
  and 12 only.
* The ordering loop: in frame pictures a loop-filter read comes 7 cycles after the overlap read of its pixel (4
  after the write, which the requirement measures), and a pixel smoothed as its row enters can wait 12 to 48 cycles
  for the rest of its band (finding T7).
* Deviation D1: overlap smoothing works on clamped 8-bit input, so a sample that reconstruction clipped within two
  pixels of a smoothed edge can give a result that differs from the standard (finding O4). Closing it needs wider input
  samples and more row storage than the interface and memory list give.
* The filter rules were checked against the project's reference model only, not against conformance bitstreams.
* Mutants that survive the bench in signoff-16: 9, 93 and 98 (the numbers follow the RTL). 9 is the first-request
  synchronizer of the register block left without reset (u_regs.u_cfg_first_sync), not reachable with scan_en low.
  98 is the enable tables registered in every run cycle, held by the bound assertion tables_hold. 93 inverts 'load
  && half' in the row buffer's write column register (u_rowbuf.write_mbx and write_pair), which then loads in every
  cycle but that of a line's second half and keeps the address of the cycle before; make write-address-probe (run
  again on a991fc1, same RTL: every second-half load of the four macros has the address of the cycle before in all
  twelve runs) counts those loads, so in those runs the mutant writes to the right place, and that the address is
  stable there for every input is not proved.
* The queue sweep of the seed-1 stalls run reaches the push-and-pop cycle at one offset of each window; make
  queue-probe (in CI) fails if a change of latency moves it off.
* The bench's drive delays run one after another in Verilator, so a fault of the bench's own timing can show only in
  the four-state simulator, which runs the bound assertions and tb/run_lanes.sh.
* The workload sweep that found the worst pattern ran from scripts outside the repository; make step-lengths reads
  the committed probe's figures.
* The twelve bench runs took 36.8 s together in signoff-16 and 40.6 s in signoff-15 on the same bench, near the 40
  s within which the sign-off's gatesim and mutants checks stay practical; the time follows the machine's load.
* After hresetn alone, software cannot tell whether the picture that had not yet raised cfg_taken has its copy. The
  interface specification makes it hold the pixel source at a picture boundary until CONFIG is written again, or
  reset the core too.

## Release 1.2

Release 1.2 is the RTL of commit 3116fbf (unchanged since release 1.1) with the flow of bb740ec, recorded by
signoff-13 and released by signoff-14 on ae3d615. Each figure names its run; 1.1's are signoff-9 and run n unless named.

| figure | release 1.1 | release 1.2 | runs |
|---|---|---|---|
| clock gates in the layout (largest) | 554 (576 registers, the lane read gate) | 1,160 copies of the 554 RTL gates (24 registers) | run n; clock stage of run t |
| cells from the clk pin to a register | 13 to 17 | 8 (4,861 registers) or 9 (12,456) | run n; clock stage of run t |
| clk insertion at SS, mean (range) | 540 ps | 351.2 ps (339.2 to 361.4) | signoff-9; check-clock of signoff-13 |
| clk insertion at FF, mean (range) | not recorded | 210.9 ps (200.8 to 221.7) | check-clock of signoff-13 |
| clock tree buffers | 3,183 | 505 built (134 BUFx12, 162 BUFx8, 209 BUFx4; 13 of them hclk's), 2 in the head, 9 macro feeds, 9 macro clock buffers | run n; run t |
| clock_power_mw on the workload at TT | 8.18 mW | 6.91 mW (-15.5%) | signoff-9, signoff-13 |
| power on the workload at TT (cells' share) | 75.8 mW (20.2) | 74.4 mW (18.8) | signoff-9, signoff-13 |
| hold cells at the tree / at the ECO | 2,226 / 1,142 | 775 / 342 | runs n, t |
| clk pair skew at SS / FF | 25.8 / 21.4 ps | 19.9 / 16.8 ps | check-clock of signoff-9, signoff-13 |
| setup at SS, func / shift | +35.8 / +316.5 ps | +56.1 / +331.6 ps | signoff-9, signoff-13 |
| the lanes' overlap path at SS | +113.4 ps | +127.4 (second stage; first +158.9) ps | flow timer on each run's SS parasitics |
| hold at SS / TT / FF, func and shift | +30.2 / +17.6 / +10.7 ps | +23.9 / +14.7 / +8.1 ps | signoff-9, signoff-13 |
| placed cells, sign-off's count | 68,618 | 64,860 | signoff-9, signoff-13 |
| global-route overflow over the reserve | 18 tracks | 13 tracks | runs n, t |
| cycles per macroblock on the workload | 113.71 | 113.71 | signoff-9, signoff-13 |

The scripts, not the placement, set the tree's shape: the released clock stage on run m's netlist (commit 4cb44ae,
run r-m) puts the registers 8 (16,752) or 9 (728) cells from the pin, at a mean of 350.6 ps at SS and 209.2 ps at FF,
against 351.2 and 210.9 ps on the release netlist (run r), and its pair skew reads 19.9 ps at SS and 19.1 ps at FF.
Release 1.1's scripts gave 7 to 11 levels on run m's netlist and 11 to 17 on run n's.

Run r (commit 60b9652) is the same layout with the ECO's hold margin at 5 ps: its record run signoff-12 ended in
SIGNOFF PASS with 27 checks passed and the project's checks 17 of 17, clock_power_mw 6.91 mW (15.5% below
signoff-9), and +4.2 ps of hold at FF. Run t keeps 10 ps of hold in hand at the ECO (321 delay cells) and gives a
delay cell to each of the 21 register pins that an input reaches with less than 5 ps of hold as the hand-off models
see it, without the input drivers; the tree and placement are run r's (runs/release_1_2.rst, "Hold at the ECO and
the hand-off").

The release run signoff-14 (`make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release` on a clean checkout of ae3d615,
which holds signoff-13's runs/signoff.csv, with the locked limits beside it, 50 minutes) ends:

```
PASS  lock         3 of 3 items passed, 0 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS olf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
project checks: 17 passed, 0 failed
```

So release 1.2 is signed off by the sign-off command under the release bars, with nothing open in signoff/pending,
and its figures equal signoff-13's; its routed DEF is byte for byte signoff-13's. Release 1.2 freezes at commit
ae3d615: the RTL of 3116fbf and the flow of bb740ec. Later commits change only documents.

The outline, pin places, pin order and macro places are those of 1.0: the floorplan and pin scripts are unchanged,
and the sign-off's goals check holds the die to the outline of the freeze. The RTL and the bench are those of release
1.1. The bench, coverage and mutants are signoff-13's; the scan shift through every chain and the four-state reset
on the routed netlist are among its project checks; the bound assertions and the planted gate faults run in `make
ci`; tb/run_lanes.sh was not run again in this release, since neither the RTL nor the bench changed. The gate copies
are made by the clock stage from the cells of olf_clock_gate and share their enables, so no new gate needs a planted
fault, and the sign-off's equiv and rtl checks compare the routed netlist, copies and all, with the RTL. Missed in
this release: zero global-route overflow (under "Open" above).

## Release 1.1

Release 1.1 is the RTL of commit 3116fbf with the flow of fc6cdcf, recorded by signoff-9 at 57eaee3 and released by
signoff-10 (`make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release` on a clean checkout of 57eaee3, the locked limits
beside it), which ended in SIGNOFF PASS with 29 checks passed; its project checks read 15 of 16 (check-clock failed,
25.8 ps at SS and 21.4 ps at FF). Against release 1.0 (signoff-6, run i) it put the transpose arrays behind 554 clock
gates, cut the cells' power from 31.7 to 20.2 mW and the instances at synthesis from 68,184 to 54,458, took the lanes'
overlap path from +49.1 to +113.4 ps with a carry-save first stage, and timed scan_en in shift; its tree had 3,183
buffers and 2,226 hold cells. runs/release_1_1.rst records its runs. `make signoff` on a checkout of 57eaee3 rebuilds
it.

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

## Hand-off to chip integration

`make handoff` builds the views that chip integration receives into build/handoff, from the ECO stage's routed
database: the GDS on the seven-layer layer map (the SRAM and register-file macros are empty cells of their names,
which integration fills with their layouts), a LEF abstract of the L with the notch left free, Liberty models at SS,
TT and FF with clk and hclk, the netlist, SPEF, the SDC of each mode, the pin order and supply pins as CSV, and the
stack script. Each model is written in a session of its own corner, from olf_func.sdc without set_driving_cell, and
the session reads the wires before the constraints, as the sign-off does. `make check-handoff` places the abstract in
a parent outline on the seven-layer stack with a stand-in in the notch, holds the pin order to the DEF, compares
every port's figure in the models with flat timing of the routed block, and fails on a negative setup or hold slack
in a model's session; `make test-check-handoff` must see it fail on an abstract with an M8 pin, on a model without
hclk and on a model session with a negative hold slack. doc/integration.rst describes the views, the pins, the supply
straps, the notch and the figures that rest on the SRAM models, which are estimates.

On run w, `make handoff check-handoff test-check-handoff` on the clean checkout of a991fc1 after signoff-16 passed:
476 pins and 398 supply pins equal to the DEF, 874 of 874 pin shapes read by the parent on M1 to M7, no olf shape in
the notch or outside the L, every port's figure in the SS, TT and FF models within 0.7 ps of flat timing, and the
model sessions' worst hold +18.80 ps at SS, +16.40 at TT and +10.01 at FF (setup +61.00, +160.05 and +208.49 ps). All
three bad views failed. Each model is written in a session of its own corner. The top module's ports are unchanged,
so the abstract's outline, pins and pin order are those of 1.0.

For release 1.2, `make handoff check-handoff test-check-handoff` on the release layout (the clean checkout of ae3d615
after signoff-14) passed, as it had on run t built in a working checkout: 476 pins and 398 supply pins equal
to the DEF, 874 of 874 pin shapes read by the parent on M1 to M7, no olf shape in the notch or outside the L, no pin
off the outline's edges, every port's setup, hold and clock-to-output in the SS, TT and FF models within 0.6 ps of
flat timing (tolerance 5 ps), and the model sessions' worst hold +6.13 ps at SS, +9.06 at TT and +8.85 at FF (setup
+53.24, +160.33 and +208.00 ps). All three bad views failed. On run s, before the ECO took the inputs' hold as the
models see it, the same check failed on the SS and TT sessions (-0.66 and -0.16 ps at scan_in[4]'s chain head). The
pin, floorplan and power-grid scripts, olf_func.sdc and the top module are unchanged since 016406b, so the abstract's
outline, pins and pin order are those of 1.0.

Release 1.1 (run n): the same check passed, every port's figure within 0.8 ps of flat timing. Its FF model's
session, which then read the constraints before the wires, reported -0.02 ps of hold on scan_in[0] into its first
chain register, where the sign-off read +10.7 ps as the block's worst hold at FF; release 1.2's sessions read the
wires first. Release 1.0 (signoff-6's layout): passed, every port's figure within 0.6 ps.

## Building and testing

The test command is `make ci`. It runs the model's self-test, the sign-off command's lock, design, bench, mutant and
coverage checks, the four-state reset simulation, every bench run and the backlog run with the bound assertions,
the queue probe (make queue-probe), the planted clock-gate faults (make gate-faults), synthesis, floorplan and placement with their guards, the floorplan
check and its mutation test, scan shift, four-state reset and throughput on the placed netlist with their tests on
broken netlists, the SLVT share and its test, the equivalence check of the placed netlist and the sign-off command's
early check, and ends with a line `N passed, M failed`. CI does not route.

`make signoff` builds everything from a clean checkout to the GDS (synthesis, floorplan, placement, clock tree,
global and detailed routing, fill, the ECO stage, stream), checks the IR feed points in signoff/olf_power.toml against
the routed design, runs `signoff run signoff/olf.toml` and then the project's 17 checks of the routed design (`make
project-checks`: the routed floorplan, scan shift, four-state reset and throughput on the routed netlist, the GDS,
the clock pair skew, the SLVT share, the IR map, and the level guards of the scan-enable and clock trees, each with
its test on a bad input). `make signoff SIGNOFF_FLAGS=--record` also writes runs/signoff.csv. The layout took about
2 minutes from floorplan to ECO for run w on four to eight threads (flow/settings.tcl pins the thread counts), and two
runs give identical DEFs. By
default the whole sign-off run takes its checks one at a time (SIGNOFF_CORES = 1): its RTL check reads the design in
about 18 GB and the mutants check's proofs take up to 28 GB, and side by side they ran out of the machine's 47 GB
(runs/signoff_band.rst). The record and release runs of 1.1 and 1.2 and signoffs 15 and 16 ran six jobs with 40 GB
of swap added to the machine, in 38 to 55 minutes. CI's sign-off checks, which leave out the RTL check, run four jobs.

Other targets: `make stack` (the seven-layer stack from the installed kit), `make synth`, `make place`, `make cts`,
`make groute`, `make route`, `make eco`, `make gds`, `make handoff`, `make check-handoff`, `make ir-map`, `make
picture`, `make check-floorplan`, `make check-clock`, `make test-clock-levels`, `make equivalence`, `make early`,
`make bound-assertions`, `make queue-probe`, `make step-lengths`, `make doc-picture`, `make scan-enable-timing` (scan_en's setup and
hold in shift on the last whole sign-off's parasitics), `make overlap-path` (the lanes' overlap stages at SS on the
same parasitics), `make write-address-probe`. `tb/run_lanes.sh` runs the bench at LANES = 6 and 12. The tools'
targets and variables are in tools/README.rst.

The project needs the installed tools named in tools/README.rst, the ASAP7 platform under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off. Build output goes to build/.
