Transpose rework: from the window to the bands
==============================================

The first full pass did not route (runs/scan_restitch_and_congestion.rst): the window held every open pixel of a
step behind write multiplexers with up to eight lane sources, and global routing overflowed by 174,992 tracks over
the elbow. The transpose was rebuilt to the plan's "Transpose arrays": two 16-row bands through which the window
rows flow, a left bank, held rows and a carry, with the tile written back into the current stores and read from
there by the write-back. The plan was reviewed before the RTL (doc/design_review.rst, T1 to T12).

Commits e79e72a and 5f8961d, named below, were intermediate states of the rework that are not in the history. The
RTL and flow settings on which the later runs were made are those of commits 5ee49aa (RTL) and 7f4eb75 (flow
settings); synthesis, placement, clock tree and global routing of those were run again and gave the same figures
(68,191 instances, +44.6 ps after placement, 2,905 tracks of overflow), so those runs name these commits.

Bench
-----

Every bench run passes on the RTL of commit e79e72a at LANES = 6, 8 and 12, together with the new backlog run and
the bound assertions of the stores' in-place use (make bound-assertions). Simulation found four faults that the
review had not: a phase table whose entry past the last pass read the next phase, the write interlock of a store
taking the count of pending tiles below zero once a tile that sends none of its later rows had left the queue, the
held rows copied in the same cycle as the last result of edge 8, and the fill of the next macroblock landing in a
store into which picture-end flush steps were still writing tiles (the o2_pattern case). The last one gave the rule
that a macroblock's first beat waits until the macroblock before it has started, and that tile rows the write-back
does not send are not written. Two entry registers could not keep up with four-cycle overlap results (128.13
cycles per macroblock on the workload); four luma entry registers bring it to 113.71.

.. list-table::
   :header-rows: 1

   * - LANES
     - cycles_per_mb, workload
     - longest field step
     - longest frame step
   * - 6
     - 125.81
     - 128
     - 139
   * - 8
     - 113.71
     - 116
     - 123
   * - 12
     - 113.71
     - not probed
     - not probed

The longest steps come from make step-lengths (a probe bound into the bench) on the patterns, sweep, pictures and
workload runs. Before the rework the workload gave 96.16; the bands trade some throughput for local wiring, and
every step stays within 128 cycles at LANES = 8.

Synthesis
---------

Flat synthesis at the slow corner with LVT cells (runs synth-7 to synth-9 in runs.csv):

.. list-table::
   :header-rows: 1

   * - LANES
     - instances
     - cell area (um2)
     - flops
     - clock gates
     - estimated WNS (ps)
   * - 6
     - 63,291
     - 9,964
     - 16,614
     - 18
     - -100
   * - 8
     - 68,116
     - 10,649
     - 17,523
     - 20
     - -223
   * - 12
     - 72,766
     - 11,386
     - 18,814
     - 24
     - -139

No lane count comes near the planned 48,000 instances. LANES = 6 is nearest but its frame step is 139 cycles, over
the 128 that the requirements set, so LANES = 8 is kept. The units synthesized alone at LANES = 8 show where the
cells are (the flat netlist is smaller, since synthesis works across the units):

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cell area (um2)
     - flops
     - before (window, first synthesis)
   * - transpose arrays (olf_xpose)
     - 50,591
     - 7,505
     - 11,654
     - about 44,000
   * - row-buffer hub (olf_rowbuf)
     - 5,326
     - 834
     - 2,088
     - about 14,900
   * - write-back (olf_wb)
     - 1,449
     - 211
     - 412
     - about 11,500
   * - lanes (olf_lane, each of 8)
     - 1,148
     - 173
     - 282
     - about 1,000
   * - edge decoder and sequencer (olf_edge)
     - 3,880
     - 531
     - 894
     -
   * - pixel input (olf_in)
     - 958
     - 143
     - 277
     -
   * - register block (olf_regs)
     - 681
     - 98
     - 193
     -

