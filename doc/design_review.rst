olf design review
=================

The plan was reviewed before design work by readers who had no part in it and got only the requirements and the
plan. They worked concrete cases through it (ordinary operation, limits and mode changes, budgets) and reported only
faults they could show. The plan was then fixed. Each row names the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - P field picture, Cb block of macroblock x inter with a 4x8 transform, x+1 inter, PQUANT 12. The subblock
       edge at chroma column 4 must follow the block edge at column 8 of step x+1 and writes column 3, but chroma
       columns up to 3 had already been sent with step x (203 sent where 204 is right).
     - serious
     - Within each loop-filter direction all 8x8 edges come before subblock edges. Chroma leaves one macroblock late
       in both directions, and the left bank holds all eight chroma columns.
     - model self-test (step model against picture model) and the bench case o1_pattern
   * - O2
     - P field picture, 8x4 transform in block 2 with the lower subblock coded. The subblock edge at line 12 must
       read line 15 after the edge at line 16 and writes line 11, which had already been sent.
     - serious
     - Eight luma lines stay open, and a field picture uses both parity buffers for its one field. The plan derives
       the open depth of field-transformed macroblocks and reports the one pattern that needs more (deviation D2).
     - bench cases o2_pattern, frame_mixed and field_pair, and the D2 derivation in the plan
   * - O3
     - 1920-pixel picture, po_ready low for the first eight cycles of step 6. With two left-column banks the filter
       overwrites columns that step 5's tile still needs.
     - serious
     - The final tile is copied into a tile register, and the copy waits until the write-back has sent the previous
       tile, so the window is never reused early.
     - bench run with output backpressure at every step phase
   * - O4
     - Intra overlap edge where reconstruction clipped a sample: unclamped 228, 262, 148, 148 gives 218, 238, 172,
       158, and the clamped input 228, 255, 148, 148 gives 218, 232, 171, 158.
     - serious
     - None within the interface: the input is 8-bit and the memory list is fixed. The plan states the condition
       as deviation D1, and the README lists it as open.
     - model self-test case that shows the difference
   * - O5
     - Step (x, y) filters edges of macroblock (x-1, y-1), whose flag-store word was overwritten in step x-1.
     - minor
     - The edge decoder keeps the word read in the previous step as the above-left word.
     - bench case corner_above_left
   * - O6, L2
     - The first step of a row and the row-end flush send eight real pixels in a 16-pixel beat. At 2048 pixels po_x
       cannot name column -8, and the flush beat writes past the picture.
     - serious
     - po_keep marks the real halves and po_x names the first real column.
     - bench checks of every beat's po_keep and po_x, widths 1, 120 and 128
   * - O7
     - LANES = 6 splits a segment across two issue cycles, so three lines miss their decision.
     - minor
     - A segment is never split.
     - bench at LANES = 6, 8 and 12 (tb/run_lanes.sh)
   * - O8
     - "P4 and Q4 written" names the wrong pixel under a P and Q naming.
     - minor
     - The standard's names are used: P1 to P8, P4 and P5 written.
     - reference model
   * - L1
     - A top field followed by its bottom field, or a width change between pictures: one configuration copy serves
       both the new picture's input and the old picture's flushes. After a core reset alone, the next picture runs
       with the reset configuration.
     - serious
     - The core asks for a copy of CONFIG at each first macroblock of a picture, and the copy travels with the
       picture through every step and flush. A status bit and an interrupt say when the next values may be written.
     - bench runs with a field pair, a geometry change, and a core reset alone followed by a picture with no
       register writes
   * - L3
     - AHB-Lite transfer on the first hclk edge after hresetn rises: a reset synchronizer would hold the register
       block two more cycles and drop the write with OKAY.
     - serious
     - The register block uses hresetn directly as a synchronous reset, timed like the other AHB inputs.
       hreadyout is 1 and hresp OKAY during the reset.
     - bench access in the first cycle after hresetn, and the AHB port budget on hresetn in the SDC
   * - L4
     - Registers with an asynchronous reset map to DFFASRHQNx1, which has no scan version, so the control logic
       would stay off the chains.
     - serious
     - Registers reset synchronously through D. Only synchronizer flops use DFFASRHQNx1, and they stay off the
       chains.
     - chain check in the floorplan check script, and the scan shift simulation (first full pass)
   * - L5
     - Width of one macroblock: step (0, y+1) reads the above lines before row y's open lines are written.
     - serious
     - Steps never overlap, and each step finishes its row-buffer writes before the next step reads.
     - bench case width1 with output backpressure
   * - B1
     - IR drop with feed only at the M7 strap ends on the north and south edges: about 27 mV (3.9%) with 10 mW of
       logic against a 21 mV limit.
     - serious
     - The grid is fed on every outline edge, at the M7 and M6 strap ends, which computes to 1.5 to 1.9% with 20 mW.
     - sign-off IR analysis with those sources, and the strap-share check (first full pass)
   * - B2
     - The second chroma row buffer's 523 pins face its neighbour's back, and a 15-um channel shared by two pin edges
       holds 892 tracks for 1,046 wires.
     - serious
     - Channels of 15 um for one pin edge and 31 um for two. The chroma pair stands pin to pin around a 31-um hub.
     - global-route congestion map and overflow
   * - B3
     - The plan counts at most 192 lane lines per macroblock, while the requirements' figures imply about 1,024
       lane-cycles.
     - serious
     - No change to the target. The plan derives the exact step length, and the bench measures it.
     - bench workload run (FIGURE cycles_per_mb), and the bench at LANES = 6 and 12
   * - B4
     - About 7,000 hold buffers on the 1,421 macro inputs are missing from the area budget.
     - minor
     - Added to the area budget (about 500 um2, 1.4 points of utilization). LANES is chosen on synthesized
       instances.
     - cell and area count after clock tree and hold repair (first full pass)

