Integration
===========

garonne_sic is handed to the modem chip as a hard block, a routed layout with
its abstract, timing models, netlists, parasitics and constraints. It has one
supply pair, four unrelated clocks, a forwarded clock for the recording bus,
and eight scan chains. This section gives what the chip team needs to place,
join, time and test it.

Figures below were measured on release 1.0, the layout of commit c01d586
(runs signoff-4 and release-1), unless a line names another run.

Views
-----

``make views`` writes every view from the routed layout in the final/ folder
of ``VIEW_SOURCE``, which is the build folder (build/garonne_sic by default),
into ``VIEW_SOURCE/views``. Once the model check passes it copies the four
timing models and the abstract into the committed folder views/, where each
file states in its first line that ``make views`` generated it. The target
fails unless both the model check and the constraints check pass.

.. list-table::
   :header-rows: 1

   * - view
     - file in BUILD/views
     - committed
   * - layout
     - garonne_sic.gds
     -
   * - abstract
     - garonne_sic.lef
     - views/garonne_sic.lef
   * - timing models
     - garonne_sic_MODE_CORNER.lib, MODE func or shift, CORNER slow or fast
     - views/garonne_sic_MODE_CORNER.lib
   * - logical netlist, for gate-level simulation and equivalence
     - garonne_sic.v, without fill cells, antenna diodes or supplies
     -
   * - physical netlist, for the chip's layout versus schematic
     - garonne_sic_physical.v, every cell with its VDD and VSS
     -
   * - parasitics
     - garonne_sic_slow.spef, garonne_sic_fast.spef
     -
   * - constraints
     - garonne_sic_func.sdc, garonne_sic_shift.sdc, stand-alone (section
       Constraints)
     -

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - memories
     - wires
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - capacitance x 1.12, resistance nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C (the kit's nearest view)
     - capacitance x 0.88, resistance nominal

Both SPEF files come from one extraction with the kit's rules and the LEF's
cut resistances, the corner scale being carried by the file's capacitance
unit. This is how sign-off extracts, and on the signoff-3 layout the two files
equalled the sign-off's own line for line, but for the date.

Timing models
-------------

Each model is written in a session with only its own corner loaded, so a fast
model carries fast clock-to-output times, and from constraints without
driving cells, which the model would otherwise count into every arc. Early
and late arcs are given apart and without derating. The chip applies its own
derates to the model as to any cell. The block is signed off with 5% on cells
and nets.

``make model-check-views`` (part of ``make views``) reads each model as the
one cell of a wrapper, applies the mode's constraints less the driving cells,
and compares the worst setup and hold slack of each port group with flat
timing of the routed block on the same SPEF. A model has no register clock
pins, so the budgets in the wrapper count from the arrival of the register
that the flat session takes as reference. A difference over 10 ps fails, as
does a group with no timed path on either side. ``make
model-check-views-case`` shows the check failing on a model whose one arc is
damaged.

.. list-table::
   :header-rows: 1

   * - model
     - largest difference, 18 group checks
     - credit the model cannot give on rec_out
   * - func slow
     - 1.5 ps
     - 124 ps
   * - func fast
     - 0.9 ps
     - 59 ps
   * - shift slow
     - 1.4 ps
     - 124 ps
   * - shift fast
     - 0.9 ps
     - 59 ps

rec_out and rec_clk_out share the clk_rec trunk inside the block. Flat timing
removes the early-late spread of that shared path from the rec_out checks,
and a one-cell model cannot, so the models read rec_out setup and hold slack
lower than flat timing by the credit above. The check compares the model with
flat timing taken without that credit, and reports the credit beside.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival taken by the port budgets, slow / fast
     - register arrivals, slow
     - register arrivals, fast
   * - clk_dsp
     - 2.007 / 0.904 ns
     - 2.046 to 2.316 ns
     - 0.903 to 1.068 ns
   * - clk_fe
     - 0.788 / 0.334 ns
     - 0.898 to 0.949 ns
     - 0.363 to 0.393 ns
   * - clk_reg
     - 0.548 / 0.237 ns
     - 0.684 to 0.702 ns
     - 0.278 to 0.288 ns
   * - clk_rec
     - 1.673 / 0.776 ns
     - 1.793 to 1.854 ns
     - 0.828 to 0.846 ns

The mean arrivals are those that the port budgets take in the model check's
flat sessions, over all the clock's registers but the memories; the register
arrivals are the clock report's late arrivals over all registers
(runs/clock_report-release-1.txt). A chip that balances its own registers
against the block's should aim them at the mean arrival.

Constraints
-----------

The constraints of each mode, garonne_sic_func.sdc and garonne_sic_shift.sdc,
are the block's own constraints resolved on the routed layout, so that they
stand alone. ``make views`` writes them with scripts/handoff_sdc.tcl from
constraints/func.sdc and constraints/shift.sdc, and their first lines name the
layout by its DEF and checksum. They source no file and hold only SDC commands
and plain Tcl. They differ from the block's own constraints in two ways:

* The clocks are always propagated, where the block's constraints propagate
  them only once the flow has built the trees.
* Each port budget counts from the clock pin of one register of its clock,
  given by -reference_pin, where the block's constraints ask a helper of the
  sign-off installation for it as they are read. Of the clock's registers,
  the memories left out, it is the one whose arrival, taken midway between
  early and late, lies nearest the mean at both corners. The rec_out budgets
  count from the rec_clk_out edge at the port, since that clock reaches no
  register.

Both modes name the same registers. On release 1.0 (``make views``):

.. list-table::
   :header-rows: 1

   * - clock
     - register clock pin
     - mean arrival, slow / fast
     - register arrival, early to late, slow / fast
   * - clk_dsp
     - u_eq_region.u_equalizer.sum[23]$_DFFE_PP_/CLK
     - 2.066 / 0.925 ns
     - 1.962 to 2.169 / 0.878 to 0.971 ns
   * - clk_fe
     - u_fe_fifo.words[0][1]$_DFFE_PP_/CLK
     - 0.882 / 0.362 ns
     - 0.838 to 0.926 / 0.344 to 0.380 ns
   * - clk_reg
     - u_reg_port.settings[58]$_DFFE_PN0P_/CLK
     - 0.662 / 0.271 ns
     - 0.629 to 0.695 / 0.257 to 0.284 ns
   * - clk_rec
     - u_rec_pipe.west_stage[25]$_DFF_P_/CLK
     - 1.734 / 0.798 ns
     - 1.641 to 1.813 / 0.758 to 0.838 ns

These means lie 21 to 114 ps later than the model check's (section Timing
models), because the constraints drive the clock ports through sg13g2_buf_4,
which the model's constraints leave out. The constraints also keep the flow's
switch scan_enable_free, which no other session sets, so scan_en is held at 0
in func.

