olf plan
========

olf is the VC-1 overlap-smoothing and loop-filter unit of a multi-standard video decoder. It takes reconstructed
4:2:0 8-bit macroblocks of interlaced frame and field pictures, up to 2048 pixels wide, applies conditional overlap
smoothing and the in-loop deblocking filter of SMPTE 421M (sections 8.5 and 8.6), and streams the filtered pixels to
the frame-store writer. One copy sits in each of the four decode engines. It is built flat on ASAP7 with a
seven-layer metal stack (M1 to M7), at 1.06 GHz on the core clock, with an AHB-Lite register block on a 400 MHz
fabric clock. The ports, the beat order and the registers are in doc/interface.rst.

Processing order
----------------

The standard defines both filters over the whole picture, in this order:

1. overlap smoothing on vertical block edges (a horizontal filter),
2. overlap smoothing on horizontal block edges,
3. the loop filter on horizontal edges, every 8x8 block edge of the picture before any subblock edge,
4. the loop filter on vertical edges, again 8x8 block edges before subblock edges.

Luma and the two chroma planes are filtered independently. Edges on the picture boundary are never filtered.

We filter one macroblock per step in raster order, and get the picture order back by keeping open whatever a later
macroblock can still change. Take luma first. The loop filter reads four pixels on each side of an edge and writes
one, and a subblock edge inside a block must wait for the 8x8 edges around it. The subblock edge at line 12 of a
macroblock reads lines 8 to 15, and line 15 is written by the 8x8 edge at line 16, which belongs to the macroblock
below. So the lower eight lines of a macroblock row stay open until the step of the row below, and the vertical
edges of those lines are filtered there, after all horizontal edges that touch them. Columns work the same way, with
one more twist: overlap smoothing of the next macroblock's vertical edge at column 16 changes columns 14 and 15, and
horizontal filtering of those columns must come after it. So luma columns 8 to 15 of a macroblock stay open until the
next step. For chroma the 8x8 block is the whole macroblock, and the same rules keep all eight chroma lines and
columns open, so chroma leaves one macroblock late in both directions.

The window
~~~~~~~~~~

Each step works on a window of registers. For step (x, y) the luma window holds lines 16y-8 to 16y+15 (rows 0 to
23) and columns 16x-8 to 16x+15 (columns 0 to 23), and each chroma window holds lines 8y-8 to 8y+7 and columns 8x-8
to 8x+7 (rows and columns 0 to 15). At the start of the step:

* columns 0 to 7 (the left bank) are the rightmost columns of the previous step's window, after its filtering,
* rows 0 to 7 of the other columns are the open lines of macroblock (x, y-1), read from the row buffers (in a field
  picture rows 6 and 7 are not yet smoothed on vertical edges, see "Overlap smoothing"),
* the rest is macroblock (x, y), read from the current-macroblock store.

The step then runs six passes. A pass finishes, for every pixel it writes, before the next pass reads that pixel.

.. list-table::
   :header-rows: 1
   :widths: 8 22 35 35

   * - pass
     - filter
     - luma edges and lines
     - chroma edges and lines
   * - P1
     - overlap, vertical edges
     - columns 8 and 16, rows 6 to 21 (field picture) or 8 to 23 (frame picture)
     - column 8, rows 6 to 13 (field picture) or 8 to 15 (frame picture)
   * - P2
     - overlap, horizontal edges
     - rows 8 and 16, columns 4 to 19
     - row 8, columns 4 to 11
   * - P3
     - loop filter, horizontal 8x8 edges
     - rows 8 and 16, columns 4 to 19
     - row 8, columns 4 to 11
   * - P4
     - loop filter, horizontal subblock edges
     - rows 4 and 12, columns 4 to 19
     - row 4, columns 4 to 11
   * - P5
     - loop filter, vertical 8x8 edges
     - columns 8 and 16, rows 0 to 15
     - column 8, rows 0 to 7
   * - P6
     - loop filter, vertical subblock edges
     - columns 4 and 12, rows 0 to 15
     - column 4, rows 0 to 7

Columns 4 to 7 belong to macroblock x-1 and rows 0 to 7 to the row above. The macroblock that holds a pixel decides
its block, its quadrant and whether it is field-transformed. A worked check of the order: P5 at column 16 reads
columns 12 to 19, whose horizontal edges P3 and P4 have just finished. Columns 20 to 23 are not read by any loop
filter pass, because overlap smoothing at the next macroblock's column 24 can still change columns 22 and 23.

