olf integration notes
=====================

olf is a flat ASAP7 block with a seven-layer stack, placed once in each decode engine. This note is for the team that
places it. Ports and registers are in doc/interface.rst, the floorplan and budgets in doc/plan.rst.

Outline and pins
----------------

The outline is a square with its northeast quarter notched for the motion-compensation reference cache. Nothing of
olf lies in the notch, on any layer. Pins are on M4 (north and south edges) and M5 (west edge).

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - timing
   * - pi_* (reconstruction)
     - west, lower half of the west arm
     - 380 ps outside, each way, against the mean clock arrival at olf's registers
   * - po_* (frame-store writer)
     - south, under the elbow
     - 470 ps outside, each way
   * - AHB-Lite and irq
     - north edge of the west arm
     - 1.1 ns outside on hclk, 10 fF loads
   * - clk, rst_n
     - west, middle of the elbow
     - rst_n is asynchronous
   * - scan_en, test_mode, scan_in, scan_out
     - south edge of the south arm
     - 3 ns outside at 100 MHz in shift

Every output comes from a flop. Drivers are taken as BUFx4_ASAP7_75t_L and loads as 4 fF.

Clocks and resets
-----------------

clk (943 ps) and hclk (2.5 ns) are asynchronous. rst_n may be asserted at any time and is released inside olf through
a synchronizer, whose test-mode bypass is one library cell (u_reset_sync.u_bypass and u_port_reset_sync.u_bypass)
so that test_mode held at 0 cuts rst_n off the registers in the parent's timing too. hresetn is used directly as a synchronous reset, as AHB-Lite expects from the fabric, so it must be
asserted and released synchronously to hclk. Each reset acts alone, as doc/interface.rst tables.

Power
-----

The grid has M1 rails and M6 and M7 straps. The straps end at the outline on every edge, the notch faces included,
and the supply pins are the strap ends there. The parent grid must connect to those ends on M6 and M7, because the
IR figure of the block assumes it is fed there. The macros' powers used for the analysis are 6 mW for each 256x256
row buffer, 1 mW for the flag store and 2 mW for each 64x64 register file.

Stack
-----

The seven-layer technology is not a kit file. flow/stack/make_stack.py derives it from the installed ASAP7 platform
into build/stack/ (technology LEF, tracks, RC settings, extraction rules, layer maps), with M8, M9, V7 to V9 and the
pad layer removed, and fails if a removed layer survives in an output.

Hand-off views
--------------

A routed database and a GDS exist (build/olf/route, build/olf/final after `make signoff`), but the routing is not
clean and the RTL is not frozen, so none of them is a hand-off view yet. The abstract with the notch, the timing
models for both clocks (each corner written in a session of its own) and the SDC will come from the first routed
design that signs off. The GDS streams the SRAM and register-file macros from their LEF pins, because the kit has no
layout for them, and the parent's GDS merge must bring their layout. The frame-store team's pin order has not been received, so the pin order is still the one
the flow derives from the floorplan.