Review of the window architecture
---------------------------------

The first implementation plan replaced the plan's store-based transpose registers by a register window with a tile
register, so it was reviewed again in the same way, by a reader with only the requirements and the revised plan. The
reader simulated the step schedule against a picture-order filter on random pictures from 1x1 to 6x5 macroblocks and
found it sound for progressive and field pictures. The faults below were found in the rules for interlaced frame
pictures and in the control plan. The rules for interlaced frame pictures were checked against the filter order of a
widely used open VC-1 decoder, since the standard's own conformance material is not available to the project.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - I frame picture, frame macroblocks, intra with overlap: the plan smoothed the horizontal edge at line 8, and
       a column 0, 0, 0, 8 became 1, 1, 0, 7. Horizontal edges of interlaced frame pictures are not smoothed.
     - serious
     - Horizontal overlap (pass P2) is off in frame pictures.
     - model self-test, bench case intra_overlap
   * - R2
     - Frame picture, two frame macroblocks. The edge at line 16 changed lines 15 and 16 where the standard filters
       within each parity and changes lines 14 to 17. Vertical segments were grouped by frame line instead of by
       parity. The field-stride subblock edge at line 12 then reaches 12 lines above the next row.
     - serious
     - Every horizontal edge of a frame picture is filtered within each parity, in spatial order, and vertical
       segments are four lines of one parity. The line-12 subblock edge and the chroma line-4 subblock edge of P and
       B frame pictures need P1 and P2 from lines that the row buffers do not hold. olf filters them with A1 taken
       equal to A2 (deviation D3), which replaces deviation D2.
     - model self-test with the D3 demonstration, bench case frame_mixed
   * - R3
     - B field picture, inter block with a coded 8x4 subblock: the edge at line 4 must be filtered, but the plan had
       no subblock edges in B pictures. Frame P and B pictures filter every 8x8 edge.
     - serious
     - One enable table per picture type and structure.
     - model self-test, bench cases frame_mixed and geometry_change
   * - R4
     - Field-transformed intra macroblock, internal vertical overlap edge, frame line 2, pixels 0, 0, 0, 4: the plan
       rounded by field line and gave 0, 1, 0, 4 where 1, 0, 0, 3 is right.
     - serious
     - Overlap rounding follows the parity of the frame line.
     - model self-test
   * - R5
     - Requirement 7 had no defined quantity: a pixel written by P1 is first read by P3 seven cycles later at 8 lanes.
     - serious
     - The limit is defined as the turnaround from an overlap write into the window to the first loop-filter read of
       that pixel when the dependent line is issued next, and the plan budgets it.
     - step-length derivation in the plan, routed-netlist measurement (first full pass)
   * - R6
     - Pictures 2x1, 1x1, 2x1 with CONFIG written late: the core copied the old CONFIG, took the next picture's first
       macroblock into the old picture and misframed every picture after it.
     - serious
     - A copy is answered only after CONFIG has been written since the last copy, or for the first request after a
       core reset. STATUS.cfg_waiting shows the stall.
     - bench runs with back-to-back pictures and a late CONFIG write
   * - R7
     - rst_n pulse while an event transfer is open: the core's acknowledge synchronizer, reset to 0, passed the old
       acknowledge and the next event was lost.
     - minor
     - The clk-side acknowledge synchronizers are set to 1 by the core reset, so a transfer starts only after the
       acknowledge has been seen low.
     - bench run with a core reset in mid-traffic
   * - R8
     - hresetn asserted asynchronously during an ERROR response would leave hreadyout low for part of a cycle.
     - minor
     - None in the design: the fabric must assert and release hresetn synchronously to hclk, as the integration
       notes say.
     - integration notes
   * - R9
     - Write CONFIG, then read it back-to-back: the read returned the old value.
     - minor
     - The read data is forwarded from hwdata when the addresses meet.
     - bench register run
   * - R10
     - LANES = 6 leaves two lanes idle in loop-filter passes, since a segment is never split.
     - minor
     - None: LANES = 8 is used, and the step length at 6 is given in the plan.
     - tb/run_lanes.sh
   * - R11
     - Field picture of 65 macroblock rows: po_y of the last line is 2079, which does not fit in 11 bits.
     - minor
     - Field pictures are at most 64 rows high, as the interface says.
     - interface specification
   * - R12
     - IRQ_STATUS[2] cleared in the cycle a new input error arrives: ERR_INFO kept the error already read.
     - minor
     - ERR_INFO takes the new error when a clear and a new error meet.
     - bench malformed-input run
   * - R13
     - po_data from a wide tile multiplexer would leave about 445 ps against the 470 ps output budget.
     - minor
     - Every po_* output comes from a flop, and pi_ready and po_ready have port budgets.
     - sign-off timing at the ports

