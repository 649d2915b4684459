Clock tree and global routing
=============================

We ran the new ``cts`` and ``groute`` stages on the placed database of commit 5112534 (place-6), in a scratch results
folder (``RESULTS_DIR=build/cts-dev/olf``, placement taken as built), with four threads. The clock trees build
cleanly and the design meets hold after the tree, but global routing ends with overflow around the inner corner of
the L, and setup at global route misses by 518 ps. The layout does not go on to detailed routing as it stands.

Clock tree
----------

Both trees start at their ports. The root buffer of ``clk`` stands at (3.0, 63.5) um, beside the port on the west
edge of the elbow. The macro clock pins are taken off ``clk`` before the tree is built and hung on the register tree
afterwards. Hanging each pin directly on the nearest register leaf did not work. The 25 fF of a macro clock pin
slowed that leaf, and the macros were clocked up to 130 ps after their registers, which gave a hold WNS of -135 ps
on the row-buffer write data. Each pin now gets a BUFx12 of its own, fed from two levels above the nearest leaf, so
the macros are clocked a little ahead of the registers. The 50 ps hold of the macro inputs then costs few buffers.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - levels
     - insertion delay (ps)
     - skew by the tree builder (ps)
   * - clk
     - 20,914 and 9 macro pins
     - 2,100 and 9 macro buffers
     - 9 to 11
     - 370.0 to 383.9
     - 13.9
   * - hclk
     - 142
     - 19
     - 3
     - 97.3 to 97.8
     - 0.5

With derates, the timer puts the ``clk`` registers 63 ps apart. ``report_clock_skew`` gives 311 ps of setup skew for
``clk``, but that figure is the clock-gating check of the ICG cells, which the tree reaches 245 ps before the last
register. At the slow corner, with the late derate, the macro clock pins see 335 to 380 ps and the registers up
to 430 ps.

Timing repair
-------------

After the tree the SDC is read again with propagated clocks, and setup and hold are repaired at both corners.

.. list-table::
   :header-rows: 1

   * - point
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - place-6, ideal clocks
     - +63.3
     - 0
     - -14.2
     - -3,398.8
   * - after the tree, before repair
     - -177.3
     - -3,829.4
     - -46.8
     - -33,075.4
   * - after setup and hold repair
     - -69.8
     - -69.8
     - +0.2
     - 0
   * - global-route parasitics
     - -518.4
     - -18,796.2
     - -28.6
     - -4,708.8

Hold repair added 11,594 cells for 5,763 endpoints. About four in five of them sit on scan-chain hops into SI
pins, where two neighbouring flops on different leaves see the skew with no logic between them. These hops need the
same hold in shift mode, so they cannot be waived. The platform bars the HB delay cells, and with plain buffers the
same repair took 17,980 cells, so the stage frees the HB cells for hold repair alone. Restitching the chains after
the tree, so that a hop stays within one leaf where it can, should remove most of these cells.

The one setup miss after repair is a reset path. Before repair it read:

.. code-block:: none

       0.00  411.93 ^ rst_n (in)
       ...
      32.89  650.30 ^ po_valid (out)
     943.00  943.00   max_delay
    -470.00  473.00   output external delay
            -177.30   slack (VIOLATED)

Repair brought it to -69.8 ps and could go no further.
Once the tree is built, ``at_mean_arrival clk`` gives ``rst_n`` an input delay referred to the mean register arrival
(412 ps), and the ``set_max_delay 943 -ignore_clock_latency`` bound does not take that latency back out, so every
``rst_n`` path loses about 410 ps against the ideal-clock timing. The path to ``po_valid`` is combinational,
through the reset synchronizer's ``test_mode`` bypass, which synthesis merged into an OA222 with ``test_mode`` on
B1, so case analysis does not cut it. Both are for the constraints, not for the layout, and the stage leaves them
as they are.

Global routing
--------------

Global routing uses M2 to M7 with the flow's 0.25 adjustment. It ran for 5 minutes and stopped with overflow on
every layer:

