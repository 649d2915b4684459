Placement timing: step-wide selects and setup repair
=====================================================

The trial placement of commit 768c0e5 missed setup by 76.8 ps (TNS -320.5 ps) at the slow corner, against the
-47 ps that the plan allows. The worst paths all started at the edge decoder's picture-structure flag:

.. code-block:: none

   Startpoint: u_edge.frame
   Endpoint:   u_xpose.lane_pix[199]
   slack (VIOLATED)  -76.76

The flag, and a few other step-wide controls, reached thousands of window multiplexer selects through logic in one
stage. The fix was in the RTL (commit cbeaba2): each lane now loads its own registered select per issue slot and
window layout, with the layout already folded in, so no step-wide control drives more than a few dozen register
inputs. Duplicate multiplexer terms were merged at the same time, and the write-back and row-buffer registers were
clock-gated (commit 65957dd).

The next placement (place-5) still missed by 173 ps, now inside a lane: the first loop-filter stage, from the
registered pixels through the two adder chains of a0 into abs0_s1. The flow ran only design-rule repair after
placement, and the path showed full adders on the smallest drive with 185 ps and 102 ps stages into spread-out
loads. A setup repair on the legal placement (commit 5112534) resizes and buffers such paths without touching the
logic.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - flow
     - WNS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
   * - place-4
     - 768c0e5, 80,277 instances
     - design-rule repair
     - -76.8
     - -320.5
     - -12.4
   * - place-5
     - 65957dd, 70,139 instances
     - design-rule repair
     - -173.2
     - -1,809.3
     - -17.7
   * - place-6
     - 5112534, 70,139 instances
     - design-rule repair and setup repair
     - +63.3
     - 0
     - -14.2

After the repair 4.2% of the instances are SLVT, under the 25% limit. Hold was not repaired, since the clock trees
are not built yet. The congestion estimate at global placement still reads 21% of the die over capacity, the worst
of it reported inside the notch, where the estimate detours into space with no capacity. The RUDY map shows the real
demand in a vertical band through the middle of the elbow, over the window and the lanes. Global routing was not run.