To time the block flat, read the cells' and memories' Liberty of one corner,
the physical netlist garonne_sic_physical.v, the SPEF of that corner and then
the SDC of the mode. The logical netlist lacks the antenna diodes, whose nets
the SPEF loads. In a trial on the release 1.0 views with the logical netlist
(func, fast corner), OpenSTA left those nets out and port slacks moved by up to
2.1 ps. OpenSTA warns once for every supply connection of the physical
netlist, since the cells' Liberty has no VDD and VSS pins, and the warnings do
not affect timing.

``make handoff-sdc-check``, part of ``make views``, times the routed layout in
each mode at each corner twice on the same SPEF: with the block's own
constraints and the sign-off helper in OpenROAD on the DEF, as sign-off times
it, and with the hand-off constraints in OpenSTA on the physical netlist, in a
session without the helper. Every port but the clocks is compared by the worst
setup and hold slack of its paths. A slack that differs by more than 2 ps
fails, and so does a port that is timed on one side only. The helper picks its
register at each corner apart, where the hand-off constraints name one for
both corners. On release 1.0 the two differed for clk_dsp, clk_fe and clk_reg
at both corners and for clk_rec at the fast corner, and their arrivals lay
under 1 ps apart. ``make handoff-sdc-check-case`` shows the check failing on
hand-off constraints whose sym_ready setup budget is 0.1 ns longer, at
sym_ready setup and nowhere else.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - port checks
     - largest difference
     - worst port setup slack
     - worst port hold slack
   * - func, slow
     - 856
     - 0.2 ps
     - 1.369 ns (sym_ready)
     - 0.194 ns (fe_data)
   * - func, fast
     - 856
     - 0.6 ps
     - 3.433 ns (sym_ready)
     - 0.050 ns (rec_in)
   * - shift, slow
     - 856
     - 0.2 ps
     - 23.345 ns (sym_ready)
     - 0.194 ns (fe_data)
   * - shift, fast
     - 856
     - 0.6 ps
     - 25.409 ns (sym_ready)
     - 0.050 ns (rec_in)

