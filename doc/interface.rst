olf interface
=============

This is what olf shows at its ports and registers. It is written to be verified from: every rule the testbench
checks is stated here once. The filter arithmetic and the processing order are in the plan (doc/plan.rst); this
document says what goes in, what comes out, in which order, and what happens when requests meet.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 10 60

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk
     - in
     - 1
     -
     - core clock, 943 ps
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low. Asserted asynchronously for at least one clk period, released through a two-flop
       synchronizer (bypassed when test_mode is 1)
   * - pi_valid
     - in
     - 1
     - clk
     - input beat valid
   * - pi_ready
     - out
     - 1
     - clk
     - input beat accepted when pi_valid and pi_ready are both high. A flop gated by the port reset, low while
       the core is in reset
   * - pi_data
     - in
     - 128
     - clk
     - 16 pixels, pixel i in bits [8i+7:8i]
   * - pi_first
     - in
     - 1
     - clk
     - first beat of a macroblock
   * - pi_side
     - in
     - 64
     - clk
     - side-band word of the macroblock, sampled with the first beat
   * - po_valid
     - out
     - 1
     - clk
     - output beat valid. From a flop, low while the core is in reset
   * - po_ready
     - in
     - 1
     - clk
     - output beat taken when po_valid and po_ready are both high
   * - po_data
     - out
     - 128
     - clk
     - 16 pixel slots, slot i in bits [8i+7:8i]. Slots that po_keep does not mark are 0
   * - po_keep
     - out
     - 2
     - clk
     - bit 0 marks slots 0 to 7 as real, bit 1 slots 8 to 15
   * - po_x
     - out
     - 11
     - clk
     - luma: first real column. Chroma: chroma column of slot 0
   * - po_y
     - out
     - 11
     - clk
     - luma: the luma line. Chroma: the chroma line. Frame picture: the frame line. Field picture: 2 x field line +
       bottom
   * - po_chroma
     - out
     - 1
     - clk
     - the beat is one chroma line: Cb in slots 0 to 7, Cr in slots 8 to 15
   * - po_last
     - out
     - 1
     - clk
     - last beat of the picture
   * - hclk
     - in
     - 1
     -
     - AHB-Lite clock, 2.5 ns, asynchronous to clk
   * - hresetn
     - in
     - 1
     - hclk
     - register block reset, active low, synchronous to hclk
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - hreadyout, hresp, hrdata[31:0]
     - out
     -
     - hclk
     - AHB-Lite slave outputs, from flops
   * - irq
     - out
     - 1
     - hclk
     - interrupt, active high, level, from a flop
   * - scan_en, test_mode
     - in
     - 1
     -
     - scan shift enable and test mode. Both are 0 in functional operation. test_mode = 1 passes rst_n around
       both reset synchronizers, so the core and the port gate leave reset on the first clk edge after rst_n rises
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - 16
     -
     - scan chains (15 on clk, one on hclk). scan_out carries the last flop of each chain, so it toggles in
       functional operation and means nothing outside scan shift

Input stream
------------

A macroblock is 24 beats. Beats 0 to 15 are luma lines 0 to 15 of the macroblock in spatial order, pixel i being
column 16 mbx + i. This is also the order for a field-transformed macroblock, because reconstruction delivers
pixels in picture order. Beats 16 to 23 carry chroma line r = beat - 16, with Cb columns 8 mbx to 8 mbx + 7 in
slots 0 to 7 and Cr in slots 8 to 15. pi_first is high on beat 0 and pi_side is sampled with it. Macroblocks come
in raster order and pictures follow each other with no gap.

olf accepts at most one beat every two cycles, because each beat is written as two 64-bit words into the current
macroblock store. pi_ready is therefore low in the cycle after an accepted beat.

