Clocking
========

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port and edge
     - period
     - sinks
   * - clk_dsp
     - clk_dsp, south centre
     - 8.474 ns (118 MHz)
     - canceller, resampler, equalizer, the ten SRAMs
   * - clk_fe
     - clk_fe, north
     - 81.380 ns (12.288 MHz)
     - FIFO write side
   * - clk_reg
     - clk_reg, south
     - 40.000 ns (25 MHz)
     - register port, clk_reg side of the settings handshake
   * - clk_rec
     - clk_rec, west
     - 10.000 ns (100 MHz)
     - recording-bus stages and their reset synchronizer
   * - rec_clk_out
     - rec_clk_out, east
     - clk_rec forwarded
     - downstream recording bus

clk_fe, clk_reg and clk_rec are asynchronous to clk_dsp and to each other.
Every crossing between them is a two-stage synchronizer, a Gray-coded FIFO
pointer, or a word held stable and qualified by a synchronized toggle.

In scan shift every clock runs at 40 ns (25 MHz), scan_en is 1, and the three
regional gates are held open through their test enable.

The clk_dsp trunk
-----------------

clk_dsp enters at the south centre and runs as a buffered trunk on TopMetal1,
north along the centre line, to the centre of the update channel. The three
regional gates and the root of the ungated tree stand together at the trunk's
end.

.. list-table::
   :header-rows: 1

   * - gate
     - region
     - sinks
   * - u_cg_filter
     - filter
     - MAC lanes, sample staging, tap and reference read registers, u_ref,
       u_tap0, u_tap1
   * - u_cg_update
     - update
     - update lanes, DCD control, u_res0 to u_res5
   * - u_cg_equalizer
     - equalizer
     - resampler, equalizer, u_eqs
   * - none (ungated root)
     - ungated
     - sequencer, settings shadows, FIFO read side, symbol FIFO, handshake

Each gate is an sg13g2_slgcp_1 behind the clock-gate wrapper. Its latch samples
the enable while the clock is low, so an enable register that sets at edge t
clocks the region from edge t + 1. The sequencer raises each enable one cycle
before the region's first active cycle and keeps it high for every pass that
reads or writes a memory or register of that region.

The enable path runs from a sequencer register, launched at leaf latency, to a
gate's enable pin, captured near the trunk. It is a full one-cycle path. With
the sequencer placed beside the gate cluster it loses the difference between
leaf and trunk latency, about 1.9 ns, and keeps about 5.5 ns of the period.

Insertion is budgeted as follows, against the specification's 3.0 ns at every
sink, SRAM clock pins included. The layout aims at 2.75 ns at most, so that
later metal changes keep at least 0.25 ns of the limit.

.. list-table::
   :header-rows: 1

   * - part
     - budget
   * - trunk, south pin to the gate cluster
     - 0.6 ns
   * - gate
     - 0.3 ns
   * - regional spine and tree
     - 1.6 ns at most
   * - total
     - about 2.5 ns

The trunk nets are held to TopMetal1 by a per-net layer rule in the routing
stage.

Regional spines
---------------

Stock trees under the gates took about 2.2 ns, because a region spans the
whole width of its band and the ungated registers lie at both ends of the die
(FIFO read side in the north, symbol FIFO and register-side logic in the south).
Each gate therefore drives a spine, and so does the ungated root. A spine is a
sg13g2_buf_16 beside the gate that drives one net, laid on Metal5 east-west and
on TopMetal1 north-south with double width and spacing, to sg13g2_buf_16 taps.
The taps stand at the centres of groups of about 150 of the root's sinks, found
by k-means on the sink locations with distance in y counted three times, so
that groups follow the bands. A group taller than 250 um or wider than 700 um
in half perimeter is split in two until none is, so the few enable registers
beside the gates, and the few sinks across a strip, get a tap of their own
instead of stretching a tree over a macro. The cells' fanout limit of 8 holds
on the spine too, so a spine of more taps gets a driver for each run of eight
taps from west to east. The tree builder works only
below the taps.

