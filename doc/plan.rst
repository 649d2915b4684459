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

We name pixels by their place in a window. For step (x, y) the luma window covers lines 16y-8 to 16y+15 (rows 0 to
23) and columns 16x-8 to 16x+15 (columns 0 to 23), and each chroma window lines 8y-8 to 8y+7 and columns 8x-8 to
8x+7 (rows and columns 0 to 15). Columns 0 to 7 are the open columns of the previous step, rows 0 to 7 of the
other columns are the open lines of macroblock (x, y-1) from the row buffers (in a field picture rows 6 and 7 are not
yet smoothed on vertical edges, see "Overlap smoothing"), and the rest is macroblock (x, y) from the current store.
The window is a frame of reference, not a register: the transpose arrays hold only a band of it at a time (see
"Transpose arrays").

A step runs six passes. A pass finishes, for every pixel it writes, before the next pass reads that pixel.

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

The table gives the order of a field picture. A frame picture takes the horizontal and the vertical edges in their
spatial order, so P3 and P4 are one pass there, and so are P5 and P6 (see "Interlaced frame pictures").

Columns 4 to 7 belong to macroblock x-1 and rows 0 to 7 to the row above. The macroblock that holds a pixel decides
its block, its quadrant and whether it is field-transformed. A worked check of the order: P5 at column 16 reads
columns 12 to 19, whose horizontal edges P3 and P4 have just finished. Columns 20 to 23 are not read by any loop
filter pass, because overlap smoothing at the next macroblock's column 24 can still change columns 22 and 23.

After P6 the luma rows 0 to 15 and columns 0 to 15 are final. They form the output tile, together with chroma rows 0
to 7 and columns 0 to 7, which is the chroma of macroblock (x-1, y-1). Luma rows 16 to 23 and chroma rows 8 to 15 are
final for this row once no later step of the row can reach them. For luma that is true of columns 0 to 7 at the end
of the step and of columns 8 to 15 at the end of the next step, so a carry keeps rows 16 to 23 of columns 8 to 15 for
one step, and step (x, y) writes the sixteen luma columns of macroblock x-1 into the row buffers. Chroma rows 8 to 15
of columns 0 to 7 are macroblock x-1's chroma and are written in the same step. Columns 16 to 23 (chroma 8 to 15)
become columns 0 to 7 of the next step.

Interlaced frame pictures
~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame picture that olf receives is an interlaced frame. Its two fields are filtered apart wherever lines meet
across a horizontal edge, and the order of the edges is the spatial one:

* horizontal edges are not smoothed, so P2 is off,
* every horizontal loop-filter edge, luma and chroma, is filtered within each parity. An edge at line L for parity p
  takes P1 to P4 from lines L-8+p, L-6+p, L-4+p and L-2+p, and P5 to P8 from lines L+p to L+6+p,
* horizontal edges are filtered from top to bottom, subblock and 8x8 edges in their spatial order,
* vertical edges are filtered in segments of four lines of one parity inside each group of eight rows, in the order
  of columns 4, 8, 12 and 16, each within its parity. In a frame picture P5 and P6 are one pass.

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
row buffers and four more band rows, which the memory list and the register budget do not give. A smaller store
would do: A1 matters only below A0, which is below PQ and so at most 30, so A1 taken in the step in which lines 4 to
10 are final and clipped to 31 keeps the result exact in 5 bits. That is 64 values per macroblock column (16 luma
and 2 x 8 chroma columns, both parities), 40,960 bits for 128 columns, still beyond the four row buffers and the
flag store, whose 64-bit words hold the side-band word of the macroblock above. The bench case d3_pattern carries the
pattern in luma and chroma, and its expected output is made with A1 taken equal to A2.

Vertical overlap edges are smoothed on all sixteen lines, also between a field-transformed and a frame macroblock,
because the band is in frame order and the two sides of each line are neighbours in the picture. Chroma is never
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

olf keeps the rule in two places. Inside a step, P1 writes its y1 and y2 into the entry register of a row, and P2
reads them in the band at rows 6 to 9 and 14 to 17 (chroma 6 to 9). Columns 7, 8, 15 and 16 of the luma band and
columns 7 and 8 of each chroma plane hold 10 signed bits in b6 to b15 and in the entry registers, which are all the
places those pixels pass between the two passes. Overlap lanes read and write them raw, and every other reader (the
loop-filter lanes, the tile and row-buffer words, the left bank) sees them clamped. The lane registers each overlap
result both raw and clamped, so no clamp sits on the path into the band. If P2 is off for that column, the clamped
view is the single clamp.

Across a macroblock row the row buffers hold 8 bits, with no spare bits in the 256-bit words. So in a field picture
the last two lines of a macroblock row (luma 14 and 15, chroma 6 and 7), which the horizontal edge of the row below
reads, are stored unsmoothed. P1 of a field picture runs on window rows 6 to 21 (chroma 6 to 13) instead of 8 to 23
(chroma 8 to 15). It takes the same number of lines and issue slots, and rows 6 and 7 use the enables and rounding of
the macroblocks above, as they enter from the row-buffer read registers. The flush steps (x, H) smooth the
picture's last two lines this way.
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
       the edge enables of every line and segment, and the issue of the band phases, shifts and store accesses
   * - row-buffer access
     - olf_rowbuf
     - the four row buffers split by parity (by line half in a field picture), one read and one write register
       per macro
   * - transpose arrays
     - olf_xpose
     - the P and Q arrays (the luma and chroma bands), the entry registers, the held rows, the left bank and the
       carry
   * - filter lanes
     - olf_lane
     - LANES copies. One overlap line or one loop-filter line per cycle, three stages for a loop-filter line and two
       for overlap. The overlap's first stage leaves each output as a sum word and a carry word (carry-save), with
       only the carry out of the three bits that the shift drops; the second adds them and clamps
   * - write-back
     - olf_wb
     - reads each tile from the drain-role store and sends it while the next step is filtered
   * - register block
     - olf_regs
     - AHB-Lite slave on hclk with the configuration and event handshakes