Side-band word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [4:0]
     - quant, the picture quantizer (PQUANT). The loop filter uses the quant of the macroblock that holds P5
   * - [5]
     - overlap: overlap smoothing applies to the intra blocks of this macroblock
   * - [6]
     - fieldtx: the luma of this macroblock is field-transformed. Only read in frame pictures
   * - [7]
     - first_of_picture
   * - [8+9b+8:8+9b]
     - block b, for b = 0 to 5 (0 to 3 the luma blocks top-left, top-right, bottom-left, bottom-right, 4 Cb, 5 Cr):
       bit 0 intra, bits 2:1 transform type (0 8x8, 1 8x4, 2 4x8, 3 4x4), bits 6:3 coded subblocks (bit 3 top-left
       quadrant, bit 4 top-right, bit 5 bottom-left, bit 6 bottom-right of the 8x8 block), bit 7 mvd_left (motion
       vector or reference field differs from the block on the left), bit 8 mvd_top (differs from the block above)
   * - [63:62]
     - reserved, ignored

An intra block is taken as 8x8-transformed whatever its transform bits say. For an 8x4 transform the source sets
both quadrant bits of a coded subblock, and the same holds for 4x8.

Output stream
-------------

olf works in steps, one per macroblock plus one flush step at the end of each row and a flush row at the end of the
picture. For a picture of W by H macroblocks, steps (x, y) run in raster order for y = 0 to H and x = 0 to W. Step
(x, y) emits a luma tile and, when x and y are both at least 1, the chroma of macroblock (x-1, y-1).

The luma tile of step (x, y) covers columns 16x-8 to 16x+7 and lines 16y-8 to 16y+7. Lines outside the picture are
not sent, so the first row of steps sends lines 0 to 7 and the flush row sends lines 16H-8 to 16H-1. Each line is
one beat, lines in ascending order. Slot i of a luma beat holds column 16x-8+i. po_keep is 2'b10 at x = 0 (only
columns 0 to 7 exist, in slots 8 to 15), 2'b01 at x = W (columns 16W-8 to 16W-1, in slots 0 to 7) and 2'b11
otherwise. po_x is the first real column, that is 16x-8, or 0 at x = 0.

The chroma part follows the luma beats of the same step: eight beats for chroma lines 8y-8 to 8y-1, each with the
Cb pixels of columns 8x-8 to 8x-1 in slots 0 to 7 and the Cr pixels in slots 8 to 15, po_keep 2'b11, po_x = 8x-8
and po_chroma high.

po_y counts lines of the frame. In a field picture, field line n is sent as po_y = 2n + bottom, where bottom is
the picture's field parity, so the frame-store writer can interleave fields without knowing the structure. A field
picture can therefore be at most 64 macroblock rows high. For a taller one po_y carries the low 11 bits.

po_last marks the last chroma beat of step (W, H), which ends the picture. Every pixel of the picture is sent exactly
once. As an example, a picture of 2 by 1 macroblocks gives these steps and beats:

.. list-table::
   :header-rows: 1

   * - step
     - luma beats
     - po_keep
     - po_x
     - chroma beats
   * - (0, 0)
     - lines 0 to 7
     - 2'b10
     - 0
     - none
   * - (1, 0)
     - lines 0 to 7
     - 2'b11
     - 8
     - none
   * - (2, 0)
     - lines 0 to 7
     - 2'b01
     - 24
     - none
   * - (0, 1)
     - lines 8 to 15
     - 2'b10
     - 0
     - none
   * - (1, 1)
     - lines 8 to 15
     - 2'b11
     - 8
     - macroblock (0, 0)
   * - (2, 1)
     - lines 8 to 15
     - 2'b01
     - 24
     - macroblock (1, 0), the last beat with po_last

Registers
---------