After P6 the luma rows 0 to 15 and columns 0 to 15 are final. They form the output tile, together with chroma rows 0
to 7 and columns 0 to 7, which is the chroma of macroblock (x-1, y-1). The tile is copied in one cycle into the
write-back's tile register, which sends it while the next step is filtered. Luma rows 16 to 23 and chroma rows 8 to
15 are final for this row once no later step of the row can reach them. For luma that is true of columns 0 to 7 at
the end of the step and of columns 8 to 15 at the end of the next step, so a bottom carry register keeps rows 16 to
23 of columns 8 to 15 for one step, and step (x, y) writes the sixteen luma columns of macroblock x-1 into the row
buffers. Chroma rows 8 to 15 of columns 0 to 7 are macroblock x-1's chroma and are written in the same step.
Finally columns 16 to 23 (chroma 8 to 15) move to columns 0 to 7 for the next step.

Flushes
~~~~~~~

Step (W, y) at the end of a row consumes no macroblock. Its window holds only the left bank, and it runs the passes
for columns 4 to 7: overlap and loop filter on the horizontal edges, and the subblock edge at column 4. Its tile is
the last eight columns of the row. Steps (x, H) after the last row read only the row buffers. They run the
horizontal subblock edge at row 4 and the vertical edges on rows 0 to 7, and send the last eight lines of the
picture with the last row's chroma. Edges that would reach outside the picture are disabled.

Interlaced frame pictures
~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame picture that olf receives is an interlaced frame. Its two fields are filtered apart wherever lines meet
across a horizontal edge, and the order of the edges is the spatial one:

* horizontal edges are not smoothed, so P2 is off,
* every horizontal loop-filter edge, luma and chroma, is filtered within each parity. An edge at line L for parity p
  takes P1 to P4 from lines L-8+p, L-6+p, L-4+p and L-2+p, and P5 to P8 from lines L+p to L+6+p,
* horizontal edges are filtered from top to bottom, subblock and 8x8 edges in their spatial order,
* vertical edges are filtered in segments of four lines of one parity inside each group of eight rows.

A frame macroblock has horizontal edges at its lines 0 (its top), 4 (a subblock edge for 8x4 and 4x4 transforms), 8
and 12 (again a subblock edge). A field-transformed macroblock holds field lines in its blocks: blocks 0 and 1 carry the
even lines, blocks 2 and 3 the odd lines. It has its top edge and a subblock edge at field line 4 of each parity,
which for parity p lies between frame lines 6+p and 8+p. In window rows, step (x, y) of a frame picture filters these
horizontal edges in order:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - window row
     - luma
     - chroma
   * - 4
     - subblock edge at line 12 of the frame macroblock above (deviation D3)
     - subblock edge at line 4 of the macroblock above (deviation D3)
   * - 8
     - top edge of macroblock (x, y)
     - top edge of macroblock (x, y)
   * - 12
     - subblock edge at line 4 of a frame macroblock
     - none
   * - 16
     - edge at line 8 of a frame macroblock, or the field-line-4 subblock edge of a field-transformed one (rows 8+p to
       22+p)
     - none

The subblock edge at line 12 of a frame macroblock reads lines 4 to 19 in field stride, so it can only run in the step
of the row below, and at that time it still needs lines 4 to 7 of its own macroblock before vertical filtering. That
is twelve open lines per column, and the row buffers hold eight. The chroma subblock edge at line 4 has the same
reach. We filter both in the next row's step, in their place in the order, and take A1 equal to A2, so P1 and P2 are
not read. The result differs from the standard only where A1 would have been the smaller of the two and changed the
decision or the correction. This is deviation D3. Holding four more lines per column would take two more 256x256
row buffers and about 1,800 more window flops, which the memory list does not give. The bench case d3_pattern carries the
pattern in luma and chroma, and its expected output is made with A1 taken equal to A2.

Vertical overlap edges are smoothed on all sixteen lines, also between a field-transformed and a frame macroblock,
because the window is in frame order and the two sides of each line are neighbours in the picture. Chroma is never
field-transformed.

A field picture is filtered like a progressive picture of field lines, with 8x8 edges before subblock edges in each
direction, as described above.

Filters
-------

Overlap smoothing
~~~~~~~~~~~~~~~~~