Review of the plan's storage and handshakes
-------------------------------------------

A later reading of the plan against the requirements raised four cases, without simulation. Each was turned into a
test and run on the design as it stood. The three below held for the plan. The fourth, a field-transformed macroblock
whose field-line-4 subblock edge would have to wait for the edge below, does not arise under the spatial edge order
of interlaced frame pictures, and the bench case frame_mixed (macroblock (0, 2) of its first picture) filters it in
that order.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - Intra field picture with overlap on, line 15 of a row at 250, 10, 10, 10 in columns 6 to 9, line 14 at 10,
       lines 16 and 17 at 200. Vertical-edge smoothing gives -20 at (15, 7), which an 8-bit window or row buffer
       clamps to 0, and the horizontal edge then gives 49 where the standard gives 31. No input sample was clipped,
       so deviation D1 does not cover it, and a model that clamps in the same place hides it.
     - serious
     - The model clamps once after both overlap directions. The window positions between the two passes hold 10
       signed bits, and in field pictures the last two lines of a row go into the row buffers unsmoothed and are
       smoothed in the next row's step.
     - bench case overlap_clamp (patterns run), model self-test
   * - S2
     - Software writes part of the next picture's set, and the core's request is answered before the rest is
       written, so the picture runs with new geometry and old structure. Waiting for new values instead leaves no
       write that completes the set.
     - serious
     - The whole set is one CONFIG word, written with one word write, and a request is answered only after a write
       since the last copy. The rule is stated in the interface specification.
     - bench run config_set
   * - S3
     - hresetn alone while the acknowledge is up: the held bus is cleared while the core may still sample it, and
       the core loads a zeroed set as valid.
     - serious
     - The held words in both directions are not reset. Software's recovery after hresetn alone is stated as a rule:
       hold the source at a picture boundary until CONFIG is written again, or reset the core too.
     - bus_reset run (sweep of hresetn across the handshake), core_reset run (sweep of rst_n across event
       transfers)


