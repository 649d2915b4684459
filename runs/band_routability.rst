Routability of the band design
==============================

The band design (RTL of commit 5ee49aa, 68,191 instances) left 2,905 tracks of global-route overflow with the flow of
commit 7f4eb75 (run groute-7, runs/transpose_rework.rst). This record covers the runs that took it to the routed
layout: what the congestion map showed, the trials, and the settings that the flow took. Every trial below ran
placement, clock tree and global routing on that netlist from the same floorplan (S = 246.24 um), with four threads,
and differs from the flow of its time only in the settings named.

Reading the overflow
--------------------

The overflow of groute-7 sat in three places (sums of the congestion report in 20-um squares): 506 tracks west of the
elbow's middle (60 to 80 um east, 80 to 100 um north), a diagonal through the elbow's south half, and 590 tracks above
and beside the near chroma row buffer (140 to 180 um east, 80 to 100 um north). The nets through the hot gcells were
the band registers' outputs and the inverters behind them (DFFHQN gives only QN), the lanes' read multiplexers
(OA332 and OA222 trees) and the buffers that repair put on the band values, which each feed several lanes. Every
over-full gcell edge still had free tracks: the router counts overflow against capacity less the 25% layer
adjustment, and stops once no edge is short of real tracks (GRT-9010).

The placement showed why the south arm crowded. The eight lanes sat around the band, three of them in the east of
the south arm: lane 0 above the far chroma row buffer and lanes 1 and 2 in the hub channel between the two chroma row
buffers, whose pin edges face each other there. Their read multiplexers followed them, and the band spread east into
the strip above the macros. A 256x256 macro blocks M1 to M4, so above it only M6 runs east to west, and every wire
between the east of the arm and the elbow passes the neck between the near macro's top (86 um) and the notch
(123 um).

Trials
------

Overflow in tracks; WNS and hold on global-route parasitics at SS and FF; hold buffers added at the tree. Trials from
x22 on have a buffer on every port (finding F2).

.. list-table::
   :header-rows: 1

   * - trial
     - settings against the flow of 7f4eb75
     - overflow
     - WNS (ps)
     - hold (ps)
     - hold buffers
   * - x13
     - target density 0.40
     - 2,905
     - +11.7
     - -13.5
     - 1,094
   * - x14
     - one site of padding each side of every cell
     - 3,745
     - +18.9
     - -7.7
     - 580
   * - x15
     - elbow blockage 30%
     - 3,187
     - -23.2
     - -4.6
     - 945
   * - x16
     - improve_placement after legalization
     - 2,926
     - -5.9
     - -29.2
     - 782
   * - x17
     - placement not timing-driven
     - 5,483
     - +11.5
     - -31.4
     - 957
   * - x18
     - routability target 0.8
     - 311
     - +14.6
     - -5.3
     - 938
   * - x19
     - routability target 0.8, seed 3
     - 293
     - +16.8
     - -17.2
     - 957
   * - x20
     - routability target 0.7
     - 313
     - -50.0
     - -5.8
     - 665
   * - x21
     - routability target 0.75
     - 266
     - -61.7
     - -34.9
     - 663
   * - x22
     - routability target 0.8, port buffers
     - 250
     - +7.8
     - -8.3
     - 647
   * - x23
     - as x22, hub channel blockage 30%
     - 346
     - +4.0
     - -18.5
     - 474
   * - x24
     - as x22, hub channel blockage 50%
     - 2,830
     - +11.4
     - -19.2
     - 929
   * - x25
     - as x22, hub channel blocked but for 8-um strips beside the pins
     - 232
     - +10.7
     - +3.4
     - 481
   * - x26
     - as x25, seed 3
     - 1,631
     - -22.2
     - -8.0
     - 681
   * - x27
     - as x25, 5-um strips
     - 325
     - +5.9
     - -28.6
     - 710
   * - x28
     - as x25, strip above the chroma row buffers blocked to 30%
     - 94
     - -3.2
     - -12.2
     - 746
   * - x29
     - as x25, that strip at 20%
     - 123
     - +9.9
     - -0.7
     - 545
   * - x30
     - as x28, seed 3
     - 388
     - +13.0
     - -5.2
     - 835
   * - x31
     - as x28, routability target 0.75
     - 45
     - -4.7
     - -3.4
     - 737
   * - x32
     - as x31, seed 3
     - 281
     - +3.7
     - -12.7
     - 817
   * - x33
     - as x28, routability target 0.7
     - 56
     - +28.6
     - -2.0
     - 780
   * - x34
     - as x31, strip at 20%
     - 59
     - +14.0
     - -3.5
     - 655
   * - x35
     - as x31, corner blockages 30%
     - 87
     - +7.5
     - -15.4
     - 
   * - x36
     - as x31, elbow blockage 50%
     - 30
     - +14.2
     - -6.5
     - 
   * - x37
     - as x31, elbow blockage 60%
     - 28
     - +25.6
     - -14.0
     - 
   * - x38
     - as x31, elbow and corner blockages 50%
     - 46
     - +10.4
     - -11.0
     - 
   * - x39
     - as x37, routability target 0.7
     - 30
     - +1.4
     - -10.7
     - 
   * - x40
     - as x31, elbow blockage 70%
     - 38
     - +13.4
     - +4.0
     - 
   * - x41
     - as x37, seed 5
     - 44
     - +6.0
     - -8.6
     - 

x13 gave the figures of groute-7 to the last track: the placer raises a target density below what the cells need
(GPL-0302), so 0.40 and 0.45 place alike here, and the uneven trend of groute-x7 to x12 is the draw of each
placement, not the density. Three more kinds of trial were rejected. The choice of the row-buffer and current-store words, kept as one net each in
synthesis (so that 128 instead of 512 read bits run from each hub), gave 67,998 instances but no less overflow: 300,
467 and 679 tracks over three seeds at routability target 0.8, 268 with the settings of x25 and 684 with those of x31.
More rounds of the global router (-congestion_iterations 200), routing without timing weights and -keep_to_tracks
left x31 at 45, 42 and 45 tracks. A smaller layer adjustment (0.22 and 0.20 in place of 0.25) gave 13 and 2 tracks,
which shows how thin the overflow is, but it counts against a smaller reserve and is not taken.

A denser elbow blockage (x36 to x41) left 28 to 46 tracks, so the last tens of tracks are spread over the elbow
and follow the draw more than any setting. x37 routed with no violation too, but with -6.6 ps of hold at FF on the
flow's extraction against +1.9 ps for x31, so the flow keeps the settings of x31 (commit 753419d): routability target
0.75, the hub channel blocked but for 8-um strips beside the pins, and the strip above the chroma row buffers at 30%.

The placer's routability target moved the overflow most: it swells cells where routes crowd until demand is at most
that share of capacity. The blockages in the south arm act where the congestion map showed the cause, and the
seed-3 trials show how much of each figure is the draw: 45 against 281 for the same settings.

Detailed routing
----------------

Detailed routing of x25 took 22 seconds on eight threads and ended with no violation, with +24.1 ps of setup and
+3.4 ps of hold on the flow's own extraction. The router counted apart 178 places where a supply strap ends 2 nm
inside the notch's routing obstruction on M6 (DRT-9916); the notch holds no wire, and the sign-off's DRC and LVS
judge the GDS.