The hub and the write-back lost 19,000 cells between them, as planned, but the transpose arrays did not shrink: the
band's 11,654 flops each carry a hold multiplexer (the band shifts and takes lane results on an enable, and only
the lane read registers are clock-gated), and each lane's read multiplexer chooses among 30 to 60 band positions
for each of its eight pixels. The count is recorded, not padded or cut. What the rework changes is the wiring: each
band register has at most four sources and a lane reads and writes only its own columns and rows.

Placement and global routing
----------------------------

The reworked netlist places with setup met at the slow corner, and its clock tree with hold repair at both corners
adds 1,508 hold buffers. Global routing was judged on the same netlist (RTL of e79e72a), from the flow of the first
pass (target density 0.90, flag store at the centre of the elbow) through the settings that the congestion map
called for:

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - overflow (tracks)
     - die above 100%
     - WNS after global route (ps)
   * - first pass, window RTL (groute-5)
     - density 0.90
     - 174,992
     - 23.0%
     - -341.1
   * - x1
     - density 0.90, flag store at the centre
     - 11,458
     - 1.9%
     - -8.7
   * - x2
     - density 0.70
     - 6,450
     - 0.8%
     - -6.9
   * - x3
     - density 0.60, routability target 0.85
     - 6,943
     - 0.8%
     - -2.8
   * - x4
     - density 0.70, flag store on the south edge
     - 8,749
     - 1.5%
     - +3.0
   * - x5
     - density 0.70, elbow blockage 70%
     - 6,165
     - 0.9%
     - +8.4
   * - x6
     - density 0.70, elbow blockage 60%, flag store on the south edge
     - 6,058
     - 0.7%
     - +11.3

The overflow fell by a factor of 29 with the same flow, which confirms that the window's wiring caused it. The
congestion map of x1 shows one hot region over the elbow, around the flag store, where the band datapath's 48,000
cells sit; the arms around the row buffers have free tracks. Spreading the cells (x2, x3) and moving the flag store
out of the datapath help only together with an elbow blockage (x6), and no trial reaches zero overflow. What is
left is the cell density of the transpose arrays: the band's hold multiplexers, the lanes' read multiplexers
(one input for each of 30 to 60 band positions per pixel), and an inverter behind almost every one of its 11,000
flops (DFFHQNx1 gives only QN). The next changes are in the RTL: fewer write paths into the band (clock-gated rows
in the Q array, where only shifts write), and fewer read sources per lane. Detailed routing was not started,
because the rule is zero overflow first.

The settings of x6 went into the flow (commit 5f8961d). On the netlist of commit 5ee49aa (68,191 instances, the
lanes' read multiplexers with one input per band position) the flow gives +69.3 ps after placement, +3.5 ps and
+2.3 ps of hold after the tree with 1,041 hold buffers, and 7,188 tracks of overflow (1.1% of the die) with -0.4 ps
of setup on global-route parasitics (runs place-8, cts-8, groute-6).

Six more trials on that netlist pushed the spreading further (runs groute-x7 to groute-x12): a 40% elbow blockage
with a target density of 0.70 gave 5,975 tracks, 0.55 gave 3,604, and 0.45 gave 2,905 (0.2% of the die above 100%),
with setup met on global-route parasitics; 0.50 gave 4,059, so the trend is not smooth. None reaches zero. The flow takes the settings of x12
(commit 7f4eb75): +44.6 ps after placement, +3.9 ps of setup and +4.1 ps of hold after the tree with 1,094 hold
buffers, and 2,905 tracks of overflow (0.2% of the die above 100%) with +11.7 ps of setup and -13.5 ps of hold on
global-route parasitics (runs place-9, cts-9, groute-7). The record of the runs that followed, which took the
overflow to 45 tracks by placement for routability around the chroma row buffers and routed the design, is
runs/band_routability.rst; the RTL change named above was not needed for that, and was not made.