The tree builder balances no tap net against another, so the stage delays the
early taps to the latest of their spine with sg13g2_buf_4 cells, and then the
roots (three gates and the ungated root) to the latest of them.

SRAM clock pins
---------------

Each SRAM clock pin must lie within the arrival range of its region's
registers at both corners. The pins leave the regional nets while the trees
are built. Afterwards each pin joins a leaf net of its own region, within
150 um of the pin and under the fanout limit, whose registers arrive nearest
the middle of the region's range at both corners. The pin then arrives with
those registers: on the routed layout within a picosecond of them. The leaf
nets' arrivals are read on a global route of the whole design, because the
placement estimate misses a single leaf net by up to about 100 ps at the slow
corner. The stage lists a pin whose leaf net lies in the outer quarter of the
range. The clock report judges the rule on the routed layout with sign-off's
parasitics.

Parasitics in the flow
----------------------

The flow times its trees and repairs with wire and via values derived from the
kit's technology LEF and from the extraction rules that sign-off reads
(flow/rc.tcl, written by scripts/derive_rc.py). Its extraction after routing is
made as sign-off's is: the kit's rules at nominal, the LEF's cut resistance
(20 ohm for Via1 to Via4, 4 ohm for TopVia1), and capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one. The kit platform's RC script, which
gives Via1 to Via4 2 ohm a cut, had made the flow read 0.57 ns less clk_dsp
insertion than sign-off at the slow corner.

Skew is held to 0.6 ns over all clk_dsp sinks, and the three gates' clock pins
to within 150 ps of each other. At least 80% of the clk_dsp registers lie
behind a regional gate; the plan puts about 13% in the ungated tree. The
settings shadows are ungated because a region can be closed at the boundary
where they load.

clk_rec
-------

clk_rec enters at the west edge and is buffered east to the centre of the die,
where it splits into two branches of equal length: one back west to the west
stage, and one east to the east stage and the rec_clk_out driver. Both stages
then see the same wire and buffer delay at every corner. The plan expects an
insertion near 2 ns, against the specification's 2.7 ns, and skew under its
0.5 ns.

rec_out is timed against rec_clk_out at its port. Because the forwarded clock
leaves from the east stage's branch, hold at the downstream register needs the
port arrival of rec_clk_out within about 0.35 ns of the east stage's clock.

Measured arrivals
-----------------

runs/clock_report-release-1.txt is the clock report of the released layout
(runs signoff-4 and release-1), read with the sign-off's parasitics, in both
modes at the slow and fast corners. Shift gives the same arrivals as func,
since the tree is the same and the gates are open in both. Late arrivals, ns:

.. list-table::
   :header-rows: 1

   * - point
     - slow
     - fast
   * - trunk end (clk_dsp_trunk_2)
     - 0.409
     - 0.177
   * - gates' clock pins
     - 0.413 to 0.414
     - 0.181 to 0.182
   * - gated clocks
     - 0.564 to 0.701
     - 0.247 to 0.311
   * - spine drivers
     - 0.932 to 1.265
     - 0.396 to 0.533
   * - spine taps
     - 1.223 to 1.660
     - 0.565 to 0.794
   * - clk_dsp registers and SRAM pins
     - 2.046 to 2.316
     - 0.903 to 1.068
   * - clk_rec west stage, east stage
     - 1.793 to 1.813, 1.833 to 1.854
     - 0.828 to 0.838, 0.839 to 0.846
   * - rec_clk_out port
     - 1.754
     - 0.799