Abstract
--------

The abstract is a CLASS BLOCK macro of 2,619.36 by 1,648.08 um with its origin
at the lower left corner. It blocks Metal1 to TopMetal1 over the whole die,
less each pin shape grown by one track pitch of its layer, so that a router
can reach the pins on their own layer. TopMetal2 is left free. The pins carry
the antenna areas that the layout tool writes into the abstract.

Supplies and grid
-----------------

VDD and VSS are the block's only supplies. Their pins are the TopMetal1
straps, 4 um wide, which run north to south over the whole height of the
block. There are 43 of each, a VDD and VSS pair every 60.48 um, with the
first VSS strap at x = 23.20 um and the first VDD strap at x = 53.44 um. The
chip grid joins them from TopMetal2 with TopVia2 cuts onto the straps. The
SRAM array supply (VDDARRAY!) is joined to VDD inside the block.

The specification's static drop limit of 3% per rail (36 mV at the typical
1.2 V) covers the drop from the chip's supply to every cell, so it is shared
between the chip's grid and the block's. With its TopMetal1 straps held at the
supply, the block's own drop at the specification's workload is 1.31 mV
(0.11%) on VDD and 1.15 mV (0.10%) on VSS, by the sign-off's static analysis
of the released layout (run release-1). The chip's grid may therefore drop up
to 34.6 mV to the block's straps.

Pins
----

Every signal pin sits on the die edge, 0.72 um deep. Neighbouring pins stand
1.44 um apart on Metal2 and 1.26 um apart on Metal3.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - span along the edge
   * - north
     - Metal2
     - clk_fe, fe_data, fe_valid, rst_fe_n
     - x = 1,060.3 to 1,115.0 um
   * - south
     - Metal2
     - sym_data, sym_ready, sym_valid, rst_dsp_n, clk_dsp (at the centre,
       x = 1,309.68 um), the register port with clk_reg and rst_reg_n,
       scan_en, scan_in, scan_out
     - x = 1,100.6 to 1,809.1 um
   * - west
     - Metal3
     - rec_in, with rst_rec_n and clk_rec in the middle of the row
     - y = 368.3 to 566.2 um
   * - east
     - Metal3
     - rec_out, with rec_clk_out in the middle of the row, rec_out[i] at the
       height of rec_in[i]
     - y = 368.3 to 566.2 um
   * - whole block
     - TopMetal1
     - VDD, VSS straps
     -

Clocks and timing
-----------------

clk_dsp, clk_fe, clk_reg and clk_rec are unrelated, and the chip declares them
as asynchronous groups. Every crossing between them is synchronized inside the
block, so the chip needs no other exception at the block's ports.

rec_clk_out is clk_rec, forwarded from the east stage's branch of the clk_rec
tree. The chip declares it as a clock generated from the block's clk_rec pin
(divide by 1) on the block's rec_clk_out pin, and captures rec_out with it,
not with its own copy of clk_rec. A word sampled from rec_in at clk_rec edge t
appears on rec_out after edge t + 1 and is captured downstream at the next
rec_clk_out edge, so the bus through the block is exactly two clk_rec cycles
long (Interface, section Recording bus).

