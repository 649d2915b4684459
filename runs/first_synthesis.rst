First synthesis and the choice of LANES
=======================================

The first full netlists were synthesized at the slow corner with LVT cells and the functional constraints, at LANES
= 6, 8 and 12, to choose the lane count that comes nearest the planned 48,000 instances.

.. list-table::
   :header-rows: 1

   * - LANES
     - instances
     - cell area (um2)
     - flops
     - clock gates
   * - 6
     - 75,732
     - 11,649
     - 19,283
     - 27
   * - 8
     - 79,748
     - 12,152
     - 20,044
     - 29
   * - 12
     - 84,116
     - 12,791
     - 21,044
     - 33

No lane count comes near 48,000, because the lanes are small (about 1,000 cells each) and the rest is fixed by the
window architecture. At LANES = 8 about 44,000 cells are the transpose arrays: 9,900 flops, about 14,000 cells of lane
read multiplexers and about 20,000 of window write logic. The row-buffer hub (about 14,900) and the write-back with
its tile register (about 11,500) hold most of the rest, mainly as wide load-enable registers. The plan's estimate
counted transpose registers that hold only the pixels being filtered, while the window holds every open pixel of the
step. We neither pad nor cut the design to reach a size. LANES = 8 is kept, since the step length barely improves
above it (96 against 92 cycles on the workload) and 6 lanes leave the workload at 118 cycles with two idle lanes in
every loop-filter pass.

The next RTL round gated the wide load-enable registers with clock gates instead of hold multiplexers, registered
the lane selects per lane and merged duplicate multiplexer terms. At LANES = 8 the netlist went from 80,270 to 70,139
instances (11,469 um2 of cells, 21,056 flops, 75 clock gates), still about 1.5 times the estimate for the same
reason. The counts are in runs.csv.