.. list-table::
   :header-rows: 1

   * - layer
     - resource
     - demand
     - usage
     - overflow
   * - M2
     - 930,940
     - 602,261
     - 64.7%
     - 31,181
   * - M3
     - 1,019,711
     - 739,159
     - 72.5%
     - 31,959
   * - M4
     - 869,092
     - 600,286
     - 69.1%
     - 27,717
   * - M5
     - 979,947
     - 586,079
     - 59.8%
     - 25,873
   * - M6
     - 626,466
     - 400,970
     - 64.0%
     - 37,712
   * - M7
     - 651,963
     - 396,304
     - 60.8%
     - 20,967
   * - total
     - 5,078,119
     - 3,325,059
     - 65.5%
     - 175,409

.. code-block:: none

   [WARNING GRT-9012] 24% of the die asks for more than detailed routing can fill, up to 155% near (124.3, 125.4) um.
   [INFO GRT-9011] Tightest area (124.3, 125.4) (126.5, 127.7) um: 155% of what detailed routing can fill

The congestion report (``groute/congestion.rpt``) puts the overflow in a ring of about 50 um around the inner
corner at (125.3, 125.3). Binned in 25 um squares, the worst gcells fall as
follows:

.. list-table::
   :header-rows: 1

   * - region (um)
     - part of the floorplan
     - share of overflow
   * - x 100 to 125, y 100 to 125
     - northeast corner of the elbow
     - 16%
   * - x 75 to 100, y 100 to 125
     - elbow, below the west arm
     - 10%
   * - x 100 to 125, y 125 to 150
     - foot of the west arm
     - 8%
   * - x 75 to 100, y 125 to 150
     - foot of the west arm
     - 8%
   * - x 100 to 125, y 75 to 100
     - elbow, beside the south arm
     - 7%
   * - x 150 to 175, y 100 to 125
     - top of the south arm, over the near chroma buffer
     - 7%
   * - x 125 to 150, y 100 to 125
     - foot of the south arm
     - 6%

Horizontal and vertical overflow are about equal. We think the cause is the floorplan, not the router settings. The
row-buffer buses (about 1,000 data wires from the luma pair in the west arm and as many from the chroma pair in the
south arm) all turn into the elbow at the inner corner, where the window and the lanes sit, so they share the few
tens of microns beside the corner. The tree and hold repair added 13,500 cells, which fill in the same area, and the
overflow grew from 21% of the die at placement to 24%. The timing at global route follows from it. The worst stages
on the failing paths take 130 to 220 ps, against 50 to 70 ps on the placement estimate, because their nets detour
around full gcells, and the clock latency grows by 50 to 80 ps at the slow corner. Since every layer overflows, a
different layer adjustment will not clear it. It needs more room at the corner, shorter buses across it, or far
fewer hold cells.

What was not run or not checked
-------------------------------

* Detailed routing, sign-off and the equivalence check of the clock-tree netlist were not run. Setup repair rebuilt
  38 cones of logic, so the netlist must be proved again.
* The antenna check reports no violations, but the seven-layer technology LEF carries no antenna rules, so the
  check and the repair were not exercised.
* Timing was read in functional mode only. Shift mode, with the chains and the scan_en tree, was not timed.
* The congestion picture was not made. The heat map is not filled from guides read into OpenROAD (the first try
  gave an empty map with only a warning, which the picture target now fails on), so the picture session routes the
  DEF again with OpenROAD's own global router. On this design that router kept relaxing clock-net rules and
  starting new rounds, and it had not finished after 25 minutes with five rounds allowed, nor in the time left with
  two. The regions above come from the stage's congestion report. The placement picture script's RUDY map of the
  routed DEF (``build/cts-dev/rudy/groute_rudy.png``, not committed) shows the same area, together with a vertical
  band of demand through the middle of the elbow.
* Once the port budgets refer to the tree, the timer lists the 15 input ports that drive nothing (``htrans[0]`` and
  14 bits of ``hwdata``) as unconstrained endpoints. The clock-tree and global-route stages drop those ports from
  their constraint check. Sign-off, which reads the same SDC, was not run to see whether it flags them.
* The scan_en tree check failed once on the first run (a net of 68 loads against the limit of 64), before the
  fanout limit was given to the design-rule repair. The constraint check was seen to fail on a database with
  ``hclk`` deleted.