One overlap line holds four pixels a, b | c, d across the edge. With k the line's index along the edge inside the
macroblock (the frame line for a vertical edge in a frame picture, the field line in a field picture, the column for a
horizontal edge), the rounding pair is (r0, r1) = (4, 3) for even k and (3, 4) for odd k, and

.. code-block:: none

   y0 = (7a + d + r0) >> 3
   y1 = (-a + 7b + c + d + r1) >> 3
   y2 = (a + b + 7c - d + r0) >> 3
   y3 = (a + 7d + r1) >> 3

with an arithmetic shift. An edge is smoothed when both blocks are intra and both macroblocks have their overlap flag
set.

The results are clamped to 0..255 once, after both directions and before the loop filter, as in the standard, which
smooths 16-bit values. In between, y1 and y2 of a line can leave 0..255 (-32 to 287 for 8-bit input), and the
horizontal-edge smoothing must read them unclamped. For example, take a field picture with luma line 14 at 10, line
15 at 250, 10, 10, 10 in columns 6 to 9, and lines 16 and 17 at 200. The vertical edge at column 8 makes pixel (15, 7)
equal to (-250 + 70 + 10 + 10 + 4) >> 3 = -20, and the horizontal edge at line 16 then gives (-10 - 140 + 200 + 200 +
4) >> 3 = 31. Had -20 been clamped to 0 first, the result would be 49.

olf keeps the rule in two places. Inside a step, P1 writes its y1 and y2 into the window and P2 reads them at window
rows 6 to 9 and 14 to 17 (chroma 6 to 9). The 48 window positions that both touch (columns 7, 8, 15 and 16 of those
luma rows, columns 7 and 8 of those chroma rows) hold 10 signed bits. Overlap lanes read and write them raw, and every
other reader (the loop-filter lanes, the tile, the row-buffer words, the left-bank shift) sees them clamped. The lane
registers each overlap result both raw and clamped, so no clamp sits on the path into the window. If P2 is off for
that column, the clamped view is the single clamp.

Across a macroblock row the row buffers hold 8 bits, with no spare bits in the 256-bit words. So in a field picture
the last two lines of a macroblock row (luma 14 and 15, chroma 6 and 7), which the horizontal edge of the row below
reads, are stored unsmoothed. P1 of a field picture runs on window rows 6 to 21 (chroma 6 to 13) instead of 8 to 23
(chroma 8 to 15). It takes the same number of lines and issue slots, and rows 6 and 7 use the enables and rounding of
the macroblocks above. P1 then has to wait for the row-buffer read, which arrives long before the luma load ends,
except in the flush steps (x, H), which smooth the picture's last two lines this way and grow by about 4 cycles.
Frame pictures keep P1 on rows 8 to 23, because the loop filter's field-stride edge at row 16 reads rows 22 and 23 in
the same step, and P2 is off, so clamping after P1 is already the single clamp.

The standard smooths the inverse-transform output before the final clamp, while olf receives clamped 8-bit samples.
Because each row of the matrix sums to 8, smoothing the samples gives the same result as smoothing the residuals
whenever reconstruction did not clip. Where it clipped a sample within two pixels of a smoothed edge, the lost value
cannot be recovered. For example, the unclamped line 228, 262, 148, 148 smooths to 218, 238, 172, 158, while the
delivered line 228, 255, 148, 148 gives 218, 232, 171, 158. This is deviation D1. Closing it needs about two more
bits per pixel on the input and about 16 kbit more row storage, which the interface and the memory list do not give.

Loop filter
~~~~~~~~~~~

A loop-filter line holds P1 to P8, with the edge between P4 and P5. PQ is the quant of the macroblock that holds P5.

.. code-block:: none

   a0 = (2(P3 - P6) - 5(P4 - P5) + 4) >> 3
   A0 = |a0|
   if A0 < PQ:
       A1 = |(2(P1 - P4) - 5(P2 - P3) + 4) >> 3|
       A2 = |(2(P5 - P8) - 5(P6 - P7) + 4) >> 3|
       A3 = min(A1, A2)
       if A3 < A0:
           C = |P4 - P5| >> 1
           if C != 0:                       the line passes
               m = min((5(A0 - A3)) >> 3, C)
               if a0 >= 0 and P4 < P5:  P4 += m, P5 -= m
               if a0 < 0 and P4 > P5:   P4 -= m, P5 += m

Lines are grouped in segments of four along the edge, aligned to four. The third line of a segment is filtered
first, and the other three are filtered only if it passes. olf issues a whole segment in one cycle, registers the
third line's result once and hands it to the other three lanes.