The port budgets, drivers and loads that the block meets are those of the
interface specification (Interface, section Ports). They count from the mean
clock arrival at the block's registers, and the hand-off constraints count
them from the register clock pins given in section Constraints.

Scan
----

In shift every clock runs at 40 ns (25 MHz) and scan_en is 1, which also
holds the three regional clock gates open. No chain crosses a clock or a
regional gate.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - region
     - registers
   * - 0
     - clk_dsp
     - filter
     - 815
   * - 1
     - clk_dsp
     - filter
     - 816
   * - 2
     - clk_dsp
     - update
     - 1,448
   * - 3
     - clk_dsp
     - equalizer
     - 923
   * - 4
     - clk_dsp
     - ungated
     - 837
   * - 5
     - clk_fe
     -
     - 630
   * - 6
     - clk_reg
     -
     - 273
   * - 7
     - clk_rec
     -
     - 274

The longest chain takes 1,448 shift cycles, 57.9 us at 25 MHz, to load. The
switching of scan_en is timed in neither mode, since the constraints hold it
at 0 in func and at 1 in shift. The tester must therefore change scan_en only
while the block's clocks are stopped.

Resets
------

The four resets are asynchronous and active low, and each is released through
a synchronizer in its own clock. They may come in any order, and each domain
can be reset alone while the others run. Their minimum low times are those of
the interface specification (Interface, section Resets), that is 500 ns for
rst_dsp_n and rst_fe_n, 250 ns for rst_reg_n and 50 ns for rst_rec_n, and at
least 500 ns for every reset at power-up with all clocks running.

Memories
--------

The ten SRAM macros stand behind wrappers that tie every BIST input (A_BIST_*
and B_BIST_*) inactive and A_DLY and B_DLY to 1. The macros are on no scan
chain, and the block brings out no path to their arrays. Scan tests the
registers that feed and sample them, but not the arrays, so the chip must test
the memories functionally, by sending known sample sets with
CONTROL.out_residual = 1 and comparing the residuals with the bit-exact
reference model. Direct array test would need the BIST ports brought out,
which is an RTL change.

Keep-out
--------

The chip places nothing on Metal1 to TopMetal1 over the block, as the abstract
states. TopMetal2 over the block is free for the chip's grid and signals. The
block's own cells stop 10.08 um (east and west) and 11.34 um (north and south)
inside its edge, but its pins and TopMetal1 straps reach the edge, so chip
shapes other than the wires that join them keep the layer's minimum spacing
from the outline. A placement halo of 10 um round the block keeps the chip's
cells and rails clear of the pin rows, whose wires leave straight out on their
own layer.

Antennas
--------

The kit allows a gate 200 times its area in connected metal without a diode
(Ant.b) and 20,000 times with one (Ant.e). The gates on an input port have
0.11 um2 (141 inputs) or 0.18 um2 (77 inputs), so about 100 um of chip wiring
on Metal3 would already break the first limit. The routing stage therefore
places an sg13g2_antennanp beside the first gate of every input port before
global routing, where the router joins the two on the lowest layers. That
gives 225 diodes, one for each input but the eight unread reg_wdata[31:24].
Every input is then protected whatever the chip's wire to it, without relying
on the chip's router reading the abstract's antenna areas. Outputs are driven
from the block's own buffers, and the chip's gates that they drive are the
chip's to protect.

Release 1.1
-----------

Release 1.1 is an ECO on the routed layout of release 1.0. The sections above
describe release 1.0, and this section gives what release 1.1 changes.

Scan
~~~~