The memories, the clock gate and the synchronizers sit behind wrappers: olf_ram_rowbuf, olf_ram_flags,
olf_rf_current, olf_clock_gate, olf_sync and olf_reset_sync.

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
       used as ping-pong between the filter and the drain role (see "Current stores"). Words 48 to 63 take the
       left columns of the tile

Transpose arrays
----------------

Each plane's window rows flow through a band of registers in row order: they enter through the vertical overlap,
leave it as columns through the horizontal edges, and come back as rows through the vertical loop-filter edges
before they leave the band. The band of a plane is continuous across steps, so the rows of step x+1 follow those
of step x without a gap.

Band
~~~~

The luma band holds 16 rows of columns 0 to 19, and the chroma band 16 rows of Cb columns 0 to 11 and Cr columns 0
to 11. Band rows b0 to b7 form the P array and b8 to b15 the Q array. A row enters at b15, every entry shifts the
band up by one row, and the row in b0 leaves. The band never shifts while a lane result is on its way, so every lane
reads and writes fixed band positions. Columns 20 to 23 of luma (chroma 12 to 15) are never read by a loop-filter
pass in the step, so they go from the current store straight to the left bank. The chroma band is as deep as a
chroma window, so the row entering in a shift and the row leaving in it are the same window row of two consecutive
steps. An entering chroma row therefore takes its columns 0 to 3 from the leaving row's columns 8 to 11, in the
shift itself.

The horizontal passes run while the band holds the rows they need. For a luma step these are two phases:

.. list-table::
   :header-rows: 1
   :widths: 10 14 38 38

   * - phase
     - band
     - field picture
     - frame picture
   * - F1
     - rows 0 to 15
     - overlap on row 8, edge 8, subblock edge 4, then the vertical edges of rows 0 to 7
     - edge 4, edge 8, copy of rows 4 to 7, then the vertical edges of rows 0 to 7
   * - F2
     - rows 8 to 23
     - overlap on row 16, edge 16, subblock edge 12, then the vertical edges of rows 8 to 15
     - edge 12, edge 16 (or the field-transformed subblock edge), then the vertical edges of rows 8 to 15

The chroma band has one phase, F1, with rows 0 to 15 in the band: overlap on row 8, edges 4 and 8 in the picture's
order, and the vertical edges of rows 0 to 7. Between F1 and F2 the luma band shifts by 8 rows, and between F2 and
the next step's F1 by 16. The chroma band shifts by 16 between its phases.

A horizontal-edge line of column c reads P1 to P8 from one of four fixed patterns of band rows:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - pattern
     - P1 to P8
     - used for
   * - lower
     - b4 to b11
     - field 8x8 edges (rows 8 and 16), and the horizontal overlap on b6 to b9
   * - upper
     - b0 to b7
     - field subblock edges (rows 4 and 12)
   * - centre
     - b(p), b(p+2), ..., b(p+14) for parity p
     - frame edges 8 and 16, the field-transformed subblock edge
   * - top
     - P3 to P8 at b(p), b(p+2), ..., b(p+10)
     - frame edges 4 (P1 and P2 not read, deviation D3) and 12 (P1 and P2 from the held rows)

The frame picture's edge 12 reads lines 4 to 7 as P1 and P2 before they are filtered vertically. Those rows leave the
band with the vertical edges of F1, so F1 copies rows 4 to 7 of columns 4 to 19 into the held rows after edge 8 and
before the vertical edges write them, and edge 12 reads its P1 and P2 there. The vertical passes run on the P array,
in segments of band rows b0 to b3 and b4 to b7 in a field picture and of one parity (b0, b2, b4, b6 and b1, b3, b5,
b7) in a frame picture. The vertical passes keep the order of each picture type: in a field picture the 8x8 edges
(columns 8 and 16) before the subblock edges (4 and 12), in a frame picture the four edges in spatial order, each
within its parity. F1 reads and writes only rows 0 to 15, and F2's edges touch rows 8 to 23, after everything in F1
that reads those rows, so every pixel sees the passes in the picture's order. An edge whose P1 would lie above the
picture (edge 12 of a frame macroblock in the first macroblock row) is not filtered, as in the reference model.

Entry and exit
~~~~~~~~~~~~~~

A row is put together in an entry register: the left bank gives columns 0 to 7 (chroma 4 to 7), the current store's
two words of the row give columns 8 to 15 and 16 to 19 (rows 8 to 23), or the registered row-buffer word gives them
(rows 0 to 7). The vertical overlap of the row is issued from the entry register, and the row moves into b15 once
the results are back, four cycles after the issue. Four luma entry registers and two chroma ones are used in turn,
so luma rows keep coming every two cycles, as fast as the store delivers them, while earlier rows wait for their
overlap results.

When a row leaves b0, its parts go straight to their owners:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - leaving row
     - luma
     - chroma
   * - tile rows (luma 0 to 15, chroma 0 to 7)
     - columns 8 to 15 to store word r, columns 0 to 7 to word 48+r
     - Cb columns 0 to 7 to word 32+2r, Cr to word 33+2r
   * - other rows
     - the carry's oldest row and columns 0 to 7 form a line of macroblock x-1 for the row buffers; columns 8 to 15
       join the carry
     - columns 0 to 7 of Cb and Cr form a line of macroblock x-1's chroma for the row buffers
   * - every row
     - columns 16 to 19 to left-bank positions 0 to 3
     - columns 8 to 11 of each plane to columns 0 to 3 of the entering row

