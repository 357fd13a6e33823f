place-1: first placement on the planned outline
===============================================

Commit 5d721ab, floorplan from the plan's estimate of 630,000 um2 of routed
cells.

Placement met timing (worst setup slack +0.065 ns in func at the slow corner
with scan registers, gates, 5% derates and uncertainty) and the global route
estimate left 22 tracks of overflow on 18 gcell edges. Utilization was 57.1%:
0.827 mm2 of cells, with scan and repair buffers, in a core of 2,466 x
1,542 um.

Two floorplan ideas were tried on the way. Fencing the whole sequencer and
the settings shadows beside the gate cluster overflowed the global route in
the gaps between residual memories by 12,057 tracks; the fence now holds only
the gates' enable registers (40 x 40 um), which keeps the one-cycle enable
path short. Without soft blockages over the gaps, logic filled them and the
overflow was 539 tracks.

Fix: the core was sized from the placed cell area plus 43,000 um2 for clock
and hold cells (870,000 um2). The next placement (ci-1, commit e6e9328) was at
50.4% with +0.234 ns.
