olf integration notes
=====================

olf is a flat ASAP7 block on a seven-layer metal stack (M1 to M7), placed once in each decode engine. Its outline is a
square of side 246.24 um with the northeast quarter notched for the motion-compensation reference cache, so the block
is an L with two arms 123.12 um wide. It runs the core clock clk at 1.06 GHz and an AHB-Lite register block on hclk at
400 MHz, and holds seven SRAM and register-file macros. This note is for the team that places olf in the frame-store
subsystem. Ports and registers are described in doc/interface.rst, and the floorplan and budgets in doc/plan.rst.

What the team receives
----------------------

Every view is built by ``make handoff`` from the committed scripts and the routed results, into ``build/handoff``.
None of the built views is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - olf.gds
     - the routed layout on the seven-layer layer map, as the flow streams it (see "Macros in the GDS")
   * - olf_gds_macros.csv
     - what the GDS holds in each macro cell, read from the GDS itself
   * - olf.lef
     - LEF abstract of the L, with pins and obstructions (see "Outline and abstract")
   * - olf_pins.csv, olf_supply_pins.csv
     - every signal pin and every supply pin end with its edge, order along the edge, layer and position
   * - olf_ss.lib, olf_tt.lib, olf_ff.lib
     - Liberty timing models of the functional mode for both clocks (see "Timing models")
   * - olf.v
     - gate-level netlist of the routed design
   * - olf_ss.spef, olf_tt.spef, olf_ff.spef
     - parasitics of the routed design for each corner
   * - olf_func.sdc, olf_shift.sdc
     - the constraints of the functional and scan-shift modes, as used for the routed design
   * - olf_func_model.sdc
     - the functional constraints without ``set_driving_cell``, from which the models are written
   * - make_stack.py
     - the script that derives the seven-layer stack from the installed ASAP7 platform
   * - olf.sha256
     - checksums of the files above

The SPEF files are one extraction with build/stack/rcx_patterns.rules, named for each corner. The stack's rule file
holds a single model, so the same parasitics serve SS, TT and FF.

Building the views
~~~~~~~~~~~~~~~~~~

The views come from make variables that point at the routed results, so they are rebuilt from the final database by
pointing the variables there. The defaults take the layout stages' own results.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - variable
     - meaning
   * - HANDOFF_DIR
     - output folder, by default build/handoff
   * - HANDOFF_ROUTED_DIR
     - folder of the routed olf.odb, olf.def and olf.v, by default the routing stage's
   * - HANDOFF_DB, HANDOFF_DEF, HANDOFF_NETLIST
     - the three routed files one by one, where they lie apart
   * - HANDOFF_GDS
     - the streamed layout, by default build/olf/final/olf.gds
   * - HANDOFF_CORNERS
     - corners of the timing models, by default ``ss tt ff``
   * - HANDOFF_THREADS
     - threads of each extraction and timing session, by default 4

For example, views of a routed database copied with its GDS into the folder COPY are built with::

    make handoff HANDOFF_ROUTED_DIR=COPY HANDOFF_GDS=COPY/olf.gds HANDOFF_DIR=COPY/handoff

``make check-handoff`` checks the views on the seven-layer stack, and ``make test-check-handoff`` shows that the
check fails on an abstract with a pin on M8 and on a slow model without hclk. The check reads the abstract with the
seven-layer technology LEF, places olf in a parent outline with a stand-in block in the notch, and fails on any
overlap with the stand-in, any pin off the outline's edges or its planned edge, and any shape above M7. It compares
both CSV files with the routed DEF. For each corner, it reads the model in the timer under olf_func_model.sdc and
compares every functional port's setup, hold and clock-to-output with flat timing of the routed block under the same
constraints. Each port gets a delay of 0 on its own clock in both sessions. Every figure must lie within 5 ps of the
flat one, and a port without a path in one view must have none in the other.

Outline and abstract
--------------------

The abstract is a CLASS BLOCK macro named olf with SIZE 246.24 BY 246.24 and its origin at the southwest corner. A LEF
SIZE can only give a rectangle, so the notch is expressed by leaving it free. Every routing layer from M1 to M7 has an
obstruction over the L and none over the notch. Around each pin the obstruction is cut back by the layer's minimum
spacing, which leaves no room for a wire to enter the block. The abstract allows mirroring in x and y. A tool that
reads only SIZE sees a square, so the reference cache must be placed by its coordinates in the notch, not by a
placer that keeps blocks' boxes apart.

Signal pins
-----------

All signal pins stand on three edges of the L, 0.084 um deep and 0.024 um wide: on M4 on the west edge, and on M5
on the south and north edges. The table gives the interfaces in their order along each edge. The east edge and the
two faces of the notch carry supply pin ends only.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 72

   * - edge
     - layer
     - pins
     - interfaces, in order
   * - west
     - M4
     - 197
     - pi_side, then clk, rst_n, pi_ready and pi_first together at the middle of the elbow, then pi_data and pi_valid
   * - south
     - M5
     - 190
     - in the west half, under the elbow, the pixel output (po_data, po_keep, po_valid, po_y, po_chroma, po_ready,
       po_last and po_x, interleaved); in the east half test_mode, scan_in, scan_out and scan_en
   * - north
     - M5
     - 89
     - the AHB-Lite slave and irq, interleaved, with hclk near the west end