The register block is an AHB-Lite slave on hclk with 32-bit registers at word addresses. OKAY transfers have no
wait state. A write takes effect at the end of its data phase. A read whose address phase coincides with the data
phase of a write to the same register returns the register's value after the write (for IRQ_STATUS, the cleared
value with any event set in the same cycle). A read of another register in that cycle returns its value before
the write, STATUS.cfg_free after a CONFIG write included. Bits that the table does not name read 0, and writes to them
have no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4F4C4601
   * - 0x004
     - CONFIG
     - RW
     - [6:0] width in macroblocks minus 1, [14:8] height in macroblocks minus 1, [17:16] picture type (0 I, 1 P,
       2 B, 3 BI), [20] field picture, [21] bottom field. Reset value 0
   * - 0x008
     - STATUS
     - RO
     - [0] cfg_free: CONFIG has not been written since the core last copied it (1 after hresetn). [1]
       cfg_waiting: the core has asked for a copy and not yet received it. [31:16] pictures completed, counting modulo 65536
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - [0] cfg_taken, [1] picture_done, [2] input_error. Writing 1 clears a bit
   * - 0x010
     - IRQ_ENABLE
     - RW
     - the same bits. irq is high while any enabled status bit is set
   * - 0x014
     - ERR_INFO
     - RO
     - the first input error since IRQ_STATUS[2] was last clear: [1:0] code, [14:8] macroblock x, [22:16]
       macroblock y. Codes: 1 pi_first on a beat other than beat 0, or missing on beat 0. 2 first_of_picture
       missing on the first macroblock of a picture. 3 first_of_picture set inside a picture

A transfer to any other offset, a write to ID, STATUS or ERR_INFO, a transfer with hsize other than word, or an
address with haddr[1:0] not 0 gets the two-cycle ERROR response (first cycle hreadyout low and hresp high, second
cycle hreadyout high and hresp high) and has no effect. IDLE and BUSY transfers and transfers with hsel low get
OKAY with no effect. An address phase is only taken when hready is high.

Configuration per picture
~~~~~~~~~~~~~~~~~~~~~~~~~

Software writes CONFIG once for each picture, with one word write that carries the whole set. Every word write
counts as the write for the next picture, also when it repeats the value CONFIG holds, and byte or halfword writes
are refused with an ERROR response. When the core reaches the first macroblock of a picture it asks the
register block for a copy of CONFIG and holds the macroblock until the copy arrives. The register block answers only
once CONFIG has been written since the last copy (STATUS.cfg_free is 0), so a late write stalls the input instead of
misframing the pictures that follow. It copies CONFIG, sets STATUS.cfg_free and IRQ_STATUS.cfg_taken, and hands the
copy over. From then on software may write CONFIG for the following picture. The copy travels with the picture's
data through every step and flush, so pictures of different size, structure or parity follow each other freely.

The first request after a core reset alone is answered with CONFIG as it stands, written or not, because the
picture that the reset interrupted had already taken its copy. While a request waits, STATUS.cfg_waiting is 1.

The copy crosses from hclk to clk with a four-phase request and acknowledge, each through a two-flop synchronizer,
with the copied word held stable while the acknowledge is high. Events cross back from clk to hclk the same way:
picture_done when the po_last beat is taken, and input errors. The core collects events while a transfer is open
and sends them in the next one.

Input errors
~~~~~~~~~~~~

The input counts beats, and the count decides where a macroblock starts. pi_first on a beat other than beat 0 is
reported (code 1) and otherwise ignored. A beat 0 without pi_first is reported (code 1) and taken as beat 0. A
macroblock with several such beats gives one code-1 error. The core counts macroblocks against the picture size. A
first macroblock of a picture without first_of_picture is reported (code 2) and still starts the picture.
first_of_picture inside a picture is reported (code 3) and ignored. Output pixels are not changed by any of these.
Macroblock x and y in ERR_INFO are the core's count of the macroblock with the error.

