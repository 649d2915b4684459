First whole sign-off runs
=========================

Two whole runs of ``signoff run signoff/olf.toml`` read the routed layouts of the first full pass, with four
parallel jobs. Both modes (func, shift) and all three corners (SS, TT, FF) were run. The first read the layout h2 of
commit 39574a3 and was stopped after 15 of its checks, once it had shown what the design and the configuration
needed. The second, ``make signoff SIGNOFF_FLAGS=--record`` on commit 443ee50 with the layout r3 (run route-3), is
the record of this pass (runs/signoff.csv). The excerpts below are from its report, build/signoff/olf/report.json.

First run, and what followed
----------------------------

.. code-block:: none

   FAIL  structure    5 of 6 items passed
           fail unread_input: 15 unread inputs not listed under [[allow]] what = "unread_input": htrans[0], ...
   FAIL  design       13 of 14 items passed
           fail bench/inside: 2 places where the bench reaches inside the design: tb/olf_assertions.sv:49 bind olf_edge, ...
   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 41 crossings with no [[crossing]] entry: u_regs.cfg_ack_hclk (hclk) to ...
           fail reset/rst_n: rst_n to g_lane[0].u_lane.lf_v1: stage 1 of 2 (g_lane[0].u_lane.lf_v1) must feed ...
   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload: ... FAIL at 4.244 ns: scan_out must stay 0 outside scan, seen aaf5
   FAIL  slack        38 of 48 items passed
           fail output_setup/shift/SS: -2.2597 ns (at least 0), rst_n to po_valid

The unread AHB inputs and the crossings got entries with their reasons. The bound assertions left the sign-off
bench for a target of their own. Synthesis had merged the reset synchronizer's test-mode bypass into the reset term
of every register, where case analysis on test_mode no longer cut rst_n, so the bypass became one instantiated cell
(commit 6a105b1). The bench stopped requiring scan_out to stay 0, which holds for the RTL only. In shift, rst_n to
pi_ready and po_valid became a false path, since the tester holds rst_n high while it shifts.

Second run
----------

.. code-block:: none

   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 516 shorts: _000311_ to _000326_ to _000357_ to _000375_, net12539 to po_data[22], ...
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 128 pins over; worst u_xpose.g_luma_row[17].g_luma_col[3].value[1]$_DFF_P_/D 0.5346 ns (at most 0.32)
           fail port_buffers: 157 ports meet logic with no buffer or pad between: haddr[0], haddr[10], ...
   FAIL  slack        41 of 48 items passed
           fail setup/func/SS: -0.19917 ns (at least 0), u_wb.row[1]$_SDFFE_PP0P_/QN to u_wb.po_data[15]$_DFF_P_/D; 60 of 44434 endpoints miss
           fail hold/func/FF: -0.01763 ns (at least 0), u_edge.tile_chroma_y[8]$_DFFE_PP_/QN to u_wb.chroma_x[8]$_DFF_P_/SI; 237 of 44427 endpoints miss

The run also fails the router checker on the routed database (routing, 40 rule items, about 65,700 markers), the
DRC deck (drc, 11 rules and 8,832 markers in the 136 of 676 windows that it read, metal and via spacing) and the
static IR drop (ir, 3.57% on VDD and 3.10% on VSS against 3%). structure, design, crossings, equiv, rtl, bench,
coverage, gatesim, mutants, grid, placement, macros, parasitics, corners, clocks, sdc, constrained, exceptions,
power and goals pass. The verdict line:

.. code-block:: none

   SIGNOFF FAIL olf (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, electrical

Power is 68.6 mW at TT with the workload's activity (runs/signoff.csv, with the macro powers as stated).

The shorts, the slew misses and most of the setup misses come from the routing congestion: the extraction reads
the detours and the shorted wires of the elbow. The hold misses are scan hops whose margin the routed wires took,
which an ECO round with hold buffers would mend once the layout routes. Ports reach their first flop with no buffer,
which the plan chose to save delay; the flow must add a buffer at each switching port. Every miss stands in
signoff/pending.

Not run: an ECO on the routed database, the hand-off views, and a release run.