olf_pins.csv holds each pin with its direction, edge, order, layer, centre and size in um. The order counts from 1,
from south to north on the west and east edges and on the east face of the notch, and from west to east on the south
and north edges and on the south face of the notch (edge notch_north in the CSV, since it faces north). The CSV is
generated from the routed DEF at each build and is the authority on positions.

Power pins
----------

The supply grid has M1 rails and M6 and M7 straps that run to every edge of the outline, the notch faces included.
flow/pdn.tcl cuts the supply pins VDD and VSS back to 1 um at each strap end on the outline. These ends are where the
parent's grid must feed olf, and the block's IR analysis assumes a feed at every one of them (signoff/olf_power.toml
lists them).

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - layer
     - strap width
     - strap pitch
     - edges with strap ends
   * - M6
     - m6_strap_width (0.288 um)
     - m6_strap_pitch (4.86 um)
     - west, east, and the east face of the notch
   * - M7
     - m7_strap_width (0.544 um)
     - m7_strap_pitch (4.86 um)
     - south, north, and the south face of the notch

Widths and pitches are the variables of flow/settings.tcl. Each net has one strap per pitch, and VDD and VSS
alternate. signoff/olf_power.toml counts the strap ends of the routed layout, half on each net.
olf_supply_pins.csv lists every end with its net, edge, order, layer and position. The parent's grid must meet the M6
ends with M6 and the M7 ends with M7, on all six edges. Ends left unfed raise the drop inside olf above its analysed
value.

Notch keep-out
--------------

Nothing of olf lies in the notch, on any layer, in the abstract or in the GDS, so the whole quarter is free for the
reference cache. The parent's shapes in the notch must keep the layer's spacing from olf's strap ends on the two notch
faces, and the parent must leave its grid a channel to reach those ends. The check places a stand-in that fills the
notch less a channel of 2.16 um along both faces. The channel the grid really needs depends on the parent's straps.

Macros in the GDS
-----------------

The GDS is written on the layer map of the seven-layer stack (build/stack/asap7_7m.map, made by the stack script).
It has M1 to M7 and V0 to V6 and nothing above, with pin shapes on datatype 251, pin labels on datatype 2 and the die
outline on 235/0. The standard cells carry the kit's layout. The
SRAM and register-file macros (fakeram7_256x256, fakeram7_128x64 and fakeregfile_64x64) carry no layout of their own,
because the kit has none. flow/stream_gds.py writes an empty cell of each master's name at each instance, and
olf_gds_macros.csv lists what each cell holds in the GDS handed over. The sign-off takes these cells as black boxes
with the pins of their LEF views. The parent's GDS merge must replace the content of these cells with the macros' layouts. Until
then, DRC and LVS of olf in the parent see no devices in the macros.

Timing models
-------------

olf_ss.lib, olf_tt.lib and olf_ff.lib model olf as one Liberty cell, in ps and fF. Each was written in a session of
its own with only that corner's libraries loaded. With several corners in one session, a fast model takes the slow
corner's clock-to-output, which would hide hold misses at the parent. The models are written after reading the routed
database, the extracted parasitics and olf_func_model.sdc, with the clock trees propagated. That SDC is olf_func.sdc
without its ``set_driving_cell`` line, because a driver on the clock port would be counted into every arc.

Each functional input has setup and hold to its clock, and each output a late and an early clock-to-output. The clock
pins carry olf's insertion delay as clock-tree path arcs and a minimum period. Setup, hold and clock-to-output are
taken at olf's clock port, so they include the insertion delay. That is why an input's hold is positive and about as
large as the insertion delay. The parent's tree must be balanced to olf's clock pins with the clock-tree path arcs.
The models hold olf's own delays without derates, so the parent applies its on-chip-variation derates to the olf cell
as to any other. With the derates of olf_func.sdc, model and flat timing agree within the check's tolerance.

The following points need care when the models are read:

* The timer takes its time unit from the first Liberty file it reads. The macros' views are in ns, so the cells'
  libraries or these models must be read before them.
* The models cover the functional mode only, with scan_en and test_mode held at 0. Scan shift at 100 MHz is timed
  with olf_shift.sdc on the netlist and parasitics.
* A few inputs reach no register in the functional mode (htrans[0] and some hwdata bits) and have no arc. The check
  confirms that flat timing finds no path from them either.
* Exceptions that name an endpoint or a through point are not in the models. The parent keeps olf_func.sdc's false
  path to scan_out, its 943 ps bound from rst_n and the bounds on the clock crossings.