Edge enables
~~~~~~~~~~~~

Enables are evaluated per segment, at its third line, from the side-band words of the macroblocks on both sides.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - picture
     - 8x8 block edge
     - subblock edge
   * - I, BI (frame or field)
     - always
     - none
   * - P field
     - either block intra, motion vector of B differs across the edge, or the quadrant of A holding P4 or the quadrant
       of B holding P5 coded
     - transform splits the block, and either quadrant next to the edge coded
   * - B field
     - always
     - transform splits the block, and either quadrant next to the edge coded
   * - P or B frame
     - always
     - transform splits the block

A is the block on the P side and B the block on the Q side. mvd_left serves vertical edges and mvd_top horizontal
ones, and the source also sets them when the two blocks use different reference fields. An intra block has no
subblock edges. A pixel (r, c) of a frame macroblock is in block (c >= 8) + 2(r >= 8) and quadrant row r mod 8 >= 4.
In a field-transformed macroblock it is in block (c >= 8) + 2(r mod 2), with field line f = r / 2 and quadrant row
f >= 4. The quadrant column is c mod 8 >= 4. PQ is the quant of the macroblock that holds P5.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - unit
     - module
     - function
   * - pixel input
     - olf_in
     - registered ready, beat count, side-band capture, fills the free current-macroblock store with two 64-bit
       words per beat
   * - edge-pattern decoder
     - olf_edge
     - picture, row and step sequencing with the flushes, the configuration request per picture, the flag store,
       the edge enables of every line and segment, and the issue schedule of the six passes
   * - row-buffer access
     - olf_rowbuf
     - the four row buffers split by parity (by line half in a field picture), registered read data
   * - transpose arrays
     - olf_xpose
     - the luma and chroma windows with their left bank, edge-aligned lane access, the bottom carry and the tile
       copy
   * - filter lanes
     - olf_lane
     - LANES copies. One overlap line or one loop-filter line per cycle, three stages for a loop-filter line and two
       for overlap
   * - write-back
     - olf_wb
     - the tile register and the output beats, sent while the next step is filtered
   * - register block
     - olf_regs
     - AHB-Lite slave on hclk with the configuration and event handshakes

The memories, the clock gate and the synchronizers sit behind wrappers: olf_ram_rowbuf, olf_ram_flags,
olf_rf_current, olf_clock_gate, olf_sync and olf_reset_sync.

The window registers are the transpose arrays. A lane reads a line along or across the window at an edge position,
and because edges sit only at a few fixed rows and columns, the read and write multiplexers stay small. Note that
the final tile goes into a tile register of its own instead of back into the current store. The store then only
buffers input, and the tile register (3,072 bits) buys a step with no serial write-back phase.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - instances
     - macro
     - organisation and use per step
   * - u_rowbuf_luma_p0, u_rowbuf_luma_p1
     - fakeram7_256x256
     - word = two luma lines of one macroblock column, address = 2 mbx + line pair. Frame picture: p0 holds the
       even open lines, p1 the odd. Field picture: p0 the upper four, p1 the lower four. Two reads and two writes
   * - u_rowbuf_chroma_p0, u_rowbuf_chroma_p1
     - fakeram7_256x256
     - word = two chroma lines, each 8 Cb then 8 Cr pixels, the same mapping. Two reads and two writes
   * - u_flags
     - fakeram7_128x64
     - the side-band word of the macroblock above, one word per column. One read and one write. The word read in
       the previous step is kept as the above-left word
   * - u_current0, u_current1
     - fakeregfile_64x64
     - one macroblock in 48 words (luma row r half h at 2r + h, chroma line r Cb at 32 + 2r and Cr at 33 + 2r),
       used as ping-pong. 48 writes from the input, 48 reads into the window

Step length
-----------

A step loads the 48 words of its macroblock from the current store at one word per cycle, luma first. The row-buffer
read of the above lines finishes under the load, at cycle 10. The luma passes start once the rows they need are in
(cycle 34 at LANES = 8), and the chroma passes fill the issue slots that the luma chain leaves while it waits for its
own results. A pass waits only for the results of the pass before it that its lines read, so a frame picture's row
and column edges follow each other with one spare cycle. The tile copy and the row-buffer write take one cycle at the
end, and the next step starts one cycle later. Below LANES = 8 the chroma is loaded first, so that its passes use the
idle slots during the luma load.