The lines of macroblock x-1 thus reach the row buffers as step x's rows 16 to 23 leave, early in step x+1. They are
written only where macroblock x-1 exists and a macroblock row follows, so a step at x = 0 never writes the words
of column 127, and the flag store is not touched in a flush step. The tile ends up in the store that its step used,
in words that the step has already read: tile row r goes to word r after the entry of window row 8 + r/2 has read
that word, and the chroma words after the entry of chroma row 8 + r. Each store word is read once per step, and
written only after that read, so no read ever meets a word that is still in the lanes. Tile rows that the
write-back does not send (the first and last picture row, the chroma of the first column and row) are not written,
because their tile can leave the write-back before they leave the band, and their store may by then hold the next
macroblock. They still count as done.

Left bank and the left-column ping-pong
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The left bank holds the open left columns that are not in the band: 24 luma rows of 8 pixels and 16 chroma rows of 4
Cb and 4 Cr pixels. Luma bank position k of a row is column 16+k of the step that wrote it, which is column k of the
next step. Row r is read whole when it enters, and its positions 4 to 7 are rewritten in the same cycle with the new
columns 20 to 23. Positions 0 to 3 are rewritten when row r leaves, which for luma is at least eight shifts before
row r of the next step enters. The old columns of a row are always read before the new ones are written, so one
bank serves both steps. The chroma bank keeps only columns 12 to 15 (the next step's 4 to 7); columns 8 to 11 go
from the leaving row to the entering one in the shift.

The left-column ping-pong is the pair of free word areas (48 to 63) of the two current stores: each tile's left
columns land in the store of its step, and the next macroblock's in the other store. Macroblock k of the stream
goes to store k mod 2, and a flush step keeps the store of the step before it. Every store write, by the input or
by a leaving row, waits until each older tile in that store has been read past that word, and the first beat of a
macroblock waits until the macroblock before it has started, because until then flush steps can still write tiles
into the store that the new macroblock takes. With po_ready low the write-back stops, then the input, then the
steps, and no tile word is overwritten early (finding O3).

Wiring
~~~~~~

Every array register has a small fixed set of write sources:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - registers
     - write sources
   * - band, Q array
     - shift neighbour, the lane of its column; b15 loads from the entry registers instead of a neighbour
   * - band, P array
     - shift neighbour, the lane of its column, and in the eight luma and four chroma columns beside a vertical edge
       the lane of its row in a field picture and in a frame picture
   * - entry registers
     - one load port, the overlap lane of its edge in the eight overlap columns
   * - left bank
     - the entry path (positions 4 to 7) or the exit path (luma positions 0 to 3)
   * - held rows, carry
     - band rows b4 to b7 (held rows), shift neighbour or the leaving row (carry)

The largest write fan-in is four sources, in the P array beside a vertical edge; the array registers hold their value behind clock gates, not through a hold input (see "Clock gating"). Column segment k
of a plane belongs to lane group k mod GROUPS, and lane 4g+s of group g serves column 4k+s of each of its segments,
so each lane reaches only its own columns: two luma and two chroma columns at LANES = 8, four of each at LANES = 6.
A vertical segment of the P array belongs to the lanes of its rows. The vertical overlap of an entering luma row
goes to lanes LANES-1 and LANES-2, and of a chroma row to lanes LANES-3 and LANES-4. These lanes also serve column
segments, so each cycle a luma phase slot goes first, then the entry overlaps whose lanes that slot leaves free, then
a chroma phase slot that needs none of the lanes taken.

Clock gating
~~~~~~~~~~~~

Every array register that holds its value between writes sits behind a clock gate, so the array flops need no
hold multiplexer. A gate opens in the cycle before the edge that writes its registers, and what remains in front of
a flop is the choice among its write sources. A lane can write only some band positions (those that a loop-filter
or overlap result of some slot lands on), and each of those has a gate of its own. The other positions are written
by shifts alone. They share a gate per column and block of eight rows (four in the wide columns, whose pixels have
10 bits), so in the RTL most shifts from one row into the next stay behind one gate. Such a shift runs from flop to
flop with no cell between, and across two gated nets it needs a hold delay. For the same reason the carry has a gate
per column. Every gate clocks 8 to 64 flops. The clock stage copies gates of more than 24 flops by location (see
"Clock structure"), so a shift can still cross from one copy to another, and hold repair pads those shifts.

.. list-table::
   :header-rows: 1
   :widths: 26 20 12 42

   * - registers
     - gates
     - flops per gate
     - enable
   * - band positions that lanes write
     - 150 luma, 156 chroma
     - 8 or 10
     - the plane's shift, or a lane result for that position
   * - other band positions
     - 36 luma, 44 chroma (column and block of rows)
     - 16 to 64
     - the plane's shift
   * - luma entry registers
     - 28 (4 registers x 7 column groups)
     - 16 to 48
     - the load of that register for the group's columns, or the overlap result of the group's lane
   * - chroma entry registers
     - 16 (2 x 2 planes x 4 column groups)
     - 16
     - as for luma
   * - left bank
     - 48 luma (entering and leaving port per row), 32 chroma (row and plane)
     - 32
     - the row's entry load, or the leaving row with the bank flag
   * - carry
     - 8 (column)
     - 64
     - a shift with the carry flag
   * - held rows
     - 16 (row and group of four columns)
     - 32
     - the hold of rows 4 to 7
   * - lane read registers
     - 1
     - 576
     - any read (as in release 1.0)

The transpose arrays then have 535 gates and the block 554, with 15,110 of its 17,523 flops behind a gate (27 per
gate on average). The flops left on the free clock are the pipeline registers that load every cycle (slot picks,
write selects, the lanes' stage registers outside their own gate), the registers of the input, the write-back and
the register block, and the two top bits of each wide entry column (48 flops). Those clear on any load of their
register and keep a hold multiplexer. The gates of release 1.0 outside the arrays (the lanes, the hub and the
write-back, 128 to 576 flops each) stay as they were.

Each enable comes from registers of the same clock. The band's enable is the OR of the plane's shift (from the
sequencer) and of up to six lane results for the position, each the AND of a registered write select with the
lane's write valid, so it is four to five levels of logic. A gate's clock pin is clocked about one leaf buffer (40
ps) ahead of its registers, and the gate needs about 30 ps of setup, so the enable has 943 - 28 - 74 - 10 - 20 - 40
- 30 = 741 ps, or 706 ps at library delays, against the 796 ps of a register-to-register stage. A gate that drives
a tree of its own (the lane read gate of 576 flops) loses one more buffer delay for each level below it. The test
enable of every gate is scan_en, so every gate is open in shift and the chains shift through every flop.

The array registers have no reset, as in release 1.0, and the bench's runs with a core reset in mid-traffic pass
with them.

These are the gates of the RTL, one for each enable. The clock stage copies each of them for every group of its
registers that placement puts together, so that no gated net in the layout drives more than 24 registers (see
"Clock structure").

Stored polarity
~~~~~~~~~~~~~~~

The library's flop has only an inverted output (DFFHQNx1), so a shift from one row into the next would need an
inverter behind each flop. Odd band rows and odd carry rows therefore store the complement of their pixels, and a
shift runs from QN of one row straight into D of the next. Every writer and reader of an odd row takes the
inversion into its own logic:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - registers
     - stored
     - writers and readers that invert
   * - band rows b1, b3, ..., b15 (both planes, top bits of the wide columns too)
     - complement
     - the shift from the row below it or from an entry register, lane results written into the row, the lane
       read multiplexers, the held rows (from b5 and b7)
   * - band rows b0, b2, ..., b14
     - true
     - the shift from the odd row above it
   * - carry rows 1, 3, 5, 7
     - complement
     - the shift from b0 (into row 7) and from row 7 into row 6, and so on down to row 0
   * - entry registers, held rows, left bank, lane read registers
     - true
     - none; b0, which the exit, the carry and the left bank read, is an even row

Synthesis folds each inversion into the cell in front of the flop or into the reader's logic (an AO cell becomes
an OA or AOI cell), and it keeps every register's stored value as written, so the equivalence check and the scan
chains see the registers as the RTL writes them.

Reads
~~~~~

A lane's read multiplexer is unchanged: each pixel of a lane chooses among 20 to 44 sources, one for each band
position that some slot, layout and lane of the lane's group reads as that pixel (a raw and a clamped read of a wide
position count as two). A lane reads its two luma and two chroma columns in the six row patterns of the horizontal
edges, the held rows for the frame picture's edge 12, and the four vertical-edge columns of its P-array rows. The
entry registers' overlap pixels come through a separate two-way choice. Narrowing the reads needs a fixed read
port that the band is moved to, which costs a shift per pass and changes the phase schedule and the ordering loop,
or a registered preselection, which adds a cycle to the loop. The cell target of release 1.1 (at most 56,000
instances at synthesis, against 68,184 in release 1.0 and the estimate of about 48,000 in the requirements) is met
without it, so the reads stay as they are, and the step lengths and cycle counts of "Step schedule" do not change.
The largest write fan-in is still four sources (the shift neighbour and up to three lanes, in the P array beside
a vertical edge), now without a hold input. The reads are the next step toward the estimate of 48,000.

