Whole sign-off runs of the band design
======================================

Three whole runs of ``signoff run signoff/olf.toml`` (``make signoff``) read the routed band design, in both modes
(func, shift) and at all three corners (SS, TT, FF), each followed by the project's checks of the routed design
(``make project-checks``).

* signoff-2: commit 753419d with the feed points of commit e1f5ca2, eight parallel jobs, in the working build
  folder, with placement trials and bench simulations running beside it. It showed what the pending list needed.
* A run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit e1f5ca2, alone on the machine with
  eight jobs, was stopped after its RTL check had failed the same way as in signoff-2 (Yosys killed for memory,
  below), together with a proof of the mutants check: two 17-GB jobs at once do not fit in the machine's 47 GB. The
  sign-off runs with four jobs from commit 9595978 on.
* signoff-3: ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 9595978, alone on the machine,
  four jobs. It is the record of the band design (runs/signoff.csv). Its layout is that of signoff-2: the same
  netlist, the same outline (S = 246.24 um, now fixed in the settings) and the same placement, with 45 tracks of
  global-route overflow and +60.8 ps after placement in both.

signoff-2, and what followed
----------------------------

.. code-block:: none

   ERROR rtl          0 of 1 items passed, 559 s
           error run: read_slang: yosys exited with -9: no output; ...
   FAIL  lvs          7 of 8 items passed, 733 s
           fail pending/shorts: nothing fails under the pending row olf:lvs:shorts: remove the row
   FAIL  electrical   13 of 15 items passed, 1691 s
           fail pending/slew/*: nothing fails under the pending row olf:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row olf:electrical:port_buffers: remove the row
   FAIL  slack        48 of 50 items passed, 1698 s
           fail pending/setup/func/SS: nothing fails under the pending row olf:slack:setup/func/SS: remove the row
           fail pending/hold/*: nothing fails under the pending row olf:slack:hold/*: remove the row
   OPEN  ir           0 of 2 items passed, 2951 s
           fail drop/VDD: 3.121 % (at most 3), 21.8 mV at clkbuf_leaf_2_clk (85.32, 191.43)
           fail drop/VSS: 3.3114 % (at most 3), 23.2 mV at macro_clock_buffer_2 (12.096, 95.58)
   FAIL  routing      6 of 7 items passed, 3171 s
           fail pending/*: nothing fails under the pending row olf:routing:*: remove the row
   OPEN  drc          3 of 5 items passed, 3310 s
           fail rule/M4.S.2: 294 of 'Min. horizontal spacing between M4 : 40nm' at (179.78, 58.62) in olf, ...
           fail rule/V1.S.3: 143 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm
           M2 end-cap : 30nm' at (69.83, 138.80) in olf, ...
           note: the deck ran on 125 of the die's 625 windows; --seed draws others

The kernel's log showed the RTL check's Yosys killed by the out-of-memory handler at 18 GB. The shorts, slew, port-buffer,
setup, hold and routing rows of the first pass no longer fail and left signoff/pending. The DRC markers were read
against the layout:

* M4.S.2: every marker is a pair of edges 24 nm apart at a row buffer's pin edge (x = 17.3, 83.8, 179.8 and 210.8
  um). The LEF abstract of fakeram7_256x256 puts each M4 signal pin at
  x = 0 to 0.024 um and the M4 supply stripe of the same row from x = 0.048 um, 24 nm apart against the rule's 40.
  The stream writes the abstract's pins into the GDS because the kit has no layout for the macro, so the markers are
  the abstract's own; the router's wires are not in them.
* V1.S.3: corner-to-corner spacing of V1 cuts without an M2 end cap, at 143 places spread over the cell rows. The
  seven-layer technology LEF gives the router no such rule, so the router cannot avoid it.

The IR drop peaks at a clock leaf buffer in the north arm (VDD) and at a macro clock buffer beside the current
stores (VSS), with 88.0 mW on the workload, 55.6 mW of it in the macros.

signoff-3
---------

Verdict and the lines that did not pass, from its log (build/signoff/olf/report.json holds the whole report):

.. code-block:: none

   ERROR rtl          0 of 1 items passed, 587 s
           error run: read_slang: yosys exited with -9: no output; ...
   OPEN  ir           0 of 2 items passed, 4357 s
           fail drop/VDD: 3.121 % (at most 3), 21.8 mV at clkbuf_leaf_2_clk (85.32, 191.43) [open: ...]
           fail drop/VSS: 3.3114 % (at most 3), 23.2 mV at macro_clock_buffer_2 (12.096, 95.58) [open: ...]
   PASS  routing      6 of 6 items passed, 4454 s
   OPEN  drc          3 of 5 items passed, 6062 s
           fail rule/M4.S.2: 294 of 'Min. horizontal spacing between M4 : 40nm' at (179.78, 58.62) in olf, ...
           fail rule/V1.S.3: 143 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm
           M2 end-cap : 30nm' at (69.83, 138.80) in olf, ...
           note: the deck ran on 125 of the die's 625 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 6169 s
           note: survivor 8 (all): rtl/olf_sync.sv:13: u_regs.u_cfg_first_sync.q is never reset
           note: survivor 28 (all): rtl/olf_xpose.sv:560: u_edge.chroma_rb stuck at 1 in 'chroma_row == 4'(r) && chroma_rb', ...
           note: survivor 91 (control): rtl/olf_wb.sv:122: u_wb.pop stuck at 0 in 'if (push && used == 2'(i + 1)) begin', ...
           note: survivor 92 (control): rtl/olf_rowbuf.sv:129: 'load && half' inverted, in the logic of u_rowbuf.write_mbx
           note: survivor 98 (control): rtl/olf_edge.sv:784: 'state == Run && run_count == 2'd2' stuck at 1 ...
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL olf (not signed off): 25 passed; failed: rtl; open: ir, drc; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Figures of the report: setup +39.7 ps in func and +322.7 ps in shift at SS; hold +3.5 ps at SS, +6.5 ps at TT and
+4.2 ps at FF in both modes; 0 router violations; 1,032 mm of wire and 1,071,552 vias; 78,595 placed cells with
12,911 um2 of cell area; 88.0 mW on the workload (55.6 mW in the macros, 8.4 mW in the clock); clock skew 39.0 ps,
clock-pin slew 22.9 ps and latency 312 ps at SS; coverage 99.48% of lines and 99.03% of branches; 93.3% of the
mutants caught and 85.0% of the control mutants. The sign-off counts the die and core as the outline's bounding
square (60,634 and 58,525 um2); the L die is 45,476 um2 and the L core 43,367 um2. The kernel killed the RTL check's
Yosys for memory again, at four jobs, while two proofs of the mutants check ran; the mutants check finished. In
signoff-2, whose proofs were cut short the same way, two more survivors were listed (a bit of the chroma exit word
and a row decode of the chroma bank) that signoff-3 does not list.

RTL check alone
---------------

``signoff run signoff/olf.toml --only rtl -j 1 --out build/signoff/rtl`` ran on the checkout of signoff-3 once that
run had ended, alone on the machine. Its reading of the design took 18.4 GB and the comparison up to 29 GB; it
passed in 51 minutes:

.. code-block:: none

   PASS  rtl          7 of 7 items passed, 3059 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 15 of 54376 compare points rest on 20000 random cycles
           (g_lane[0].u_lane.g_loop.abs1_s1[6], g_lane[0].u_lane.g_loop.abs2_s1[1], ... and 12 more)
   SIGNOFF PARTIAL olf (not signed off): 1 passed; not run: ...

Project checks
--------------

After signoff-2 and again after signoff-3, ``make project-checks`` on the same layout passed 12 of 13: the routed floorplan, scan shift through
every chain and its test, the four-state reset simulation and its test, cycles_per_mb (113.71) and the ordering
loop (at most 2 cycles from an overlap write to the loop-filter read, 5 from the overlap read) on the routed
netlist and their test, the GDS layers and their test, the clock check's test, and the SLVT share and its test.
The clock check failed: the spread of clk over all 17,381 registers is 36.1 ps at SS and 29.5 ps at FF against its
20-ps budget, which is meant between a launching and a capturing register (finding F4).
