Scan restitch, reset constraint and routing congestion
=====================================================

This record covers the first full pass on the RTL of commit 39574a3, which is the clamp-once overlap change on top of
the trial netlist (72,627 instances, 11,837 um2 of cells). Each trial below ran the placement, clock-tree and
global-route stages in a results folder of its own (``build/NAME``, with ``FLOW_OVERRIDES`` naming the changed
settings) from the same floorplan, S = 252.72 um, with four threads.

Clock tree and hold
-------------------

The first clock-tree run (cts-4 in runs.csv) added 11,594 hold cells, four in five on scan hops, and took 17
minutes. The chains were stitched at placement, so a hop often joined flops on two different leaves, and its SI pin
saw the skew between them with no logic in between. The clock-tree stage now stitches the chains again, leaf by leaf,
before timing repair. A hop inside one leaf sees only that leaf net's skew.

The same run missed setup by 69.8 ps from rst_n to po_valid. rst_n's input delay was set on the tree's reference pin
like the port budgets, which put about 400 ps of clock latency on the port. ``-ignore_clock_latency`` on the bound
does not take that out, because it is part of the input delay. rst_n now has its input delay on the clock itself.

.. list-table::
   :header-rows: 1

   * - run
     - hold cells
     - stage time
     - setup WNS after repair (ps)
     - hold WNS (ps)
   * - cts-4 (trial netlist, chains from placement)
     - 11,594
     - 17 min
     - -69.8 (rst_n to po_valid)
     - +0.2
   * - cts-5 (trial e1, chains by leaf, rst_n on the clock)
     - 2,885
     - 1 min
     - +4.2
     - +2.9
   * - cts-6 (trial h2, density 0.90)
     - 2,427
     - 1 min
     - +10.0
     - +0.3

Congestion
----------

Global routing overflows in every trial. The overflow is not a hot spot at the corner any more. It covers the elbow
and the first 20 um of each arm, at 10 to 15% over capacity in most tiles, while the arms beyond are well under it.
In tiles of 12.5 um the overflow of trial e1 peaks at 4,800 tracks at (112, 112) um and is zero north of y = 160 um
and east of x = 180 um. Demand in the elbow comes from the window. Its 8,700 flops hold every open pixel of the step,
each bit behind a write multiplexer with up to eight lane sources (11,366 OA332 cells), and each lane result fans out
to every position that it can write. By half-perimeter, nets of 6 to 20 pins take 30% of the wire, the macro buses
14% (98 um on average), and scan hops 9%.

.. list-table::
   :header-rows: 1

   * - trial
     - change against e1
     - overflow (tracks)
     - share of the die over capacity
   * - e1
     - density 0.70, corner blockage 40% (the committed flow before this pass)
     - 179,696
     - 20.9%
   * - f1
     - density 0.55, routability cap 0.65
     - 232,621
     - 26.2%
   * - f2
     - density 0.60, routability cap 0.75
     - 229,836
     - 26.2%
   * - f3
     - as f1, corner blockage 70%
     - 254,007
     - 26.7%
   * - h1
     - density 0.80
     - 204,366
     - 24.6%
   * - h2
     - density 0.90
     - 163,588
     - 21.0%
   * - h3
     - no corner blockage
     - 246,295
     - 26.9%
   * - h4
     - placement not timing-driven
     - 247,961
     - 30.8%
   * - i1
     - density 0.90, elbow capped at 55%
     - 242,592
     - 29.5%
   * - i2
     - density 0.90, elbow capped at 62%
     - 233,005
     - 28.9%
   * - g1
     - e1's placement, layer adjustment 0.10 on M4 to M7
     - 79,367
     - 24.7%
   * - g2
     - e1's placement, layer adjustment 0.15 on every layer
     - 75,249
     - 23.1%

A netlist with six lanes (69,441 instances), placed in the same outline at 51.0%, overflowed by 199,283 tracks
(trial l6), so the number of lanes is not what fills the elbow.

Spreading the cells makes it worse, because the longer wires cost more than the room gains, and a denser
placement helps a little. The corner blockage still pays. Even with the global router's reserve cut from 25% to 15%
of the tracks (g2), 75,000 tracks remain over. So no placement setting closes the layout, and h2 went on to detailed
routing with the flow's settings. The cause is the wire demand of the window at 53% utilization. Closing it needs
either an RTL change that shortens the lane-to-window wiring (for example lanes that each serve a slice of the
window columns, so that each position has fewer sources and each lane's wires stay local) or a larger outline.
Neither is made in this pass.

Detailed routing
----------------

h2 went on to detailed routing with eight threads. The violations fell from 622,296 after the first pass to about
65,000 after ten, and then stayed between 52,000 and 65,000. After 20 passes (14 minutes) 63,154 remain, three in
four of them shorts and the rest metal spacing, on every layer from M2 to M7, in the same elbow tiles as the
global-route overflow. Fill cells then took every free site (622,955 cells). Extraction refuses a layout with shorts
(RCX-0577, 8,536 nets touching another net's metal), so the stage has no extracted timing. At global route the
design missed setup by 204 ps and hold by 41 ps on the estimated parasitics of the detoured routes, against +10.0 ps
and +0.3 ps after the tree.

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 51881.
   [INFO DRT-0199]   Number of violations = 63154.
   route: 63154 violations after detailed routing
   [ERROR RCX-0577] 8536 faults of the layout; no parasitics are kept.

The routed database, its GDS and the whole sign-off run are kept as the record of this first pass, with their
misses listed. The layout will not close by routing effort. Not tried here: an ECO on the routed database, since
timing cannot be judged before the shorts are gone.

Layout of the reset bypass change
---------------------------------

The first whole sign-off run read the h2 layout and failed the reset crossing, because synthesis had merged the
reset synchronizer's test-mode bypass into the reset term of every register. Commit 6a105b1 keeps the bypass as one
cell (72,605 instances), and the layout was made again from that netlist in the same outline. With the flow's seed
(trial r2) global routing overflowed by 212,904 tracks and the router stopped after its first pass with 443,713
violations, judging that the layout does not close. Placement seed 2 (trial r3) gave 174,992 tracks and routed like h2.
The seed is now 2 in the settings, and r3 is the routed design of record.

.. list-table::
   :header-rows: 1

   * - point
     - trial r3
   * - setup and hold after the tree (ps)
     - +20.2 and +0.7, with 2,864 hold cells
   * - global route
     - 174,992 tracks over, 23.0% of the die; setup -341 ps, hold -24 ps on estimates
   * - detailed route, 20 passes (17 minutes)
     - 81,780 violations
   * - fill cells
     - 623,671