clk_dsp insertion is 2.316 ns, skew 0.270 ns, the gates' clock pins lie
within 1 ps of each other, and 82.4% of the clk_dsp registers are gated.
The filter gate's clocked output is later than the others (0.701 ns) because
it drives its two spine drivers directly, where the other gates drive a single
balance buffer, the first of three ahead of their spines. Every SRAM clock pin lies inside its region's register range, the
nearest 11 ps from its end (u_res5 at the fast corner). The enable paths keep
at least +5.868 ns of setup and +0.790 ns of hold. rec_clk_out leaves its
port 84 ps before the east stage's mean arrival at the slow corner.

Release 1.2-hs
--------------

Release 1.2-hs builds the trunk, gates, spines and trees of release 1.1 at
7.692 ns, and adds a clock lead for the memories whose read path would
otherwise be short. A memory with a lead has its read-port clock pin (A_CLK)
arrive ahead of its own read-data registers. The lead L is the read check's
clock term: the early arrival at the capturing read register less the late
arrival at A_CLK, after credit for the clock path that both share. At
8.474 ns release 1.1 hung every memory pin in the middle of its region's
range, and the worst residual read had L = -0.203 ns. At 7.692 ns that read
fails by 0.140 ns, so the plan sizes L per memory to the read path's
shortfall plus a margin.

The tree stage sets the leads on a global route of the whole design (flow/cts.tcl).
Every memory pin is first hung on a leaf net near the middle of its region's
range, as in release 1.1. The stage then times each read path, and a memory
whose worst read slack is under 0.10 ns moves its A_CLK to the latest net of
its region's tree that arrives early enough for the shortfall plus 0.10 ns,
within 300 um of the pin and under the fanout limit. The nets below the read
registers' own spine taps are searched first, so that the memory's branch
splits from its registers' branch at their tap and the lead carries no
on-chip variation of another tap's tree. B_CLK, the write port of a residual
memory, stays on its leaf. The input delay cells of every memory are sized
after the leads, at both corners, against the new arrivals.

The clock report gives for each memory, in both modes at both corners, the
arrival at A_CLK, its read registers' range, the lead over its region's
earliest register, L and the read slack, and fails a negative read slack. It
also fails a lead on u_ref or u_eqs unless their own read slack on their
capturing register's leaf would be under the margin, since their reads keep
over 1 ns. With leads, the plan holds clk_dsp skew to 0.5 ns over every sink,
memory pins included, and insertion to 2.75 ns.

.. list-table::
   :header-rows: 1

   * - memory
     - A_CLK moved earlier by the tree stage (ns)
     - lead over the region's earliest register, slow (ns)
     - L, slow / fast (ns)
     - read slack, slow / fast (ns)
   * - u_res1
     - 0.176
     - 0.101
     - -0.012 / -0.006
     - +0.192 / +4.803
   * - u_res2
     - 0.114
     - 0.035
     - -0.007 / -0.025
     - +0.204 / +4.786
   * - u_res3
     - 0.274
     - 0.156
     - +0.095 / +0.039
     - +0.300 / +4.848
   * - u_res4
     - 0.146
     - 0.107
     - +0.017 / +0.000
     - +0.220 / +4.811
   * - u_res5
     - 0.140
     - 0.050
     - +0.088 / +0.023
     - +0.154 / +4.777
   * - u_res0, u_tap0, u_tap1 (no lead)
     - 
     - 
     - -0.089, -0.093, -0.124 (slow)
     - +0.115, +0.267, +0.231 (slow)
   * - u_ref, u_eqs (no lead)
     - 
     - 
     - -0.143, -0.132 (slow)
     - +1.061, +1.164 (slow)

On the routed layout with the sign-off's extraction, clk_dsp insertion is
2.151 ns at the slow corner and 0.973 ns at the fast one, skew over every
sink 0.362 ns and 0.165 ns, the three gates' clock pins lie within 1 ps of
each other, and 82.4% of the clk_dsp registers (4,020 of 4,877) are gated.
The enable paths keep at least +4.506 ns of setup and +0.723 ns of hold.
clk_rec reaches 1.969 ns with 0.125 ns of skew. The figures are those of
runs/clock_report-1.2-hs.txt.