Findings of the first full pass
-------------------------------

The routed layout of the window architecture, its run records and the whole sign-off run on it gave the findings
below, and the plan was corrected for each. Rows R1 to R4 come from a reading of the corrected transpose plan
against the budgets and the filter order.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - The placed netlist overflows global routing by 174,992 tracks over the elbow and leaves 81,780 router
       violations and 516 shorts at 53% utilization, and the netlist has 72,605 instances against 48,000. The window
       held every open pixel of a step (about 8,700 flops), each bit behind up to eight lane sources, and each lane
       result reached every position it could write.
     - serious
     - The window is replaced by 16-row bands in which each register has a small fixed set of write sources, the
       current stores stay in the loop with the lanes, and the write-back reads the stores directly.
     - synthesis count per unit and global routing of the reworked netlist (runs/transpose_rework.rst), the bench
       unchanged, cycles_per_mb
   * - F2
     - Sign-off flags 157 ports that meet logic with no buffer, while the plan had ports meet flops directly.
     - minor
     - Each port meets one buffer, then a flop: placement buffers every switching port (457 buffers).
     - sign-off electrical check, passing in runs signoff-2 and signoff-3 (runs/signoff_band.rst)
   * - F3
     - IR drop 3.57% on VDD and 3.10% on VSS at 68.6 mW, while the plan's 1.5 to 1.9% assumed 20 mW of logic.
     - serious
     - Power falls with F1; then straps within the track shares, justified by the IR map. The band design
       draws 88.0 mW on the workload, 55.6 mW of it in the macros, and dropped 3.12% on VDD and 3.31% on VSS with
       straps at 5.4 um. M6 and M7 straps are now at their widest and a 4.86 um pitch (18.9% and 28.3% of their
       tracks), and the stacks keep four cuts (runs/closure.rst).
     - sign-off ir: 2.80% on VDD and 2.85% on VSS in the release run signoff-6 (3.61% on VDD in signoff-5,
       at two macro clock buffers on one rail end, runs/closure_round2.rst); flow/ir_map.py and the strap-share
       script
   * - F4
     - The project's clock check compares the spread over all registers (39.9 ps) with a 20 ps budget meant between a
       launching and a capturing register.
     - minor
     - Skew is measured on the launch and capture pairs of timing paths, the global spread reported beside it.
       clk read 31.4 ps at SS on signoff-3's layout, 19.7 ps on signoff-4's and 39.4 ps on run i, the layout of
       signoff-6: the macro clock buffers, hung on trunk nets after the tree is balanced, slow the branches that carry
       them. Four repairs on routed trees were tried and none kept; a trial that builds the macro buffers before the
       tree read 22.6 ps (runs/closure_round2.rst); open.
     - clock check, failing on run i (39.4 ps at SS) and seen to fail on a tree with one delayed register
   * - F5
     - The scan-enable net was repaired into a buffer chain 32 levels deep, and a rerun of placement at pinned
       threads gave a different chain report.
     - minor
     - scan_en gets a planned tree of bounded depth (five buffer levels, six nets from the port, built after global
       placement); layout runs repeat exactly at a fixed thread count. Sign-off holds scan_en at 1 in shift, since
       its 3 ns shift budget cannot meet the 943 ps limit on crossing bounds into the other clock's chain.
     - tree depth check in the clock-tree stage and its test; two whole layout runs gave identical DEFs at every
       stage (runs/closure.rst); sign-off timing of the tree in shift (open)
   * - R1
     - P interlaced frame picture, frame macroblock above with an 8x4 transform in block 2: its line-12 subblock
       edge, filtered within each parity, needs twelve open lines against eight. Chroma line 4 likewise.
     - serious
     - The listed deviation D3; the memory list is kept.
     - bench case d3_pattern, README open item
   * - R2
     - Interlaced frame picture, PQUANT 12, 8x4 block: top-to-bottom filtering within a parity gives lines 6 and 8
       of 106 and 110, filtering every 8x8 edge first gives 100 and 116.
     - serious
     - The order is given per picture type: interlaced frame pictures filter horizontal edges within each parity from
       top to bottom.
     - bench case frame_mixed
   * - R3
     - I field, line 15 columns 6 to 9 of 250, 10, 10, 10 over 10 and under 200: clamping between the overlap
       directions gives 49 where the standard gives 31.
     - serious
     - Clamp once after both directions, 10 signed bits where both touch a pixel, waiting lines stored unsmoothed.
     - bench case overlap_clamp
   * - R4
     - Left-column banks, a band of 12 to 16 lines and two copies of the above lines together exceed the bits of the
       window being replaced.
     - serious
     - The plan budgets register bits per part (10,320 bits against 11,776) with one left bank, the tile in the
       stores' free words and no copy of the above lines.
     - register count of the plan and the synthesis count per unit

