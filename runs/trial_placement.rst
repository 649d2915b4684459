Trial placement: congestion at the inner corner
================================================

The first placements of the full netlist used the plan's floorplan at 53% utilization, S = 252.72 to 259.20 um as
the netlist changed. We read the congestion map and the layout picture at global placement before changing anything.

The hot spot was where the west arm meets the elbow, as the plan expected: the luma row buffers' 256-bit buses turn
the inner corner there into the transpose arrays. A second, weaker one sat over the near chroma row buffer, where the
hub's buses cross on M6 by design, and a third in the middle of the elbow around the window and the lanes.

.. list-table::
   :header-rows: 1

   * - netlist
     - change
     - die over capacity
     - tracks over 115%
     - WNS (ps)
   * - 79k
     - none, placement density 0.62
     - 11%
     - 12,046
     - +16
   * - 79k
     - partial blockage at the inner corner, 40 um at 40%
     - 5%
     - 4,420
     - -5
   * - 79k
     - larger blockage, 50 um at 30%
     - 6%
     - 4,610
     - -3
   * - 87k
     - density 0.62, seeds 1, 2, 3
     - 19, 16, 16%
     - 25.8k, 33.3k, 30.1k
     - -23, -9, -23
   * - 87k
     - density 0.70, seeds 1, 2, 3
     - 18, 16, 16%
     - 13.3k, 22.2k, 12.9k
     - -8, -57, -14
   * - 87k
     - chroma pair moved up against the notch face
     - 19%
     - 31.9k
     - -105

The corner blockage halved the overflow and stays in the flow, for global placement only: left in place, it made
the legality check fail on the taps beneath it. A density of 0.70 clusters the cells and shortens the long buses, so
it roughly halved the tracks over 115% across three seeds. Moving the chroma pair and a larger blockage made things
worse and were dropped. Some of the reported overflow lies inside the notch, where the estimate detours into space
with no capacity, and is not real demand.

The 87k netlist still shows 16 to 23% of the die over capacity, which is a design-level cause, not a setting: the
window's multiplexers and the wide registers of the row-buffer hub and the write-back. The next RTL round reduces
them, and global routing is judged in the first full pass.

Setup at placement was -76.8 ps (TNS -320.5 ps) on the last netlist, from the edge decoder's picture-structure flag
into the window's lane multiplexers (u_edge.frame to u_xpose.lane_pix), against the -47 ps that the plan allows.
Hold at the fast corner was -12.4 ps before any clock tree or hold repair. Neither was checked on a routed design.