Current stores
~~~~~~~~~~~~~~

In a macroblock step the store of its macroblock has the filter role and the other store the drain role. A flush
step works in the store of the step before it.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - role
     - port
     - use per step
   * - filter
     - read
     - entry of luma rows 8 to 23 (words 0 to 31) and chroma rows 8 to 15 (words 32 to 47): 48 reads
   * - filter
     - write
     - the step's tile rows as they leave: luma rows 0 to 7 in the step (16 writes), luma rows 8 to 15 and chroma
       rows 0 to 7 early in the next step (32 writes)
   * - drain
     - read
     - the write-back, two words per beat: luma beat i reads words i and 48+i, chroma beat j words 32+2j and 33+2j;
       48 reads, after the entries in a cycle that both want
   * - drain
     - write
     - the input's fill of the next macroblock (48 writes) and the late tile writes; a tile write goes first

The write-back reads a tile word only after it has been written, and the input writes a word only after the
write-back has read it. Because the write-back reads luma words 0 to 15 in order, the fill follows it one beat
behind when the output is not stopped. Words 16 to 31 hold no tile.

Row buffers and the hub
~~~~~~~~~~~~~~~~~~~~~~~

Each row-buffer macro has one read register (256 bits) next to its output and one write register next to its
input. The above rows enter the band straight from the read registers, two lines per word, so no copy of the above
lines is kept. The leaving lines of macroblock x-1 fill the write registers half by half and each word is written
when its second line arrives (a field picture pairs lines r and r+1, a frame picture lines r and r+2 of one parity).
A second register on a bus is added only where a placed path needs it.

The write-back
~~~~~~~~~~~~~~

The write-back reads the drain-role store, two words a beat, into one beat register, and sends the tile of the
previous step while the band works on the next. There is no register copy of the tile. A tile description (its
position, rows, po_keep, chroma and last flags) travels in a two-entry queue from the sequencer, so a tile can wait
for its late rows without holding up the next step's description.

Step schedule
-------------

The luma band sets the step, and the chroma band, the stores and the lanes fit into its gaps. A luma step is four
parts: the shift by 16 that brings in rows 0 to 15 while the previous step's rows 8 to 23 leave, F1, the shift by 8
that brings in rows 16 to 23 while rows 0 to 7 leave, and F2. The chroma band does its shift by 16 and its F1 beside
these, and the step ends when both bands are done.

Shifts
~~~~~~