Review of the band transpose
----------------------------

The transpose of the first full pass was replaced by the bands of "Transpose arrays" in the plan. Three readers who
had no part in the new plan got only the requirements and the plan, each hunting one kind of fault: ordinary
operation, limits and mode changes, and budgets. Their findings overlapped, and each is listed once below. The plan
and the RTL were corrected before the bench ran on the new design.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - The chroma band is 16 rows, as deep as a chroma window, so chroma row k of step x+1 is loaded from the bank
       before row k of step x leaves and writes its columns 8 to 11 there. Columns 0 to 3 of every chroma tile and
       the column-4 edge would use columns from two steps back.
     - serious
     - An entering chroma row takes columns 0 to 3 from the leaving row's columns 8 to 11 in the same shift, and the
       chroma bank keeps only columns 12 to 15.
     - every bench run with chroma (patterns, pictures, workload)
   * - T2
     - The chroma tile of the last step of a picture leaves the band only with the next picture's first step, so
       po_last and the end-of-picture event wait for a picture that may never come.
     - serious
     - At the end of a picture both bands shift 16 empty rows.
     - every bench run (each picture's last beat), registers run (interrupt per picture)
   * - T3
     - Width of one macroblock: step (0, y+1) reads the above lines before the flush step's rows have written them,
       in both bands.
     - serious
     - After every row of a picture one macroblock wide, both bands shift 16 empty rows before the next row starts.
     - bench pictures of width 1 (widths, registers runs)
   * - T4
     - Stores alternating with every step, flush steps included, put the next row's first macroblock into the store
       that the flush step then writes its tile into.
     - serious
     - Macroblock k goes to store k mod 2 and a flush step keeps the store of the step before. A macroblock's first
       beat waits until the macroblock before it has started, and every store write waits until older tiles in that
       store have been read past the word. Tile rows the write-back does not send are not written.
     - patterns run (o2_pattern failed before this fix), widths, pictures, the backlog run
   * - T5
     - Width of 128 macroblocks: the rows of step (0, y) leave as lines of macroblock -1, which alias to column 127's
       row-buffer words, and the flush step's flag access wraps to column 0.
     - serious
     - Row-buffer lines are written only where macroblock x-1 exists and a row follows, and a flush step does not
       touch the flag store.
     - bench picture of width 128 (widths run)
   * - T6
     - The vertical overlap of entering rows was said to use lanes of its own, but at every LANES those lanes also
       serve column segments, so a slot of the other plane's phase meets them.
     - serious
     - Fixed lanes per edge with a stated priority: a luma phase slot, then entry overlaps on free lanes, then a
       chroma phase slot that needs none of the lanes taken. The step lengths are measured with these waits.
     - bench at LANES = 6, 8 and 12 (tb/run_lanes.sh), cycles_per_mb
   * - T7
     - A pixel smoothed on a vertical edge as its row enters can wait 12 to 48 cycles before the first loop-filter
       line reads it, because the horizontal edges wait for the rest of the band.
     - serious
     - None within the band. The plan defines the ordering loop as the distance from the last overlap result that a
       loop-filter phase depends on to that phase's first read, which is what the pipeline fixes; waiting for other
       rows is data arrival. The per-pixel age is listed as an open point.
     - overlap-to-filter measurement on the routed netlist (netlist-throughput), README open item
   * - T8
     - The plan gave frame pictures two vertical-edge orders (8x8 first in the passes table, spatial order in the
       schedule), which give different results for a 4x8 block at PQUANT 12.
     - serious
     - Frame pictures filter vertical edges in spatial order within each parity, as the reference model does; the
       passes table's order is for field pictures.
     - bench case frame_mixed, model self-test
   * - T9
     - Frame edge 12 of a frame macroblock in the first row reads lines above the picture as P1 and P2.
     - serious
     - Such an edge is not filtered, as in the reference model; the plan states it.
     - bench frame pictures (frame_mixed first row)
   * - T10
     - At LANES = 12 a group serves two of four column segments, so a frame edge takes four slots, as at LANES = 8.
     - minor
     - The step table gives the measured lengths; LANES = 12 buys almost nothing.
     - workload at LANES = 12 (tb/run_lanes.sh)
   * - T11
     - The transpose cell estimate left out the read multiplexers' real width; the reader's lower bound was 23,000
       cells against 19,000.
     - minor
     - The synthesis count replaces the estimate.
     - first synthesis of the reworked RTL (runs/transpose_rework.rst)
   * - T12
     - Minor errors in the note: the shift by 8 uses the ports of one store, not two; the flush step's store traffic
       was understated; interface.rst still described the tile copy; a section named "Checks" was missing; and the
       step that writes a macroblock's lines was off by one.
     - minor
     - Text corrected in the plan and the interface specification.
     - reading of the corrected documents

Review of the clock-gated arrays
--------------------------------

Release 1.1 puts the array registers behind clock gates and stores odd band rows inverted ("Clock gating", "Stored
polarity" and "Reads" in the plan). One reader who had no part in the change got the requirements and the plan
with the new sections, and reported two serious and three minor faults.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - Luma columns 12 to 15, rows b11 and b10, both shift-only but under two gates cut per band row. Without the
       hold multiplexer and, for odd rows, without an inverter, the shift runs from QN of b11 straight into D of
       b10 across two gated nets, whose skew can exceed the clock-to-QN at FF. About 4,800 such D pins (shift-only
       band positions, carry, left bank, held rows) would each need a hold delay, which the cell saving left out.
     - serious
     - Shift-only positions share a gate per column and block of eight rows (four in the wide columns), and the
       carry a gate per column, so most shifts stay on one gated net. The hold cells are counted after the clock
       tree at both corners, not estimated.
     - clock-tree stage with hold repair at SS and FF (runs/release_1_1.rst)
   * - G2
     - A field picture's edge 8 writes P4 = 100 into b7, an odd row. If the lane result is stored as it is, every
       reader sees its complement (155). The note said only that readers invert.
     - serious
     - The plan gives the stored polarity of each register group and which writers and readers invert. Every write
       into an odd row (shift, entry, lane result) is inverted at the flop's input in the RTL.
     - the bench's twelve runs and the backlog run, the bound assertions, the equivalence check, and the planted
       gate faults (tb/plant_gate_faults.sh)
   * - G3
     - The note kept the read multiplexers "to reach the cell target", but the requirements give about 48,000 and
       the flat netlist has about 55,000 cells.
     - minor
     - The release's target is named (at most 56,000 at synthesis), and the reads are named as the next step toward
       48,000.
     - synthesis of the flat netlist and of each unit
   * - G4
     - The enable budget 943 - 28 - 74 - 40 - 30 = 771 ps left out the 10 ps tree derate and the 20 ps skew.
     - minor
     - The budget is 741 ps derated, 706 ps at library delays, and a gate with a tree of its own loses a buffer
       delay per level.
     - timing of the gate enables after placement and the clock tree
   * - G5
     - The step lengths at LANES = 12 were quoted, but the step schedule listed them as not probed.
     - minor
     - The probe was run at LANES = 12 on the release 1.1 RTL: 116 cycles in field and 123 in frame pictures.
     - make step-lengths on a LANES = 12 copy of the bench

The reader also noted text that did not hold: the flop totals of the units (17,774) against the flat netlist
(17,523), gates larger than 48 flops (the lane read gate and the hub and lane gates of release 1.0), the wide entry
columns' top bits that keep a hold multiplexer, six row patterns rather than five, and the arrays' lack of a reset.
The plan now states each of these.

Review of the clock structure
-----------------------------

Release 1.2 replaces the builder's tree over the RTL's 554 gates by the structure of "Clock structure" in the plan.
One reader who had no part in the note got the requirements, the plan with the first version of that section, the
clock-tree script and the first routed layout (run o, in runs/release_1_2.rst), and reported two serious and six
minor faults. The first version bounded every gated net to 16 registers within 30 um with no exception, let the
builder choose the whole trunk, and claimed that routing adds 5 to 10 ps to the tree's skew.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - K1
     - On run o, check-clock at SS reads 31.3 ps of pair skew (launch u_xpose.g_luma_band[0].g_column[19].q[4],
       capture u_xpose.g_luma_bank[22].g_position[3].q[4], on copies under different branches) and 26.6 ps on the
       band shift from g_chroma_band[1] to g_chroma_band[0], against release 1.1's 25.8 ps. The registers spread
       over 21.7 ps at the clock stage and 39.2 ps after routing.
     - serious
     - The builder reads the extraction rules, so that its balance holds after routing, the two top levels of the
       trunk are fixed by the script, and groups of eight registers or fewer are kept whole up to twice the bound
       on extent. Run q (copies of up to 16 registers within 30 um) reads 19.1 and 17.4 ps at SS and 12.0 and 15.6
       ps at FF; run r, the released copies of up to 24 registers within 40 um, reads 16.8 and 19.9 ps at SS and
       14.3 and 16.8 ps at FF, so check-clock passes at both corners. A split that keeps shift chains on one copy,
       a buffer level below larger gates, a wider routing rule and a post-route resize of the leaf buffers were
       each run and did no better.
     - make check-clock on the routed layout of each run (runs/release_1_2.rst) and of the release
   * - K2
     - The sign-off's clock_power_mw on run o is 7.71 mW, 5.7% below release 1.1's 8.18 mW, not 15%. The buffers
       above the gates take 5.9 mW in both layouts, because those of run o drive 1,432 gate clock pins (about 3.3
       pF) in place of 554. The note counted 1,400 buffers above the gates in release 1.1, where there were 788.
     - serious
     - Groups of eight registers or fewer are no longer split for their extent, and the builder's estimates follow
       extraction, which gave a smaller tree: 1,329 gates and 481 tree buffers on run q, 7.33 mW (10.4% below
       release 1.1). Copies of up to 24 registers within 40 um on ICGx5 (run r) leave 1,160 gates and 505 tree
       buffers, and the clock power falls to 6.91 mW, 15.5% below release 1.1 by the same check (signoff-12
       against signoff-9), with the pair budget met. The note gives the measured split of the power.
     - the sign-off's power check on runs o, p and q, the whole sign-off of run r (signoff-12) and the release run (README)
   * - K3
     - Copies widen each enable's net: the lane read gate falls into 62 copies (the note said about 40), and on run
       o its enable arrived at a copy 628 ps late before repair. The enable budget left the wire out.
     - minor
     - The note states the copy count and that setup repair at the clock stage buffers these nets. Every gate's
       enable is timed at every corner after repair.
     - the clock stage's timing reports; the sign-off's gating slack
   * - K4
     - The macro lead was stated at SS (65 ps) against a hold requirement checked at FF, where the lead is about
       33 ps and release 1.0 needed 33 ps.
     - minor
     - The note gives the lead at both corners; hold repair at the clock stage covers the rest at the macro
       inputs.
     - the sign-off's hold at SS, TT and FF
   * - K5
     - The hclk insertion in the note (92 ps at SS) did not match the routed layout, and the README's figure for
       how far the tester may move hclk's shift edge came from release 1.1's layout.
     - minor
     - The note gives the routed figures, and make scan-enable-timing is run again on the release layout.
     - make check-clock and make scan-enable-timing on the release layout
   * - K6
     - Figures rested on no record (runs/release_1_2.rst did not exist), and the note's account of run m's tree
       (10 to 15 levels against 6 to 8) did not match release 1.1's record.
     - minor
     - runs/release_1_2.rst records every run that decided something, and the note's figures name their run.
     - runs/release_1_2.rst
   * - K7
     - Smaller errors: the ICGx4 delay (35 ps against about 40 to 44 in the library), the macro pins' depth (6 cells,
       not 3 to 6), and no run that shows the equivalence checks accepting the copies.
     - minor
     - Corrected in the note. The sign-off's equiv and rtl checks compare the routed netlist with its copies.
     - the sign-off's equiv and rtl checks on the release layout
   * - K8
     - The script had moved on from the note: BUFx4 leaf buffers below the gates and a routing rule setting were in
       the working script and not in the note.
     - minor
     - The released script has no buffer below a gate and keeps the builder's default routing rule (upper half of
       the levels), and the note describes the script as released.
     - flow/cts.tcl read against the note

