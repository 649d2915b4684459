After release 1.2: three RTL mends, the worst-pattern workload and the bench's checks
=====================================================================================

Release 1.2 (RTL 3116fbf, layout run t) had three faults that legal input at the ports reaches, a bound assertion
that was wrong, a throughput workload that was not the worst pattern, an AHB engine in the bench that lost
transfers, and bound assertions that never ran with output stalls. This record covers what each was, what changed,
and the new layout and sign-off. Deviation D3 stays, for the reason below.

The RTL faults
--------------

Picture end with the output stalled. At a picture's end the steps (W-1, H-1), (W, H-1) and (0, H) use one store.
The exits take the new step's own tile off the store's pending count when it shares the store, and they did so
from the step's first cycle, while the tile is pushed in the cycle after go and shows in pending0/1 a cycle later.
In that first cycle the older unsent tile looked sent, and a row of (W, H-1) was written over the first beat of
(W-1, H-1). A flop cleared at go and set by tile_push now gates the step's tile off the count, for luma and chroma
(edfb084). The input's fill has no such lag, because it writes a store only after the macroblock there has been
taken and the next step has started. The sweep run now holds the output at the end of five 3 x 1 pictures for 160
to 400 cycles. On 3116fbf four of the five come out wrong:

::

  FAIL: small_pictures#0 beat 16: expected data=eaebecedf0f3eff4f7fafbfafcfeffff ... x=24 y=0,
        seen data=040306070c0d0d0df7fafbfafcfeffff ...

Events held until the next CONFIG write. A code-1 error was placed by stepping a copy of the core's take position
one macroblock a cycle, and a step past the picture's last macroblock was held until the next CONFIG copy. A second
error collected while the first one's transfer was open could not step, so every pending event, picture_done
included, waited for the next CONFIG write, and was then placed with the next picture's geometry. The input now
keeps a code-1 flag with each current store, and the core reports it at the macroblock's step start with its own
count, as it reports code 3 (49969fc). The input_errors run gains cases in which software writes the next CONFIG
only after it sees picture_done, and cases of two errors in one macroblock, in consecutive macroblocks and across a
picture boundary. On 3116fbf all of them fail, for example:

::

  FAIL: two errors in the next picture's macroblock: 100 hclk cycles after the last beat, STATUS
        00060003 (expected count 7), IRQ_STATUS 00000004
  FAIL: errors after a 1 x 2 picture: event 2 reads ERR_INFO 00020001, expected 00000001

The bound assertion queue_push_pop_apart claimed that no tile is pushed in the cycle in which the head tile leaves.
With output stalls that cycle occurs, and the write-back's branch for it keeps the queue in order. Three properties
replace it: a push only with room, a pop only with a tile queued, and the popped tile being the oldest pushed, held
against a copy of the queue. Each was seen to fire on a broken RTL. The seed-1 stalls run now holds a step and the
queue's head against each other and releases them at swept offsets, so that the branch is taken with one and with
two tiles queued. make queue-probe counts those cycles and fails without them:

::

  stalls seed 1: FIGURE queue_push_pop one 1 two 1 three 0

Mutants 92 and 109 of release 1.2, both in that branch, are now caught by that run (signoff-15: 96.7% caught, control 90.0%, survivors 9, 93 and 98).

Deviation D3 is not mended. An exact D3 edge needs A1 of lines 4 to 10 of the frame macroblock above, after the
row's horizontal edges and before its vertical ones, in the step of the row below. Keeping the four lines takes
131,072 bits (two more 256x256 row buffers) and four more band rows. Keeping A1 itself, clipped to 31, takes 5 bits
for each of 64 columns and parities per macroblock column, 40,960 bits at 2048 pixels. The four row buffers and the
flag store are full at that width, and the current stores hold one macroblock, so neither way fits the memory list
of the requirements. d3_pattern keeps its expected output with A1 taken equal to A2, and the model's self-test
shows the difference from the standard (16 of 24 D3 pictures differ).

