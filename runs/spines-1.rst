spines-1: regional spines under the gates
=========================================

On signoff-3 clk_dsp insertion was 2.928 ns at the slow corner, 72 ps inside
the specification's 3.0 ns. Read by level, the trunk took the gates' clock
pins to 0.42 ns and the gated clock to 0.57 ns. The tree stage had then delayed
the three gates by 4, 8 and 6 balance buffers (0.4 to 0.8 ns) to meet the
ungated tree, whose 853 sinks lie at both ends of the die (FIFO read side in
the north, symbol FIFO and register-side logic in the south) and whose stock
tree reached them at 2.87 ns by the stage's estimate. The stock regional trees
themselves took about 1.5 ns from their gates.

Each gate and the ungated root now drive a spine: a buf_16 driver beside the
root and one net on Metal5 and TopMetal1 to buf_16 taps at the centres of
groups of the root's sinks, the tree builder only below the taps, and taps
balanced against each other before the roots are. The trials below were routed
with the flow's extraction, which equals sign-off's; each line names the cause
that the next one answers.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - insertion, skew (slow)
     - finding
   * - A
     - spines, 200 sinks a tap, k-means on x and y
     - 2.258, 0.702 ns
     - ungated taps of 36 to 441 sinks spread 1.56 to 2.26 ns; skew fails
   * - B
     - taps of a spine balanced, 150 sinks a tap
     - 2.135, 0.249 ns
     - eleven taps on one driver break the fanout limit of 8
   * - C
     - a driver for each run of eight taps
     - 2.440, 0.327 ns
     - groups span the update channel and a band (850 um tall); the ungated
       trees are deepest and set the balance
   * - D
     - height counted three times in the grouping
     - 2.212, 0.312 ns
     - u_res1's clock pin 37 ps after the latest update register
   * - E
     - SRAM clock pins hung on leaf nets after the trees
     - 2.147 to 2.227 ns
     - pins land with their leaf nets, but the placement estimate misplaces
       leaf nets by up to 100 ps; a pin 1 ps after its region's latest
       register in one trial
   * - F (new floorplan, flow Liberty)
     - as E
     - estimate 2.65 ns
     - groups again span strips in the new placement (ungated y 196 to 714)
   * - G
     - groups taller than 250 um or wider than 700 um split in two
     - 2.313, 0.256 ns
     - u_ref's pin 1 ps inside its region's latest register
   * - H (lead3)
     - SRAM pins chosen on a global route of the whole design
     - 2.316, 0.270 ns
     - every target met; nearest SRAM pin 12 ps inside its range

Trial H is the design. By level at the slow corner: gates' clock pins
0.42 ns, gated clock 0.57 ns, spine drivers 0.94 to 1.25 ns (balance buffers
ahead of the later regions), taps 1.23 to 1.66 ns, sinks 2.05 to 2.32 ns.
The trees below the taps take 0.6 to 0.9 ns. The planned 2.75 ns is met with
0.43 ns to spare, and 0.68 ns of the specification's 3.0 ns. The balance
buffers (107 in all) step in about 0.1 ns, which leaves about 0.26 ns of skew
against the 0.6 ns limit.

The plan's rule for SRAM clock pins was judged only against the earliest
register until this work. The report now checks both ends of the range; run on
the layout of signoff-3 with its sign-off parasitics it fails four pins
(u_tap0 12 ps early, u_tap1 36 ps, u_res4 43 ps and u_eqs 55 ps late at the
slow corner), so signoff-3 missed the rule by more than its pending row said.