A tile row leaves with two store writes and an entering macroblock row needs two store reads, so a shift takes two
cycles wherever either happens. In the shift by 16 the first eight shifts pair a leaving tile row with an entering
row from the row buffers, and the last eight a leaving row for the row buffers with an entering macroblock row: 32
cycles. In the shift by 8 a leaving tile row pairs with an entering macroblock row, the writes and the reads on the
two ports of the step's store: 16 cycles. A row with vertical overlap lines waits four cycles for its results in one
of the four luma entry registers, and the next rows are built behind it, so the overlap adds only its latency once
per shift. Rows 16 to 19 are built during F1.

Phases
~~~~~~

Lanes are issued in slots. A slot gives each lane group one segment (or four overlap lines), so a pass of n segments
takes ceil(n / GROUPS) slots. An overlap result can be read by a slot issued 4 cycles after its own, a loop-filter
result by one issued 5 cycles after. Where a pass reads only what the same segment of the pass before wrote, its
slots follow those of the earlier pass in the same order, and it waits only the difference. The slots of F1 and F2
come from a table of the picture structure, whatever edges are on, so only the shifts grow with the pattern: an
entering row with vertical overlap lines waits for their results. The worst pattern is therefore a frame picture with
overlap on every macroblock, and transform sizes and the intra and inter mix do not change a step's length.

.. list-table::
   :header-rows: 1

   * - part, in cycles at LANES = 8, overlap on every macroblock
     - field picture
     - frame picture
   * - shift by 16, with vertical overlap on entry
     - 43
     - 38
   * - F1
     - 28
     - 34
   * - shift by 8
     - 17
     - 17
   * - F2
     - 28
     - 34
   * - step, from its start to its end
     - 116
     - 123
   * - period, from a step's start to the next step's start in the row
     - 117
     - 124

For example, a field F1 at LANES = 8 issues the overlap on row 8 in slots 0 and 1, edge 8 in slots 3 and 4, edge 4
in slots 7 and 8, the vertical 8x8 edges after every horizontal result of rows 0 to 7 is back, and the vertical
subblock edges after them. A frame F1 needs four slots for each of edges 4 and 8 and four dependent vertical passes
in spatial order.

Counts per step on the worst pattern:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - resource
     - used
     - available
   * - filter-role store, reads
     - 48
     - one per cycle
   * - filter-role store, writes
     - 16 in the step, 32 early in the next
     - one per cycle
   * - drain-role store, reads (write-back)
     - 48
     - one per cycle, after the entries
   * - drain-role store, writes
     - 48 fill and the late tile writes
     - one per cycle, after the leaving rows
   * - row buffers, each
     - 2 reads, 2 writes
     - one per cycle
   * - flag store
     - 1 read, 1 write (none in a flush step)
     - one per cycle
   * - luma lane slots, frame
     - 32 (LANES = 6), 16 (8), 16 (12) horizontal; 16, 8, 8 vertical
     - the luma phases
   * - chroma lane slots, frame
     - 16, 8, 8 horizontal; 8, 4, 4 vertical
     - the luma shifts and phase gaps
   * - output beats
     - 24, two store reads each
     - 48 cycles at full rate

The period is what the input sees: with the input always valid and the output always ready, the first beats of
consecutive macroblocks of a row are one period apart. Without overlap a frame step takes 116 cycles and a field step
108, and overlap adds 7 and 8. The chroma band has the lowest issue priority, so overlap on luma entry delays it, but
at LANES = 8 it ends within the luma band's 123 cycles in a frame picture and sets a field step at most at 117.

A sweep on the RTL confirmed the worst pattern at LANES = 8: picture structure and type, overlap on or off, every
transform size, intra and inter mixes, field-transformed macroblocks, every macroblock alike in each of the six
blocks' intra or inter 4x4 coding, every ordered pair of the 32 luma block patterns side by side, and random
pictures. No frame period was over 124 cycles and no field period over 118 (field pictures with only the lower luma
blocks intra). The quantizer does not gate overlap in olf, because the side-band flag decides.

The bench's workload is therefore a frame picture of 120 by 2 intra macroblocks with overlap on every one, followed by
the P field picture of intra macroblocks with overlap in a checkerboard with inter 4x4 macroblocks. The frame picture
gives cycles_per_mb, the cycles of a whole row with its flush divided by its width. The field picture adds the
horizontal overlap and subblock edges that the frame picture lacks, for the activity of the power figure. A probe
bound into the bench (make step-lengths, on the patterns, sweep, pictures and workload runs) gives the longest step
and period of each picture structure:

.. list-table::
   :header-rows: 1

   * - LANES
     - cycles_per_mb, workload
     - longest period, field (sweep)
     - longest period, frame (sweep)
   * - 6
     - 140.93
     - 142
     - 155
   * - 8
     - 124.79
     - 118
     - 124
   * - 12
     - 124.79
     - 117
     - 124

At LANES = 6 both structures miss 128 cycles, because every loop-filter pass then takes twice the slots and the
four dependent vertical passes of a frame picture in spatial order cannot hide their waits. The worst pattern
differs there: with overlap on only some luma blocks the chroma band sets the step, up to 155 cycles in a frame
picture with field-transformed macroblocks whose upper luma blocks are intra. The requirements accept about 170
cycles at six lanes. LANES = 12 gives nothing over 8, because a group then still serves two of the four column
segments. LANES = 8 is used.

The picture-end flush row adds about 2 cycles per macroblock over a 1080-line field.

Flushes
~~~~~~~

Step (W, y) at the end of a row consumes no macroblock. Its rows enter with columns 0 to 7 from the left bank and
nothing from the store, so its entries take one cycle each, and only the edges of columns 4 to 7 are on. Its tile is
the last eight columns of the row (po_keep marks the left half), and it writes macroblock W-1's lines into the row
buffers. It works in the store of the step before.

Steps (x, H) after the last row read only the row buffers. Their rows 8 to 23 are empty, F1 runs the horizontal
subblock edge at row 4 and the vertical edges of rows 0 to 7, and F2 finds nothing to do. They send the last eight
lines of the picture with the last row's chroma. Edges that would reach outside the picture are disabled.