The 71 registers that release 1.1 adds on clk_reg join chain 6, and the four
on clk_dsp (STATUS.clears and its two snapshot bits) join chain 4, the
ungated one. The 18 spare registers that the ECO places for later metal-only
fixes, two in each of three places in each band, are scan registers too, on
the chain of the region whose tree clocks them, with D tied low and RESET_B
tied high. No chain crosses a clock or a gate, as in release 1.0.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - region
     - registers in 1.0
     - registers in 1.1
   * - 0
     - clk_dsp
     - filter
     - 815
     - 816
   * - 1
     - clk_dsp
     - filter
     - 816
     - 820
   * - 2
     - clk_dsp
     - update
     - 1,448
     - 1,454
   * - 3
     - clk_dsp
     - equalizer
     - 923
     - 927
   * - 4
     - clk_dsp
     - ungated
     - 837
     - 844
   * - 5
     - clk_fe
     -
     - 630
     - 630
   * - 6
     - clk_reg
     -
     - 273
     - 344
   * - 7
     - clk_rec
     -
     - 274
     - 274

The longest chain now takes 1,454 shift cycles. In release 1.0 each scan_out
is driven by the last register of its chain, and the last registers of chains
0, 1 and 3 have no reset, so those scan_out bits are unknown in functional
mode until the registers are written. Release 1.1 drives each scan_out
through an AND with scan_en, so that scan_out is 0 in functional mode, as the
RTL ties it, and follows the chain in shift.

Registers
~~~~~~~~~

Release 1.1 adds CLEAR (0x06), VERSION (0x15, which reads 0x0101), the
field STATUS.clears (0x14, bits 3 and 2) and the four CLEARED registers
(0x18 to 0x1B). Firmware tells the releases apart by VERSION, which reads 0
in release 1.0. The interface specification gives the counter clear and the
host's sequence (Interface, section Counter clear). Every other register,
port and budget is that of release 1.0.

Views
~~~~~

``make views-eco1`` makes the views of release 1.1 with the rules of ``make
views``, from the layout that the ECO stage writes to
build/garonne_sic_eco1/final, into build/garonne_sic_eco1/views. It copies the
timing models and the abstract into views/1.1, and those of release 1.0 stay
in views/. The views depend on the ECO's layout files, which only the ECO
stage's own rules make, so the routing rules of release 1.0 never remake them.

Release 1.1-lp
--------------

Release 1.1-lp is the RTL of release 1.1 laid out again for power, and
replaces release 1.1 without a change at the chip level. Its function,
register map and VERSION (0x0101), its outline, pins and pin order, its
modes, constraints and port budgets, and the clocks of its scan chains are
those of release 1.1. It draws 44.52 mW on the sign-off workload at the
typical corner, against 50.09 mW for release 1.1.

What differs inside is the clock structure. Synthesis infers 231 clock gates
(sg13g2_slgcp_1) on register groups that share an enable below the regional
gates, and the layout copies them into 789 gates of at most six registers
each. Their test enable is on scan_en, or on an OR with scan_en where
synthesis used it as a second enable term, so scan shift clocks every
register, as in release 1.1. The trees below the spine taps use smaller buffers, and
the taps are buf_8. After routing, 22 gates got a delay cell ahead of their
clock pin and 20 moved one tree level up, so that their registers arrive
with the rest of their region, and u_res5's clock pins got a buffer of
their own.

Scan
~~~~

The chains hold the same registers on the same clocks and regions as in
release 1.1, without the ECO's spare registers, in an order that placement
gives. scan_out is held at 0 outside shift by an AND with scan_en, as in
release 1.1.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - region
     - registers in 1.1
     - registers in 1.1-lp
   * - 0
     - clk_dsp
     - filter
     - 816
     - 815
   * - 1
     - clk_dsp
     - filter
     - 820
     - 816
   * - 2
     - clk_dsp
     - update
     - 1,454
     - 1,448
   * - 3
     - clk_dsp
     - equalizer
     - 927
     - 923
   * - 4
     - clk_dsp
     - ungated
     - 844
     - 841
   * - 5
     - clk_fe
     -
     - 630
     - 630
   * - 6
     - clk_reg
     -
     - 344
     - 344
   * - 7
     - clk_rec
     -
     - 274
     - 274

Views
~~~~~