The step lengths below are from the RTL simulation at each LANES, with input and output never limiting. The figure
cycles_per_mb is the bench's workload run, a P field picture 120 macroblocks wide, measured over a whole row so that
the row-end flush is averaged in.

.. list-table::
   :header-rows: 1

   * - LANES
     - frame step
     - field step
     - flush step
     - cycles_per_mb (workload)
   * - 6
     - 120
     - 118
     - 76 to 96
     - 118.3
   * - 8
     - 89
     - 96
     - 54 to 61
     - 96.2
   * - 12
     - 87
     - 92
     - 50 to 57
     - 92.1

Going from 8 to 12 lanes saves little, because the 48-cycle load of the current store is serial. LANES = 8 is used.
The picture-end flush row adds W+1 flush steps to a picture. Over a 1080-line field (34 rows of 120 macroblocks) that
is 121 x 58 / 4,080, or 1.7 cycles per macroblock, so the sustained rate at LANES = 8 is about 98 cycles per
macroblock against the 128 required. At a width of one macroblock each row is one step and one flush step, about 153
cycles, and the next row's step reads the row buffers only after both have written them.

Overlap to loop filter
~~~~~~~~~~~~~~~~~~~~~~

An overlap lane takes two stages, and its result is written into the window registers in the third cycle after the
line was issued. A loop-filter lane that reads the pixel samples the window in the next cycle. From the issue of an
overlap line to the first loop-filter read of its pixels is therefore 4 cycles when the dependent line is issued
next, against the limit of 6 cycles in requirement 7. The sequencer's waits are computed for every pass transition
from the lane latency, so contention for issue slots can only add cycles, never remove them.

Clocks, resets and modes
------------------------

clk runs at 943 ps and hclk at 2.5 ns, asynchronous to each other. The only crossings are the configuration copy
(hclk to clk) and the events (clk to hclk), both four-phase handshakes with a held word, and each request and
acknowledge crosses through a two-flop synchronizer. Every crossing is bounded by set_max_delay of one core period
(943 ps) with the clock latencies ignored.

rst_n is asserted asynchronously and released through olf_reset_sync. hresetn is already synchronous to hclk, as
AHB-Lite requires, and the register block uses it directly as a synchronous reset, timed like the other AHB inputs.
The scan library has no flop with an asynchronous reset, so every register resets synchronously through its D
input. Only the synchronizer flops use DFFASRHQNx1, and they stay off the scan chains. What each reset does alone
is tabled in doc/interface.rst.

Mode func carries the functional timing. Mode shift holds scan_en and test_mode at 1 and runs both clocks at 10 ns.
Scan uses 16 chains, 15 on clk and one on hclk, balanced within each domain. They are stitched by placement, and
stitched again after the clock tree, leaf by leaf, so that a hop between two flops sees the skew of one leaf net only
and needs no hold delay. test_mode
bypasses the reset synchronizer. Clock gates are ICG cells behind olf_clock_gate with their test enable on scan_en.
Memories are not written while scan_en is high.

Floorplan
---------

The outline is a square of side S with its northeast quarter notched for the motion-compensation reference cache.
The core is the L inside a margin m = 2.16 um, so its area is (S - 2m)^2 - (S/2)^2. The floorplan script sums the
netlist's cell and macro areas, solves that equation for 53% utilization, and rounds S up to a multiple of 2.16 um,
so that every macro edge that is flush with the core lands on a row and an M4 track. The macros take 12,001 um2
(four 256x256 row buffers of 33.25 x 84 um, the 128x64 flag store of 16.72 x 21.6 um and two 64x64 register files of
8.36 x 28 um). The netlist of commit 6a105b1 has 11,833 um2 of cells, which gives S = 252.72 um (an L-shaped die
of 47,901 um2), an L core of 45,736 um2 at 52.1% and arms 122 um wide. After scan insertion, repair and the clock
tree the placed utilization is about 60%. The RTL is not frozen yet. The first full pass did not route in this
outline, because the window's wiring asks for 10 to 15% more tracks than the elbow has (runs/, congestion record),
so the RTL or the outline must still change. S is recomputed from the netlist at RTL freeze and then fixed in
flow/settings.tcl (outline_side).