The constraints source the sign-off command's SDC procedures (``at_mean_arrival``), which take the port budgets
against the mean clock arrival at olf's registers. The parent needs those procedures, or budgets of its own, to read
the two SDC files as they are.

Clocks, resets and port budgets
-------------------------------

In the functional mode clk and hclk are asynchronous. Every crossing goes through a two-flop synchronizer or a word
held stable for a whole handshake, and each crossing path is bounded to one core period (943 ps) without clock
latency. In scan shift the tester drives both clocks from one timing generator, in phase at olf's pins, and
olf_shift.sdc times them together: scan_en is timed from its port to the registers of both clocks with the 3 ns
budget against clk, while the synchronizers' crossings keep their 943 ps bound (doc/plan.rst, section "Scan shift
clocks").

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - clock
     - mode
     - period
     - uncertainty
   * - clk
     - functional
     - 943 ps (1.06 GHz at SS)
     - 28 ps setup, 8 ps hold
   * - hclk
     - functional
     - 2.5 ns (400 MHz)
     - 28 ps setup, 8 ps hold
   * - clk, hclk
     - scan shift
     - 10 ns (100 MHz)
     - 28 ps setup, 8 ps hold

Port budgets are the time outside olf, taken against the mean clock arrival at olf's registers. The earliest arrival
outside is 0 for every port.

.. list-table::
   :header-rows: 1
   :widths: 34 12 20 34

   * - ports
     - clock
     - budget outside, each way
     - output load
   * - pi_* (reconstruction)
     - clk
     - 380 ps
     - 4 fF
   * - po_* (frame-store writer)
     - clk
     - 470 ps
     - 4 fF
   * - AHB-Lite and irq
     - hclk
     - 1.1 ns
     - 10 fF
   * - scan_in[0] to scan_in[14] and scan_out[0] to scan_out[14]
     - clk
     - 380 ps
     - 4 fF
   * - scan_in[15] and scan_out[15]
     - hclk
     - 1.1 ns
     - 4 fF
   * - every data port in scan shift
     - clk or hclk
     - 3 ns
     - as in the functional mode

In the functional mode the paths to scan_out are false, because it carries only the last flop of each chain.
Drivers are taken as BUFx4_ASAP7_75t_L. Every output comes from a flop. Cell and net delays carry 5% early and late
derates, and the macros' delays 10% because their views are typical only. The budgets are those of
signoff/olf.limits.toml and the two SDC files.

rst_n may be asserted at any time and must stay low for at least one clk period. It is released inside olf through a synchronizer whose test-mode bypass is one
library cell (u_reset_sync.u_bypass and u_port_reset_sync.u_bypass), so test_mode held at 0 cuts rst_n off the
registers in the parent's timing too. hresetn is used directly as a synchronous reset, as AHB-Lite expects from the
fabric, so it must be asserted and released synchronously to hclk. Each reset acts alone, as doc/interface.rst
describes in the section "Resets".

Registers
---------

The register map, the configuration per picture and the error responses are in doc/interface.rst, section
"Registers".

Estimates that rest on the SRAM models
--------------------------------------

The kit's SRAM and register-file macros are stand-ins, and these figures rest on them. Each is an estimate until the
real macros replace them.

* Timing through the macros: their Liberty views are typical only and are used at every corner with a 10% derate, so
  every path that starts or ends at a macro, in olf's own timing and in the models, is an estimate.
* Layout at the macros: their LEF abstracts give the pins and obstructions that placement, routing and the GDS use
  (see "Macros in the GDS").
* Power and IR drop: the macros' power is taken as 6 mW for each fakeram7_256x256, 1 mW for the fakeram7_128x64 and
  2 mW for each fakeregfile_64x64 (signoff/olf.limits.toml). The block's power and its drop rest on those values.

Open deviations
---------------

olf's output differs from SMPTE 421M in two cases, which README.md lists under what is open.

* D1: overlap smoothing works on the clamped 8-bit samples that reconstruction delivers. Where reconstruction clipped
  a sample within two pixels of a smoothed edge, the smoothed result can differ from the standard's. Without clipping
  near such an edge the output is exact.
* D3: in P and B interlaced frame pictures, the loop filter takes A1 equal to A2 on the field-stride subblock edges at
  luma line 12 and chroma line 4. The result differs from the standard only where A1 would have been the smaller of
  the two and changed the filter's decision or correction. Other pictures are not affected.

Stack
-----

The seven-layer technology is not a kit file. make_stack.py derives it from the installed ASAP7 platform: the
technology LEF, the track script, the RC settings, the extraction rules and the layer maps, with M8, M9, V7 to V9
and the pad layer removed. It fails if a removed layer survives in an output. In this repository it runs as
``make stack`` into build/stack. On its own it runs as::

    python3 make_stack.py --platform $FLOW_HOME/platforms/asap7 --out STACK_FOLDER

The abstract, the models and the GDS are meant for a parent built on this stack. The technology LEF it writes
(asap7_tech_7m.lef) is the one the check reads with the abstract.