``make views-lp`` makes the views of release 1.1-lp with the rules of
``make views`` into build/garonne_sic_lp/views, and copies the timing models
and the abstract into views/1.1-lp. The abstract has the pins of release 1.1
at the same places. The timing models agree with flat timing of the layout
within 2.8 ps in every port group (scan_out hold in shift), and the
stand-alone SDCs with the flow's constraints within 1.3 ps. They differ from
those of release 1.1 by the new trees' clock arrivals at the port registers;
a chip that closed timing with release 1.1's models should time the block
again with these.

Release 1.2
-----------

Release 1.2 is a change in the metal layers of release 1.1's routed layout,
made on the base layers of release 1.1. The sections above and those of
release 1.1 still hold, and this section gives what release 1.2 changes.
The mask comparison and the counts of spare cells used and left come from
run eco2-1 (runs/eco2-1.rst).

Ports and registers
~~~~~~~~~~~~~~~~~~~

The ports, pins, outline, constraints and port budgets are those of release
1.1. VERSION (0x15) reads 0x0102, and firmware tells release 1.2 from 1.1 by
it. Every other register reads as in release 1.1. After a clear the
equalizer's centre feedforward coefficient w_h,3 is 4,096 (0.25) on each
channel in place of 2,048 (0.125), so a signal of about 4,096 per component
starts at the decision amplitude (Resampler and equalizer arithmetic, section
Clear and initial state). No register, clock net or scan chain changes, and
the chains and their lengths are those of release 1.1.

Masks
~~~~~

A chip whose wafers carry the base layers of release 1.1 takes release 1.2
with new masks for the layers that the change touches. The change is held to
Metal1 to Metal4 and Via1 to Via3, and the sign-off's [frozen] table holds
the base layers and the layers from Via4 to TopMetal1. The table gives the
layer-by-layer comparison of the 1.1 and 1.2 GDS (``make eco2-masks``), in
shapes removed and added. Seven masks change: Metal1 to Metal4 and Via1 to
Via3. The pin, text and resistor types of those layers, every layer below
Metal1, the placed kit cells and every layer from Via4 up are unchanged.

.. list-table::
   :header-rows: 1

   * - layer (GDS number)
     - shapes removed
     - shapes added
     - mask changed
   * - Metal1 (8/0)
     - 11
     - 13
     - yes
   * - Via1 (19/0)
     - 11
     - 13
     - yes
   * - Metal2 (10/0)
     - 67
     - 90
     - yes
   * - Via2 (29/0)
     - 17
     - 36
     - yes
   * - Metal3 (30/0)
     - 51
     - 270
     - yes
   * - Via3 (49/0)
     - 4
     - 71
     - yes
   * - Metal4 (50/0)
     - 7
     - 113
     - yes
   * - every other layer, and the kit cells
     - 0
     - 0
     - no

Spare cells
~~~~~~~~~~~

The ECO of release 1.1 placed three groups of spare cells in each of the
filter, update and equalizer bands. Each group holds two each of
sg13g2_inv_2, sg13g2_nand2_2, sg13g2_nor2_2, sg13g2_mux2_1 and sg13g2_buf_2
with their inputs tied low, and two scan registers (sg13g2_sdfrbpq_1), so
each band holds six cells of each type. Release 1.2 takes its five cells
from the equalizer band: a MUX2 for the centre coefficient, whose spare's tie
also turns off the clear's term in an and-or gate of release 1.1, and a
NAND2, a NOR2 and two MUX2 for VERSION near the register port. The stage
takes the nearest free spare of each type (flow/eco2.tcl).