A drain ends every picture: both bands shift in 16 empty rows, which pushes the last step's rows 8 to 23 (chroma 0 to
15) out to the store and the row buffers, so the picture's last tile is complete without waiting for the next
picture. A picture one macroblock wide also drains after every row, because step (0, y+1) reads the lines that
these rows write.

Ordering loop
~~~~~~~~~~~~~

An overlap lane takes two stages and its result is written into the band (or the entry register) in the fourth
cycle after its slot. The horizontal overlap of F1 and F2 is followed by the 8x8 edge of the same column segment, so
from the overlap slot to the loop filter's read of that pixel is 4 cycles. A vertical overlap on an entering row is
written in its entry register, the row moves into b15 in the next cycle, and the phase that needs the row starts when
the last such row is in. We measure the ordering loop of requirement 7 as the distance from the last overlap result
that a loop-filter phase depends on to that phase's first read, which is what the pipeline fixes, and it is at most
6 cycles without contention. A pixel smoothed as its row enters can wait longer for the other rows of its line to
arrive; that wait is data arrival, not the loop, and it is listed as an open point.

Register and cell budget
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - bits
     - how
   * - luma band
     - 2,640
     - 16 x 20 x 8, and 10 signed bits in columns 7, 8, 15 and 16 of b6 to b15
   * - chroma band
     - 3,152
     - 16 x 24 x 8, and 10 signed bits in columns 7 and 8 of each plane in b6 to b15
   * - entry registers
     - 944
     - four luma (20 pixels), two chroma (8 pixels a plane)
   * - held rows
     - 512
     - 4 x 16 x 8, frame pictures only
   * - left bank
     - 2,560
     - 24 x 8 luma, 16 x 4 x 2 chroma
   * - carry
     - 512
     - 8 x 8 luma
   * - total
     - 10,320
     - against 11,776 for the window (8,704) and the tile register (3,072)

The count of bits barely changes, because the window's problem was its wiring, not its flops. The band's 5,792
flops have at most four write sources, against up to eight lane sources on each of the window's 8,700 bits, and a
lane result reaches two to four columns instead of every position its pass can write. The first synthesis of the
reworked RTL counts the cells per unit (runs/transpose_rework.rst).

