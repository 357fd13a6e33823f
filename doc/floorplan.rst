Floorplan
=========

Outline
-------

The specification asks for a rectangle of 1.6:1, long side east-west, at
52% utilization. Utilization counts standard cells and macros over the core.
The outline was fixed at RTL freeze from the cell area that the sign-off
measured on the routed layout.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - macro area
     - 1,346,757 um2
     - the ten macros' abstracts
   * - routed cell area
     - 848,630 um2
     - the sign-off's cell_area_um2 on the first routed layout, with scan,
       clock, hold and repair cells, without fill
   * - core area
     - (848,630 + 1,346,757) / 0.52 = 4,221,898 um2
     -
   * - core width
     - sqrt(4,221,898 x 1.6) = 2,599.0, on the 0.48 um site grid 2,599.20 um
     -
   * - core height
     - 2,599.20 / 1.6 = 1,624.5, on the 3.78 um row grid 1,625.40 um
     -
   * - core
     - 2,599.20 x 1,625.40 um = 4,224,740 um2, utilization 51.97%
     -
   * - die
     - the core with margins of 10.08 um (east and west) and 11.34 um
       (north and south): 2,619.36 x 1,648.08 um = 4,316,915 um2
     -

The plan first sized the core from an estimate of 0.63 mm2 of routed cells
(2,466 x 1,541 um). The first synthesis gave 48,725 cells and the first
placement 0.827 mm2, which put utilization at 57%. The core was then sized
from the placed area plus an allowance (870,000 um2), and finally from the
routed measurement above.

Strips and bands
----------------

Every SRAM has its pins on one long edge. The macros form horizontal strips
with their pins facing the logic that they serve, and logic bands lie between
the strips in the order of the data flow, north to south.

.. list-table::
   :header-rows: 1

   * - strip or band
     - height (um)
     - contents
   * - north strip
     - 268.8
     - u_tap0 at the west end and u_tap1 at the east end (191.3 um tall,
       pins south); the fe_fifo pocket, 150 um tall, at the top centre under
       the fe_ pins; u_ref centred below the pocket, pins south
   * - filter band
     - 300 plus a third of the spare height
     - MAC lanes, sample staging, tap and reference read registers
   * - upper residual strip
     - 219.8
     - u_res0, u_res1, u_res2, pins south
   * - update channel
     - 180 plus a third of the spare height
     - update lanes, DCD control, sequencer, the regional gates and their
       enable registers at the centre, the clk_rec branch point
   * - lower residual strip
     - 219.8
     - u_res3, u_res4, u_res5 flipped, pins north
   * - equalizer band
     - 300 plus a third of the spare height
     - resampler, equalizer, u_eqs (pins north, under u_res3), register port,
       symbol FIFO, south pins

The strips and the nominal bands take 1,488 um; the rest of the core height
is shared equally between the three bands. The residual strips hold 2,056 um
of macros. A column of 90 um at each edge holds a recording-bus stage, and
the two gaps between the macros carry the vertical data. Soft blockages keep
logic out of the gaps and out of the narrow channels beside u_ref, where
placed logic overflowed the global route.

Rows are cut 10 um round every macro. Fences hold the fe_fifo pocket, the
two recording-bus columns, and a 40 x 40 um square at the gate cluster with
the three regional gates and their enable registers. The whole sequencer
was fenced there at first, which overflowed the global route in the gaps by
12,000 tracks; only the enable registers need to sit beside the gates.

The pocket's fence starts 15 um above u_ref's halo. Buffers that later steps
add for the pocket's clock, scan-enable and tie nets join no fence, and with
the fence down to the halo the nearest free rows lay under u_ref's pin row:
their wires crossed the memory on TopMetal1 and dropped among its 344 Metal2
pin wires, which left 3 tracks of global-route overflow there. The strip now
holds those buffers north of the memory. The fe_ and sym_ pins are spread in
bit order over their stretch of edge, since the pin placer had packed the 37
fe_ pins into 52 um and their wires ran along the edge. Placement fills half
of the free area at most (0.6 packed the update channel's corners beside the
residual gaps, where the global route overflowed), and read registers that
global placement pushed across their memory go back beside it before
legalization.

Layers
------

Signals use Metal2 to TopMetal1. The global route holds back 65% of the
Metal2 tracks, 50% of Metal3 and 15% of Metal4 and Metal5 to shorten detailed
routing, and none of TopMetal1, whose gcell holds three tracks so that any
cut takes a whole one. The routing stage judges that route and stops on any
overflow. The recording bus runs east-west on Metal5
over the lower residual strip between the macro straps, where it takes 96%
of the Metal5 use, and the residual read and write traffic stays on Metal2 to
Metal4 in the update channel. The clk_dsp trunk runs on TopMetal1 and the regional spines on Metal5 and
TopMetal1 by per-net layer rules; the other clock nets are limited to Metal5
and TopMetal1 above their first level. No signal or supply uses TopMetal2.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
   * - Metal1
     - rails along the rows, 0.44 um
   * - Metal5
     - straps of 2 um every 20 um over every macro found by query, across
       the macros' Metal4 supply pins (VDD!, VDDARRAY!, VSS!)
   * - TopMetal1
     - straps of 4 um, a VDD and VSS pair every 60.48 um over the whole
       block; they are the block's supply pins