.. list-table::
   :header-rows: 1

   * - type
     - placed in each band
     - filter band, used and left
     - update band, used and left
     - equalizer band, used and left
   * - sg13g2_inv_2
     - 6
     - 0 and 6
     - 0 and 6
     - 0 and 6
   * - sg13g2_nand2_2
     - 6
     - 0 and 6
     - 0 and 6
     - 1 and 5
   * - sg13g2_nor2_2
     - 6
     - 0 and 6
     - 0 and 6
     - 1 and 5
   * - sg13g2_mux2_1
     - 6
     - 0 and 6
     - 0 and 6
     - 3 and 3
   * - sg13g2_buf_2
     - 6
     - 0 and 6
     - 0 and 6
     - 0 and 6
   * - sg13g2_sdfrbpq_1, scan register
     - 6
     - 0 and 6
     - 0 and 6
     - 0 and 6

Release 1.1-lp carries no spare cells, so a chip on its base layers cannot
take release 1.2 or any other metal fix.

Views
~~~~~

``make views-eco2`` makes the views of release 1.2 with the rules of ``make
views`` from the 1.2 layout into build/garonne_sic_eco2/views, and copies the
timing models and the abstract into views/1.2. The abstract has the pins and
outline of release 1.1, which the [frozen] table holds. The timing models
agree with flat timing of the layout within 3.0 ps in every port group
(scan_out hold in shift), and the stand-alone SDCs with the flow's
constraints within 0.6 ps (run eco2-1). The change touches no port path, so
a chip that closed timing with release 1.1's models stays closed with these. The views of releases 1.0, 1.1 and
1.1-lp stay in views/, views/1.1 and views/1.1-lp.

Release 1.2-hs
--------------

Release 1.2-hs is the function of release 1.2 laid out again for a clk_dsp of
130 MHz (7.692 ns), and replaces release 1.2 at the chip level. Its function,
register map and VERSION (0x0102), its outline, pins and pin order, its modes,
port budgets in ns and the clocks of its scan chains are those of release 1.2.
What the chip team changes is the clock and the block's timing views:

- clk_dsp comes from the clock generator at 130 MHz, and the chip's
  constraints give it 7.692 ns with 0.231 ns of setup uncertainty.
- The maximum delays of one clk_dsp period on the clock crossings and on
  rst_dsp_n become 7.692 ns.
- The block is timed with the views in views/1.2-hs and the stand-alone SDCs
  that ``make views-hs`` writes, in place of those of release 1.2. The
  budgets of sym_valid, sym_data and sym_ready stay at 3.4 ns, which now
  leaves the chip 4.3 ns of the period in place of 5.1 ns.
- At 130 MHz a sample period is 5,417 clk_dsp cycles. The canceller still
  filters and updates every channel within 4,500 cycles, so the front end and
  the decoder see the same streams.

Scan
~~~~

The chains hold the same registers on the same clocks and regions as in
release 1.2, the spare registers included, in an order that placement gives.
scan_out is held at 0 outside shift by an AND with scan_en.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - region
     - registers in 1.2
     - registers in 1.2-hs
   * - 0
     - clk_dsp
     - filter
     - 816
     - 818
   * - 1
     - clk_dsp
     - filter
     - 820
     - 819
   * - 2
     - clk_dsp
     - update
     - 1,454
     - 1,454
   * - 3
     - clk_dsp
     - equalizer
     - 927
     - 929
   * - 4
     - clk_dsp
     - ungated
     - 844
     - 841
   * - 5
     - clk_fe
     -
     - 630
     - 630
   * - 6
     - clk_reg
     -
     - 344
     - 344
   * - 7
     - clk_rec
     -
     - 274
     - 274

Spare cells
~~~~~~~~~~~

The flow places the spare cells of release 1.1 before the clock tree, so a
chip on the base layers of release 1.2-hs can take a metal fix in the way
release 1.2 was made. Each of the filter, update and equalizer bands holds
three groups, at a sixth, a half and five sixths of the core's width, halfway
between the band's macro strips. Each group holds two each of sg13g2_inv_2,
sg13g2_nand2_2, sg13g2_nor2_2, sg13g2_mux2_1 and sg13g2_buf_2 with their
inputs on a tie-low cell of their own and their outputs open, and two scan
registers (sg13g2_sdfrbpq_1) with D tied low, on their region's chain and
tree. Spare names give band, group, type and index, for example
spare_update_1_mux_0. ``make hs-spare-check`` counts them by band, type and
third of the width in the final layout.

