eco1-1: release 1.1 as an ECO on the routed 1.0 layout
=======================================================

Release 1.1 adds the counter clear and the VERSION register. Its RTL is
eco/1-rtl.patch on the 1.0 sources, and the ECO stage (flow/eco.tcl) applies
the synthesized change to the routed 1.0 database. This record covers the
stage's first layouts, what the checks found on them, and the sign-off of
the result.

Cone comparison
---------------

The first comparison of register fan-in cones by structure did not work:
synthesis of the patched copy restructures logic far from the change, and
4,304 of 15,315 endpoints differ in gates. The stage therefore compares by
function. One and-inverter graph holds the 1.0 synthesized netlist, the 1.1
one and the routed 1.0 database over shared inputs (registers by name, ports,
memory and clock-gate outputs). ABC's fraig proves most endpoint pairs equal,
random simulation separates the real changes, and ABC's arithmetic check
proves the 24 words of the equalizer's cross products that fraig leaves
open. Anything still undecided would count as changed.

::

  endpoints: 15165 before, 15315 after
  endpoints whose cones differ in gates: 4304
  endpoints whose function changed or was not proved equal: 91
  inputs of new registers: 150

The 91 changed endpoints are reg_rdata (29), settings_write, the counters
sets, dropped_sets and dropped_symbols (16 each) and cycles_max (13). The 75
new registers are 71 on clk_reg in the settings crossing and 4 on clk_dsp
(STATUS.clears and its snapshot bits). Their cones came in as 502 cells; 177
cells of 1.0 went dead and were removed.

First layout
------------

The first layout routed with no violation and met timing in the flow's
extraction (setup +0.589 ns at slow, hold +0.050 ns at fast), and the clock
report passed with the figures of 1.0 within 3 ps. The sign-off's frozen,
rtl, structure and crossings checks passed on it. Two checks did not.

The reset check on the routed netlist failed on scan_out, as it had on
release 1.0 (runs/release-1.rst): chains 0, 1 and 3 end on registers without
a reset, and the stitched netlist drives scan_out straight from them. The
stage now places an AND of each chain's last scan data and a leaf of the
scan_en tree at each scan_out pin, and a buffer that drives the port, so that
scan_out is 0 in functional mode as the RTL ties it. The first version, with
the gate driving the pin, failed sign-off's electrical check (a port met
logic with no buffer). With the buffers, the reset check passes with 0
errors, the flush passes through all eight chains, and the floorplan check
follows scan_out through the gate to the chain's last register; its case
makes the gate an OR and fails.

The sign-off's equiv check left 26 next states undecided, all
u_eq_region.u_equalizer.product_crossed. The ECO keeps 1.0's gates there,
and the 1.1 synthesis built the products in another structure: the
equalizer has 4,959 cells in the 1.0 netlist and 4,942 in the 1.1 one, of
other kinds, though its RTL did not change. A
synthesis of the copy told to build its operators as 1.0's run did (the
synthesis tool's choices file, 114 of 132 operators followed) gave the same
equalizer as without it, so the difference comes from the order in which the
changed design reaches the mapper, not from an operator choice. Copying the
products from the new netlist instead had cost -3.3 ns of setup in a trial,
and would move 1.0 cells of logic that did not change. The check is listed
in signoff/pending as a fault of the command, and the equivalence step
proves the routed 1.1 netlist equal to the 1.1 RTL instead:

::

  [eqcheck] Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one),
    assuming inputs held at constants: scan_en=0; the run starts from a reset ...
  real 21m3.920s

The timing models' check then failed on scan_out in func, where neither
flat timing nor the model has a path, since the AND holds it at 0. The check
now accepts that group in func alone, where both sides agree.

Frozen figures
--------------

From the 1.0 and 1.1 final DEFs (the stage's count) and from the sign-off's
frozen check:

.. list-table::
   :header-rows: 1

   * - figure
     - stage's count
     - sign-off
   * - cells added
     - 897
     - 896
   * - cells removed
     - 177
     - 177
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,000 existing nets, 806 new
     - 1,979

The added cells are the 502 cells of the cones, 75 registers, 90 spare logic
cells, 18 spare registers, 126 ties of the spares, 8 scan_out gates and 8
port buffers, about 66 repair buffers, 3 clock buffers and 1 antenna diode.
The stage counts one repair buffer more than the sign-off. The removed cells
are 83 of u_sequencer, 70 of u_reg_port, 20 of u_symbol_fifo and 4 repair
buffers, which [frozen] lists by name.

Sign-off
--------

Run signoff-5 built and signed off both releases from an empty build folder
(runs/signoff-5.rst, with the report lines and the table of release 1.0
against 1.1). Release 1.1 reads SIGNOFF OPEN, open only on equiv, and its
release run fails on that item alone.
