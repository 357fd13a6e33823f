route-1: the pocket's buffers under the reference memory
========================================================

With the flow's layer adjustments the global route left 3 tracks of overflow
on 3 edges in the gcell row under u_ref's pin row; the route stage then routed
again on the full tracks and judged that route instead.

::

  Vertical congestion  capacity:4 usage:5 congestion:1  (1339.2, 1360.8) - (1346.4, 1368.0)
  route: the global route leaves 3 tracks of overflow on 3 gcell edges

The cause was the fifo pocket's fence. It covered the whole pocket and kept
out the cells that placement, the tree stage and repair add for the pocket:
the clk_fe tree, the scan-enable tree, and the buffers on the RESET_B pins of
the FIFO registers without reset. The soft blockages beside u_ref keep them
out of the side channels, so the nearest free rows were under u_ref's pin row.
86 nets crossed u_ref on TopMetal1, 82 of them the pocket's, and dropped among
u_ref's 344 Metal2 pin wires, which alone use about 3.2 of the 5 Metal2 tracks
a gcell that the 0.65 adjustment leaves. The halo, the gap widths and the soft
blockages were not the cause and stay as they were.

The fence now starts 15 um above u_ref's halo, which holds about 280 of those
buffers. The fe_ and sym_ pins are spread in bit order over their stretch of
edge (the pin placer had packed 37 fe_ pins into 52 um). With those two, every
remaining overflow lay in the update channel's corner at u_res1's south-west
end, and placement density 0.5 in place of 0.6 cleared it. TopMetal1 takes no
adjustment: at its 2.28 um pitch a gcell holds three tracks, so 0.15 removed
37.8% of them (106,236 to 66,057), and its use is 7% across the die. Read
registers that global placement pushed across their memory are moved back
beside it before legalization (4 to 17 a run; one had cost 0.25 ns of setup).

The stage now judges the route it routes with and stops on any overflow. Its
overflow count had summed usage less capacity per report entry, which goes
negative where one layer is over and another under: one trial summed to -141
and passed with 11 congested edges. It now takes the report's congestion
figure and counts an entry without figures as congested (make
route-overflow-case).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - overflow with the adjustments, tracks / edges
     - 3 / 3
     - 0 / 0
   * - nets crossing u_ref on TopMetal1
     - 86
     - about 40
   * - pocket cells under u_ref
     - about 140
     - about 20
   * - routed setup / hold (fast), route stage
     - +0.558 / +0.051 ns
     - +0.640 / +0.050 ns

Not settled: in one of four trials of this floorplan with other strip heights
(16 to 20 um), one edge at u_res1's south-west corner was still one track
over. The released layout (run release-1) routes with none.