Release 1.1 puts the array registers behind clock gates and stores odd band and carry rows inverted (see "Clock
gating" and "Stored polarity"). Synthesized alone at LANES = 8, the units then count:

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cell area (um2)
     - flops
     - clock gates
     - release 1.0 instances
   * - transpose arrays (olf_xpose)
     - 34,800
     - 6,086
     - 11,654
     - 535
     - 50,591
   * - row-buffer hub (olf_rowbuf)
     - 5,326
     - 834
     - 2,088
     - 8
     - 5,326
   * - edge decoder and sequencer (olf_edge)
     - 3,880
     - 531
     - 894
     - 1
     - 3,880
   * - write-back (olf_wb)
     - 1,449
     - 211
     - 412
     - 2
     - 1,449
   * - lanes (olf_lane, each of 8)
     - 1,148
     - 173
     - 282
     - 1
     - 1,148
   * - pixel input (olf_in)
     - 958
     - 143
     - 277
     - 0
     - 958
   * - register block (olf_regs)
     - 681
     - 98
     - 193
     - 0
     - 681

The arrays lose 15,791 cells and keep every flop. About 10,000 hold multiplexers (AO32 and OA332 cells for the most
part) and 3,400 inverters behind shifting flops go, and 534 gates come in. The flat netlist has 54,861 cells, 17,523
flops and 554 gates, against 68,184 cells and 20 gates in release 1.0. It is smaller than the units added up (56,278
cells and 17,774 flops), because synthesis works across the units there and drops registers that nothing reads. The
units added up to 3,885 cells more than the flat netlist in release 1.0, and add up to 1,417 more now.

The table is that of the arrays' rework. The lanes' carry-save overlap stage ("Timing budget" below), which came
after the first layouts of release 1.1, takes each lane from 1,148 instances and 282 flops to 1,079 and 274 (make
unit-synth), and the flat netlist to 54,458 instances, 17,459 flops and 554 gates (run synth-12).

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

So a stage holds about 760 ps of cells and wire, some 20 levels of 35 ps. A 14-bit carry that ripples through full
adders takes most of that, so the overlap's first stage in the lanes, which reads the lane read register through
the read gate's net, adds its five terms in carry-save form (at most three rows of full adders) and leaves the one
carry propagate of each output to the second stage, whose registers share the lane's gate. Release 1.0 and the
first layouts of release 1.1 rippled the whole sum in the first stage, and that path was the thinnest at SS. A macro read takes about 240 ps from clk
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

Clock structure
~~~~~~~~~~~~~~~

clk enters on the west edge at the middle of the elbow and reaches 17,317 registers and nine macro clock pins (the
two current stores have a read and a write clock each). 15,046 of the registers sit behind the 554 clock gates of
the RTL, and 2,271 are free. The elbow holds the band datapath and most of the registers, the west arm the luma row
buffers with their write-back registers, and the south arm the chroma row buffers around the hub. hclk enters on
the north edge of the west arm and clocks the 142 registers of the register block, which stand beside its pins.

The tree has three kinds of leaves under one balanced trunk:

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - leaf
     - count
     - driver
   * - gated net
     - about 1,240
     - a copy of its RTL gate at the centre of at most 24 registers within 40 um, driving them with no buffer
       between: ICGx1 to ICGx5 for fewer than 12 registers, a gate of the DC family for 12 or more; where the copy
       would be early even as the slowest of its family, a lift buffer stands in front of it
   * - free registers
     - 2,271 registers
     - leaf buffers of the tree
   * - macro clock pin
     - 9
     - a BUFx12 beside the macro on a VDD stack column, fed through a BUFx4 from three levels above its own leaf

Gates
^^^^^

The RTL keeps one gate per enable, and an enable's registers are wherever placement puts them. In release 1.1 a
gated net spanned up to 410 um (the lane read gate, 576 registers of all eight lanes), the builder put up to five
buffer levels below a gate, and it delayed every other branch to match. We bound every gated net to 24 registers
within 40 um, measured as half the perimeter of their clock pins. The clock stage copies each gate once for each
such group, cutting its registers in two across the wider side until every group fits, and places each copy at
its group's centre. A few scattered registers therefore each get a copy of their own. The copies share the gate's
enable and test enable, so they open and close together and the netlist's function does not change. The
sign-off's equivalence checks compare the routed netlist, copies and all, with the RTL.

A copy's own delay, from its clock pin to its registers, follows its load. At SS an ICGx5 reaches one to three
registers in 23 to 29 ps and 16 to 24 registers in 37 to 45 ps, and a group of eight registers spread over 70 um in
up to 52 ps. The builder balances the tree at the registers through the copies, but only as far as its own delay
model goes, so copies of 12 registers or more are gates of the DC family (ICGx8DC when made), which reach 12 to 24
registers 10 to 14 ps sooner than ICGx5, and no group may exceed the 40 um. At SS an ICGx5 driving 24 clock pins
and their wire switches in about 50 ps, so no gate needs a buffer below it, and the sign-off reads about 40 ps of
clock-pin slew at TT against its 60 ps. The lane read gate falls into about 40 copies, most of them inside one
lane, so it needs no split in the RTL. A gate per lane in the RTL would still leave each lane's 72 registers spread
as placement puts them, and in a trial of release 1.1 it moved the placement so far that the scan_en inverter for
the macro write enables broke its slew limit. With the copies made at the clock stage, the netlist and placement
are those of release 1.1, where that inverter meets its limit. If a later RTL change moves it past the limit again,
the fix is an inverter at each macro, fed from the nearest scan_en leaf, in place of one inverter for all seven.

Each copy widens the enable's net. The lane read gate's enable reaches about 40 gates across the elbow, and it
arrives at the clock stage with a long wire (629 ps at SS before repair). Setup repair at the clock stage buffers
these nets like any other, and the gates' own setup is checked with the registers' afterwards. The enable budget of
"Clock gating" (741 ps derated) holds for the logic, and the buffering takes part of the rest.

Trunk and levels
^^^^^^^^^^^^^^^^

A BUFx12 beside the clk pin drives one BUFx12 at the centroid of the clock sinks, near the inner corner of the L,
and the builder builds the rest of the tree from that buffer's net over all leaves. Left to choose its own top
levels, the builder drives anything from 1 to 12 buffers from its root depending on the placement, and the
registers' depth then changes from one placement to the next; with the head fixed the registers stand 8 or 9 cells
deep. Below the head the tree branches two to six ways at each level, out to about 250 buffers at its last trunk
levels, and those drive the leaf buffers of the free registers and the gate copies. The builder reads the
extraction rules, so that its wire estimates follow extraction and the balance holds after routing. It uses BUFx4
to BUFx12, a 20 ps skew limit and double width and spacing on the upper half of the levels (its default). hclk's
tree is a BUFx12 beside its pin and BUFx8 among the 142 registers, 2 cells deep.

Leaf balance
^^^^^^^^^^^^

Timed on global routes, the builder's tree still leaves the registers behind one leaf up to about 20 ps from those
behind another at SS, and neighbouring registers of the transpose bands often sit behind different gate copies, so
that a band shift sees the difference. Right after the tree is built (and before hold repair), the clock stage routes
globally and times every leaf with each cell of its family, the cells whose clock input loads the tree alike
(ICGx1 to ICGx5 at 2.13 fF, the DC gates at 5.75 fF, BUFx2 to BUFx5, BUFx6f to BUFx12). ICGx1 to ICGx4 reach a
light load sooner than ICGx5 does, and the weaker DC gates reach a heavy one later than ICGx8DC, so each family
spans a few ps either way. A leaf that even its slowest cell leaves more than 4 ps below the registers' median is
also timed behind each lift buffer (BUFx2 to BUFx4, about 20 ps) with every cell of its kind, since it then loads
only the lift buffer. A cell is offered only while the slowest clock-pin slew behind it stays within 60 ps at SS
(the sign-off allows 60 ps at TT), or within the slew of the cell in place where that is higher. The target is the
arrival at which the leaves' means spread least, and each leaf takes its option nearest to it. The cells are then
legalised and routed globally again, and a second round times the leaves in place and may change a leaf's cell
within its family and a lift buffer's size. A lift is made only where the registers stay within 10 cells of the
pin. Setup, the gates' enables included, and hold are timed and repaired after the balance, on the clock as it
stays. Swapping between families leaf by leaf would move the neighbours' arrival as well (a DC gate loads the tree
2.7 times more than ICGx5), which is why each leaf keeps to its family unless lifted. flow/clock_balance.tcl writes
clock_balance.rpt in the stage's folder.

.. list-table::
   :header-rows: 1

   * - branch
     - cells from the pin
     - insertion at SS (ps)
     - insertion at FF (ps)
   * - registers, gated and free
     - 8 or 9 (9 for 43)
     - 306 to 330, mean 317
     - 182 to 199, mean 189
   * - macro clock pins
     - 6
     - 247 to 274, mean 260 (57 ahead)
     - 145 to 163, mean 154 (35 ahead)
   * - hclk registers
     - 2
     - 68
     - 40

These are the routed layout's figures (run w, make check-clock). The same scripts on three other placements of the
same netlist read pair skews of 13.5 to 18.5 ps at SS (runs/clock_leaf_balance.rst).

Macro lead
^^^^^^^^^^