The bench's checks
------------------

The AHB engine drove each address 100 ps after the call and took the next rising edge of hclk as the end of the
first address phase. A batch started less than 100 ps before an edge, as from a process on clk, lost its first
transfer without an error. That was the cause of the input_errors failure at LANES = 6 in tb/run_lanes.sh. The
engine now skips the edges up to the moment the first address is on the bus (0a559db), and the registers run writes
and reads IRQ_ENABLE from batches started 50 ps before an edge, which fails the old engine in the four-state
simulator.

make bound-assertions ran five runs (patterns, bus_reset, core_reset, workload and backlog). It now runs every
plusargs entry of design.json and the backlog run, thirteen runs in all, the stalls runs among them. On 3116fbf
with the old properties it fails the stalls runs (queue_push_pop_apart), the sweep run (exit_after_drain) and
input_errors.

The new tests took the twelve runs from 59 to 78 s in the sign-off bench, where gatesim and mutants repeat them. The
reset sweeps were cut to smaller pictures and fewer trials (core_reset 110 to 32, bus_reset 84 to 36), each still
reaching both outcomes at every boundary, and the runs take 35 s, or 40.6 s with the new workload (signoff-15), just over the 40 s that the sign-off asks for.

The workload
------------

The workload was a P field picture, intra macroblocks with overlap in a checkerboard with inter 4x4 macroblocks,
113.71 cycles per macroblock. A sweep on the RTL (four-state simulator, 120 x 2 pictures unless named, input
always valid and output always ready) measured the period between consecutive steps of a row and the cycles per
macroblock of a row with its flush:

.. list-table::
   :header-rows: 1

   * - pattern, LANES = 8
     - step
     - period
     - per macroblock over a row
   * - frame, every macroblock intra with overlap (any type, field transform or not)
     - 123
     - 124
     - 124.79
   * - frame, intra with overlap in a checkerboard with inter 4x4
     - 123
     - 124
     - 121.34
   * - frame, lower luma blocks intra with overlap
     - 119
     - 120
     - 120.83
   * - frame, overlap off or all inter
     - 116
     - 117
     - 117.84
   * - field, lower luma blocks intra with overlap
     - 117
     - 118
     - 118.62
   * - field, every macroblock intra with overlap
     - 116
     - 117
     - 117.69
   * - field, checkerboard (the old workload)
     - 115
     - 116
     - 113.71
   * - field, overlap off or all inter
     - 108
     - 109
     - 109.72

216 pictures of macroblocks alike in each block's coding, every ordered pair of the 32 luma block patterns in one
120 x 9 picture, and 56 random pictures gave no frame period over 124 and no field period over 118. The slots of F1
and F2 are fixed per structure, so only the shifts grow, and only with overlap on entering rows. The workload is
now a 120 x 2 I frame picture with overlap on every macroblock, followed by the old field picture for the activity
of horizontal overlap and subblock edges (bccd7fd). Its figure is 124.79 at LANES = 8 and 12 and 140.93 at 6. At
LANES = 6 the worst pattern differs: with overlap on only some luma blocks the chroma band sets the step, up to 155
cycles in frame pictures and 142 in field pictures.

The sweep's scripts and probes ran from a build folder and are not in the repository. make step-lengths, on the
committed probe, reads a longest period of 124 (frame) and 116 (field) on the workload run.

On the frame workload the overlap monitor of the netlist throughput check failed. A step whose one vertical overlap
edge is column 16 reads the pixel 4 cycles after the overlap write and 7 after the overlap read, and the monitor
held both distances to 6 cycles. The ordering loop is the distance from the write, as the plan and its review define
it, so the monitor now holds that to 6 and reports the other (b6660de).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS, flow (ps)
     - hold, flow (ps)
     - cells at the ECO
     - overflow
     - sign-off worst hold at FF (ps)
   * - u
     - the mended RTL, flow of release 1.2
     - +50.2
     - +10.0
     - 202 (177 ends, 25 inputs)
     - 14 tracks
     - +5.1 (pi_side[3] into u_in.side0[3])
   * - v
     - 10 ps of input hold at the ECO (8d2fcaa)
     - +50.2
     - +10.0
     - 337 (177 ends, 160 inputs)
     - 14 tracks
     - +7.8 (an inner path of the chroma band)