Review of the leaf balance
--------------------------

The clock structure's leaf balance, the DC gates for large copies and the end of the doubled extent for small
groups changed "Clock structure" in the plan. One reader who had no part in that change got the requirements and
the plan with the changed section, and reported two moderate and five minor faults in the text.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - The note said the balance picks a leaf's cell by arrival alone. An early leaf takes its weakest cell, and a
       weak cell on a large load (BUFx2 on 24 registers, ICGx1 on 11) would give 60 to 90 ps of clock-pin slew
       against the 60 ps limit, and push the gate's own delay past the 40 ps of the enable budget.
     - moderate
     - The balance offers a cell only while the slowest clock-pin slew behind it stays within 60 ps at SS (or the
       slew of the cell in place, where higher); the note now says so. Setup, the gates' enables included, is
       timed and repaired after the balance.
     - the sign-off's clocks check (clock-pin slew 39.7 ps at TT, signoff-16) and slack check (gating setup)
   * - L2
     - The macro lead costs setup that no budget names: a macro input is captured up to 80 ps ahead of its
       launching register at SS, and the macro needs 50 ps of setup, so a register-to-macro path has about 700 ps
       derated against the 796 ps of a register-to-register stage.
     - moderate
     - The lead is release 1.2's and unchanged in size. The note now gives the macro-input budget. Every macro input
       is timed by the sign-off at SS with the lead.
     - the sign-off's setup at SS (+66.4 ps worst over all paths, signoff-16)
   * - L3
     - The budget's 10 ps for the derate on unshared branches covers about 100 ps of unshared tree; two registers
       that part near the trunk's top share far less and see more.
     - minor
     - No change. The 10 ps is the note's allowance for neighbouring registers, which part at the leaves. The
       sign-off applies the full derates with pessimism removal on every path.
     - the sign-off's slack check at every corner
   * - L4
     - "Clock gating" said row-to-row shifts stay on one gated net, but the clock stage splits every gate of more
       than 24 flops by location, so a shift can cross copies and see up to the pair budget of skew.
     - minor
     - "Clock gating" now says so; hold repair pads those shifts at the clock stage and the ECO.
     - the sign-off's hold at SS, TT and FF
   * - L5
     - The power paragraph gave 2.3 fF per copy's clock pin, where the DC gates load 5.75 fF.
     - minor
     - The note gives each family's load.
     - doc/plan.rst read against the libraries
   * - L6
     - Figures that did not add up: the ECO's cells against its ends and inputs, release 1.1's buffer split against
       its total, run o's share, the BUFx12 and BUFx8 power against the whole clock power, "more" buffers where run w
       has fewer, and clock powers on different workloads side by side.
     - minor
     - Corrected in the note: the ECO count includes the cells that repair resized, release 1.1's split is given in
       mW only, and clock powers are compared on one workload or named with theirs.
     - doc/plan.rst read against runs/clock_leaf_balance.rst and signoff-16
   * - L7
     - The note said the chains are stitched by leaf buffer, but the gate copies hang from trunk buffers, and it did
       not say where the chains are stitched again.
     - minor
     - The note now says that the clock stage stitches the chains again after the balance, by the tree or lift
       buffer that drives each copy.
     - flow/cts.tcl and flow/scan.tcl read against the note
