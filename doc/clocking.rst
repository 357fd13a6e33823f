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
sink, SRAM clock pins included.

.. list-table::
   :header-rows: 1

   * - part
     - budget
   * - trunk, south pin to the gate cluster
     - 0.6 ns
   * - gate
     - 0.3 ns
   * - regional tree
     - 1.6 ns at most
   * - total
     - about 2.5 ns

The trunk nets are held to TopMetal1 by a per-net layer rule in the routing
stage. On the layout of the last sign-off run the gates' clock pins see the
clock at 0.42 ns at the slow corner, and the regional trees take about 2.2 ns
more, so the insertion is 2.93 ns at the latest sink.

The tree under each gate balances the region's SRAM clock pins with its
registers. Skew is held to 0.6 ns over all clk_dsp sinks, and the three gates'
clock pins to within 150 ps of each other. At least 80% of the clk_dsp
registers lie behind a regional gate; the plan puts about 13% in the ungated
tree. The settings shadows are ungated because a region can be closed at the
boundary where they load.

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