The macros' inputs need 50 ps of hold, and with the macro pins balanced to the registers most of their inputs
fail it at FF. Release 1.1 asked the builder for an 80 ps lead (a negative latency on each macro pin, built as
skew), and the builder met it by delaying every register branch: on run m's netlist that gave 12 to 15 cells from
the pin and 512 ps, against 8 cells and 385 ps on run n's. We now build the lead by structure. Once the tree
stands, each macro clock buffer is fed from the tree net three levels above its own leaf, through a BUFx4 placed
beside that net's driver, so that the long wire to the macro loads only the BUFx4. The macro pins then arrive about
57 ps before the registers at SS and 35 ps at FF. The remaining hold at the macro inputs is met by hold repair at
the clock stage, and the sign-off checks it at every corner. The lead costs the macro inputs setup: with the
macros' 50 ps of setup and a lead of up to 80 ps, a path from a register to a macro input has about 700 ps derated
(943 - 28 - 74 - 50 - 10 - 80), against the 796 ps of a register-to-register stage, and the sign-off times each
such path at SS.

Hold between gated nets
^^^^^^^^^^^^^^^^^^^^^^^

A band shift runs from flop to flop with no cell between, and so does the entry of a row into the band. Where the
two flops stand on different gate copies, the shift sees the skew between two leaves, up to the 20 ps of the pair
budget. Hold repair at both corners pads these at the clock stage (529 cells on run w). After routing, the ECO stage
gives each end that misses the ECO's hold margin of 10 ps one delay cell at its pin, since the sign-off reads hold a
few ps below the flow's own extraction. The hand-off models are written without the input drivers, which lowers an
input's hold by about 25 ps, so the ECO also gives a delay cell to each register pin that an input reaches with less
than 10 ps of hold as the models see it. On run w that is 429 ends and 74 input pins, with repair's resized cells
507 cells added or changed in all, and setup stays at +61.0 ps in the flow's timer. Repair over all ends instead
would pad every path that meets hold narrowly, hundreds of buffers for a dozen failing ends. After the tree is built
and balanced, the clock stage stitches the scan chains again by clock net: the flops of one gate copy together, and
the copies under one tree buffer (or one lift buffer) next to each other, so that a chain hop rarely crosses two
tree buffers.

Against earlier releases
^^^^^^^^^^^^^^^^^^^^^^^^

The always-running part of the tree drives every gate copy's clock pin (2.13 fF for ICGx1 to ICGx5, 5.75 fF for
the DC gates) and the free registers, so each copy costs clock power every cycle even while its registers hold.
Release 1.1's tree took 5.9 mW above its 554 gates and 1.8 mW below them. On run o, with a copy for every 1 to 16
registers (1,432 gates), the buffers above the gates still took 5.9 mW and the copies 1.7 mW, 7.71 mW in all and
5.7% below release 1.1. On run q, with copies of up to 16 registers, the tree took 5.7 mW and the 1,329 copies
1.7 mW, 10.4% below release 1.1.
Copies of up to 24 registers (run r, 1,160 gates) bring the tree to 5.3 mW and the copies to 1.6 mW, 6.91 mW in all
and 15.5% below release 1.1. Copies of 32 within 50 um (953 gates) reached 16% but broke the pair budget
(runs/release_1_2.rst). The DC gates of the present structure load the tree 2.7 times more than ICGx5 each, and the
builder drives that load with larger buffers (223 BUFx12 and 191 BUFx8 of 422 built, against 152 and 116 of 418 on
run v). On run w the clock takes 8.68 mW (the sign-off's clock power on the workload), 2.0 mW more than run v on the
same workload. Without the DC gates the pair budget was missed on one of four placements
(runs/clock_leaf_balance.rst). Release 1.1's and 1.2's figures below are on the field workload of their time.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2 (runs r and t)
     - run w
   * - clock gates
     - 20
     - 554
     - 554 in the RTL, 1,160 after copying
     - 554 in the RTL, 1,239 after copying
   * - clk tree buffers
     - not recorded
     - 3,183
     - 503 (492 built, 2 in the head, 9 macro feeds)
     - 441 (408 built, 2 in the head, 9 macro feeds, 22 lifts)
   * - cells from the clk pin to a register
     - up to 8 buffer levels
     - 13 to 17
     - 8 or 9
     - 8 or 9
   * - mean insertion at SS
     - 323 ps
     - 540 ps
     - 351 ps
     - 317 ps
   * - hold cells at the tree and at the ECO
     - 656 and 543
     - 2,226 and 1,142
     - 775 and 342 (15 on run r)
     - 529 and 507
   * - clock power on the workload at TT
     - not recorded
     - 8.18 mW
     - 6.91 mW, 15.5% lower (6.66 mW on run v's workload)
     - 8.68 mW

Scan shift clocks
~~~~~~~~~~~~~~~~~

The specification runs scan shift at 100 MHz on both clocks, and in shift the tester drives clk and hclk. A tester
makes its clock waveforms from one timing generator at one period, so in shift the two clocks run with a fixed
phase: both rise at 0 ns of the 10 ns cycle at olf's pins. olf_shift.sdc therefore creates both clocks with the same
waveform and times every path between them as a synchronous path of one period, and the sign-off configuration
declares the pair related (related_clocks). In the functional mode the clocks stay asynchronous: olf_func.sdc bounds
every path between them as a crossing, so the sign-off command keeps treating them as unrelated there.

With the clocks in phase, scan_en is timed in shift from its port to every register and clock gate of both clocks,
with the 3 ns budget outside against clk. test_mode alone is held at 1 by case analysis. The synchronizers of the
register block keep sampling in shift, and their crossings keep the functional bound of one core period without a
hold check; those exceptions start at the 41 registers that launch the crossings, so scan_en's own paths into the
other clock's registers stay fully timed. A tester that places hclk's edge away from clk's moves scan_en's window
at the hclk registers by the same amount; the hold margin of scan_en into the hclk registers at the fast corner,
given in the README for the release run, bounds how far.