.. list-table::
   :header-rows: 1

   * - type
     - each group
     - each band
     - in all
   * - sg13g2_inv_2, sg13g2_nand2_2, sg13g2_nor2_2, sg13g2_mux2_1, sg13g2_buf_2
     - 2 of each
     - 6 of each
     - 90
   * - sg13g2_sdfrbpq_1, scan register
     - 2
     - 6
     - 18

Views
~~~~~

``make views-hs`` makes the views of release 1.2-hs with the rules of ``make
views`` and the grade's constraints into build/garonne_sic_hs/views, and
copies the timing models and the abstract into views/1.2-hs. The abstract has
the pins and outline of release 1.1, which ``make hs-pins-check`` compares.
The timing models agree with flat timing of the layout within 1.7 ps in every
port group (scan_out hold in shift), and the stand-alone SDCs, with clk_dsp
at 7.692 ns, with the flow's constraints within 1.1 ps. The models' clock
arrivals at the port registers are those of the new layout, so a chip closes
its timing again with them.

Release 1.3
-----------

Release 1.3 is release 1.2 with two faults mended, laid out again at 118 MHz
(Specification, section Release 1.3). It replaces release 1.2 at the chip
level: its ports, pins and pin order, outline, constraints, port budgets,
modes, scan ports and chain clocks are those of release 1.2. The layout is
new, so the chip closes its timing again with the views in views/1.3 and the
stand-alone SDCs that ``make views-r13`` writes.

Ports and registers
~~~~~~~~~~~~~~~~~~~

VERSION (0x15) reads 0x0103, and every other register reads as in release
1.2. The canceller now follows the specified DCD arithmetic in every row, so
its residuals converge as the specification states (Canceller arithmetic,
section Convergence). A word that finds the sample FIFO full now also drops
the rest of its set, and DROPPED_SETS counts the partial set
(Interface, section Samples).

Releases 1.0 to 1.2-hs carry both faults. Their canceller can step the wrong
tap after an update at coordinate 255 and then converge far less than
specified, and with a sample FIFO that fills they can process a set whose
hydrophone and reference words come from different samples. Neither shows at
the ports until it happens, and no register setting avoids the first. A front
end that never lets the FIFO fill avoids the second.

Scan
~~~~

The chains hold the registers of release 1.2 and four more: three bits of the
sequencer's row tags on the ungated chain 4, and the sample FIFO's drop flag
on chain 5. scan_out is held at 0 outside shift by an AND with scan_en.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - region
     - registers in 1.2-hs
     - registers in 1.3
   * - 0
     - clk_dsp
     - filter
     - 818
     - 818
   * - 1
     - clk_dsp
     - filter
     - 819
     - 819
   * - 2
     - clk_dsp
     - update
     - 1,454
     - 1,454
   * - 3
     - clk_dsp
     - equalizer
     - 929
     - 929
   * - 4
     - clk_dsp
     - ungated
     - 841
     - 844
   * - 5
     - clk_fe
     -
     - 630
     - 631
   * - 6
     - clk_reg
     -
     - 344
     - 344
   * - 7
     - clk_rec
     -
     - 274
     - 274

Spare cells
~~~~~~~~~~~

Release 1.3 carries the spare cells of release 1.2-hs, placed by the flow in
the same groups, types and counts (section Release 1.2-hs, Spare cells).
``make r13-spare-check`` counts them in the final layout.

Views
~~~~~

``make views-r13`` makes the views of release 1.3 with the rules of ``make
views`` into build/garonne_sic_r13/views, and copies the timing models and
the abstract into views/1.3. The abstract has the pins and outline of release
1.2, which ``make r13-pins-check`` compares. The timing models agree with
flat timing of the layout within 5.1 ps in every port group (scan_out setup
in shift), and the stand-alone SDCs with the flow's constraints within
0.9 ps (run r13-1).