Code 2 is found when the core takes the picture's CONFIG copy, and codes 1 and 3 when the macroblock's step starts.
ERR_INFO keeps the first error found, and code 3 is kept where codes 3 and 1 are found in the same cycle. No event
waits for the next CONFIG write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - CONFIG written in the hclk cycle in which the register block copies it
     - the copy holds the old value. STATUS.cfg_free reads 0 afterwards, and the new value goes to the next picture
   * - IRQ_STATUS bit cleared by software in the cycle an event sets it
     - the bit stays set, so no event is lost
   * - several input errors before one event transfer
     - ERR_INFO keeps the first. IRQ_STATUS[2] is set once
   * - IRQ_STATUS[2] cleared in the cycle a new input error arrives
     - IRQ_STATUS[2] stays set and ERR_INFO takes the new error
   * - an input beat while both current stores hold macroblocks the core has not read
     - pi_ready is low until the core releases a store
   * - the first beat of a macroblock while the macroblock before it is complete but its step has not started
     - pi_ready is low until that step starts, because flush steps still write tiles into the store that the new
       macroblock takes
   * - a store word that the input or the core would write while an older tile in that store has not been sent
     - the write waits until the write-back has read that word (po_ready low stops the write-back, then the input
       and the steps), so no pixel of an unsent tile is overwritten
   * - row buffer read and write of one column
     - the lines of a macroblock are written as its rows leave the band, early in the step after next, and read by
       the step below. In a picture one macroblock wide that step would read them first, so after every row the
       core pushes the band's last rows out before the next row starts
   * - flag store read and write of one step
     - the above word is read before the current word is written at the same address
   * - scan_en high
     - no memory is written

Resets
------

Each reset acts on its own domain. The other domain keeps running, and the crossings recover without a duplicated
transfer. An event in flight can be lost, as the table says.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - event
     - effect
     - first cycle after release
   * - rst_n low, in mid-traffic
     - The core, input and write-back return to idle. pi_ready and po_valid go low as rst_n falls, because a reset of
       their own, asserted with rst_n, gates them. The picture in progress, the stored macroblocks and the collected
       events are dropped, and so is picture_done of a picture whose po_last beat was taken before rst_n fell but
       whose event the register block has not yet taken. The core withdraws its request for a configuration copy, and the register block drops its
       acknowledge. The core holds both acknowledges high for six clk cycles after the reset and then waits until it
       sees them low, so a request that the register block takes late is never counted against a new transfer. The
       registers keep their values
     - pi_ready and po_valid stay low for two more clk edges while the reset synchronizers release. A beat offered
       then is not taken and must be held by the source. The first macroblock after the reset must start a picture.
       Its copy request carries a flag that marks it as the first after a core reset, so it is answered with CONFIG
       as it stands, written since the last copy or not
   * - hresetn low, in mid-traffic
     - The register block resets: CONFIG, IRQ_STATUS, IRQ_ENABLE, ERR_INFO and the picture count are 0,
       STATUS.cfg_free is 1, irq is low. hreadyout is 1 and hresp OKAY from the first hclk edge of the reset.
       Transfers are not taken. The core keeps filtering and sending the current picture. A copy request open during
       the reset waits until software writes CONFIG after it. The held copy is not reset, so a copy that the core
       is still taking over is never cleared under it. The reset also clears the record of a copy taken just before
       it, so software cannot tell whether the picture that had not yet raised cfg_taken has its copy. Software that
       resets the register block alone must therefore hold the pixel source at a picture boundary until it has
       written CONFIG after the reset, or reset the core with it. An event whose transfer is under way while
       hresetn is low is either applied after the reset or lost, never applied twice
     - an address phase on the first hclk edge after hresetn rises is taken normally
   * - both resets, or power-up
     - as both rows above
     - the first copy request waits until software has written CONFIG since hresetn, even with the core reset's flag,
       so the first picture never runs with the reset value of CONFIG

hresetn must be asserted and released synchronously to hclk. The six-cycle hold after a core reset covers a register
block that takes a request up to two hclk periods late, which holds for hclk periods up to 3 ns.