The data flow decides the macro places. Pixels enter on the west edge of the elbow and leave on its south edge, so the
elbow holds the input, both current stores, the window and the lanes. The current stores stand flush with the west
edge of the elbow, pins facing in, 16.2 um apart around the clock pins. The flag store sits in the middle of the elbow
next to the edge decoder. The luma row buffers stand back to back in the northwest arm, flush with the north edge,
with their pin edges facing outward into a 15-um channel on the west and a 40-um channel toward the notch face on the
east. The chroma row buffers stand in the south arm, pin to pin around a 31-um hub channel, the far one flush with the
east edge. A 256x256 macro has all 523 signal pins on one 84-um edge on M4 and blocks M1 to M4 over its area, so a pin
edge never faces another macro's back, and a macro is either flush with the core edge or at least 14 um from it, to
keep taps in the short rows beside it.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
   * - pixel input (pi_*)
     - west, lower half of the west arm
   * - clk, rst_n
     - west, middle of the elbow
   * - pixel output (po_*)
     - south, under the elbow
   * - AHB-Lite (h*, irq)
     - north edge of the west arm
   * - scan_en, test_mode, scan_in, scan_out
     - south edge of the south arm

The inner corner is where the west arm's buses turn into the elbow. The congestion map of the first global placement
put its hot spot there, and a 40% partial placement blockage of 40 um at the corner halved the overflow, so it stays
in the flow for global placement only (runs/ has the record).

Power grid
~~~~~~~~~~

Rails are on M1. Straps run horizontally on M6 (0.288 um wide, two per 5.4 um, 17% of the M6 tracks) and vertically
on M7 (0.544 um wide, two per 5.4 um, 25% of the M7 tracks), under the limits of 20% and 30%. M6 straps run parallel
to the rails, so each M6 strap lies on a rail of its own net and the rails reach M7 through full via stacks. The
macros get M5 grids joined to their M4 supply pins. The straps run to every outline edge, the notch faces included,
and the supply pins are 1-um stubs at the strap ends on the outline. These are the points where the decoder's grid
feeds the block, and they are the sources of the IR analysis. A grid fed over the whole length of its straps would
hide the drop inside the block.

A first estimate of the place-and-route tool's own analysis, at the slow corner with 15% activity (about 74 mW),
read about 8% of drop in the middle of the elbow. The sign-off analysis of the first routed design, at the typical corner with the
workload's activity and the stated macro powers, fed at the 364 strap-end pins, reads 3.57% on VDD and 3.10% on VSS,
over the 3% limit. More or wider straps within the track limits, or more feed points from the parent's grid, must
close it.

Timing budget
~~~~~~~~~~~~~

All figures are for the slow corner (SS, 0.63 V, 100 C) with LVT cells. A register-to-register stage of the core has
one period of 943 ps, spent as follows.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period of clk
     - 943
   * - setup uncertainty
     - -28
   * - setup of DFFHQNx1
     - -15
   * - clock to QN (about 70 ps) with the 5% late derate
     - -74
   * - clock-tree derate on unshared branches
     - -10
   * - skew between launching and capturing registers
     - -20
   * - logic and wire, derated
     - 796
   * - logic and wire at library delays (796 / 1.05)
     - 758

So a stage holds about 760 ps of cells and wire, some 20 levels of 35 ps. A macro read takes about 240 ps from clk
with its derate, and the register behind it takes the data with no logic between, so about 630 ps remain for the
wire from the pin edge. Macro inputs need 50 ps of setup and 50 ps of hold.

Port budgets count from the mean clock arrival at the registers, so the insertion delay of the tree does not enter
them. Every port meets a flop directly, and we allow 30 ps for a port register clocked away from the mean.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - inside
   * - pi_valid, pi_data, pi_first, pi_side
     - 380
     - 943 - 380 - 28 - 15 - 30 = 490
   * - pi_ready
     - 380
     - 943 - 380 - 28 - 74 - 30 = 431
   * - po_ready
     - 470
     - 943 - 470 - 28 - 15 - 30 = 400
   * - po_valid, po_data and the other outputs
     - 470
     - 943 - 470 - 28 - 74 - 30 = 341
   * - AHB-Lite inputs (hclk, 2,500 ps)
     - 1,100
     - 2,500 - 1,100 - 28 - 15 - 30 = 1,327
   * - hreadyout, hresp, hrdata, irq
     - 1,100
     - 2,500 - 1,100 - 28 - 74 - 30 = 1,268
   * - every data port in shift (10 ns)
     - 3,000
     - 10,000 - 3,000 - 28 - 74 - 30 = 6,868

Crossings between clk and hclk, and every path from rst_n, are bounded to 943 ps of data path with the clock
latencies ignored.