Run u's partial sign-off (timing, equivalence, structure, crossings, size, the layout checks, DRC and LVS) passed, with +54.0 ps of
setup at SS and +5.1 ps of hold at FF. The sign-off's input paths read 5 ps below the flow's, so the ECO now gives
each input 10 ps of hold without the input drivers. Run v is the layout of the record run.

Whole sign-off
--------------

signoff-15 is `make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record` on a clean checkout of 6a226c4, which rebuilt run
v's DEF byte for byte in 38 minutes:

::

  PASS  mutants      2 of 2 items passed, 1862 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS olf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  FAIL check-clock
  FAIL clk pair skew 20.9 ps, capture early, launch u_xpose.g_chroma_band[9].g_plane[1].g_column[0].q[0]$_DFF_P_, ...
  FAIL clk pair skew 26.4 ps, capture late, launch u_xpose.g_luma_band[6].g_column[1].q[0]$_DFF_P_, ...
  project checks: 16 passed, 1 failed ( check-clock )

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-13 (release 1.2, run t)
     - signoff-15 (run v)
   * - bench_cycles_per_mb
     - 113.71 (field workload)
     - 124.79 (frame workload)
   * - setup at SS, func / shift (ps)
     - +56.1 / +331.6
     - +53.9 / +176.6
   * - hold at SS / TT / FF (ps)
     - +23.9 / +14.7 / +8.1
     - +24.8 / +15.1 / +7.8
   * - cells at synthesis / placed
     - 54,451 / 64,860
     - 54,399 / 64,614
   * - power / macros / clock (mW)
     - 74.4 / 55.6 / 6.91
     - 74.1 / 55.6 / 6.66
   * - IR drop VDD / VSS
     - 2.36% / 2.28%
     - 2.56% / 2.14%
   * - clk pair skew SS / FF (ps)
     - 16.8, 19.9 / 14.3, 16.8
     - 20.9, 26.4 / 21.1, 26.1
   * - overflow over the reserve
     - 13 tracks
     - 14 tracks
   * - coverage, lines / branches
     - 99.47% / 99.05%
     - 100% / 99.52%
   * - mutants, all / control
     - 96.7% / 80.0%
     - 96.7% / 90.0%

The power figures come from different workloads and do not compare. check-clock's pairs over 20 ps are neighbours
in the transpose bands. check-clock reads the registers' insertion from 340.9 to 372.2 ps at SS (31.3 ps, the
latest in u_xpose.g_held[3]) and 201.9 to 232.4 ps at FF, where run t spread over 22.2 ps at SS. The clock stage's
scripts are release 1.2's and the placement is new, and no run of this state aimed at the skew or read why the
registers spread further, so it stays open.

make handoff check-handoff test-check-handoff on the same checkout passed: 476 pins and 398 supply pins equal to the
DEF, 874 of 874 pin shapes read by the parent, every port's figure in the SS, TT and FF models within 0.6 ps of flat
timing, and the model sessions' worst hold +12.04, +12.38 and +9.97 ps (setup +54.18, +159.02 and +208.31 ps). All
three bad views failed.

tb/run_lanes.sh on 6a226c4 passes every run at LANES = 6 (140.93 cycles per macroblock on the workload) and LANES =
12 (124.79), input_errors included. make bound-assertions passes its thirteen runs, and make queue-probe reads one
1, two 1.

Not run: a release run with the locked limits beside the checkout, make scan-enable-timing and make overlap-path on
signoff-15's parasitics, and make write-address-probe.
