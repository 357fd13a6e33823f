signoff-6: releases 1.0 and 1.1 from an empty build folder, with the 1.1 reference
=====================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at commit 5d06463,
with build/ pointing at an empty folder. It took 2 hours 26 minutes. Every
step passed in that one run but the reset check of release 1.0 on its routed
netlist, which signoff/pending lists and release 1.1 mends.

::

  SIGNOFF PASS garonne_sic: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS garonne_sic_eco1: 32 passed; not applicable: levels, record
  PASS  eco-reference-equivalence  1262 s
  PASS  eco-reference-case       118 s
  PASS  eco-equivalence         1257 s
  29 passed, 1 open, 0 failed
  OPEN  reset-known-routed   (release 1.0, listed)

The reference of release 1.1
----------------------------

Release 1.1's sign-off had left 26 next states of the equalizer's cross
products undecided (runs signoff-5 and eco1-1), because it compared the ECO
layout, which keeps release 1.0's gates there, with a new synthesis of the
whole 1.1 copy, which built those products in another structure. Two earlier
attempts changed the synthesis of the copy (plainly, and with release 1.0's
operator choices) and left the points undecided. This run compares the
layout with a reference that keeps release 1.0's gates, cell names and net
names in every instance whose module the patches leave unchanged, and takes
the rest from the synthesis of the copy (Plan, section Release 1.1).
scripts/eco_reference.py wrote it:

::

  changed modules: garonne_pkg garonne_sic reg_port sequencer settings_crossing symbol_fifo
  instances kept from release 1.0: 30
  cells from release 1.0: 36474
  cells from the synthesis of the copy: 10451
  border nets read by release 1.0 cells: 1376
  border nets read by cells of the copy: 670
  border cells copied: 71 from release 1.0, 0 from the copy
  border nets given a copy to avoid a loop: 8

garonne_pkg is a package with no instance. The equivalence step proved the
reference equal to the 1.1 RTL (EQUIVALENT, 21 minutes), and its faulty
case, a reference that takes reg_port from release 1.0, was proved different
(NOT-EQUIVALENT). The command's equiv then proved the routed 1.1 netlist
equal to the reference, 6 of 6 items, and the 'tool:' row was removed from
signoff/pending. The routed 1.1 netlist is also proved equal to the 1.1 RTL
directly, as before. The figure synth_cells of release 1.1 now counts the
reference's cells (46,986; the synthesis of the copy had 46,905).

.. list-table::
   :header-rows: 1

   * - release 1.1
     - signoff-5
     - signoff-6
   * - verdict
     - SIGNOFF OPEN (equiv)
     - SIGNOFF PASS
   * - equiv
     - 5 of 6 items, 26 points undecided
     - 6 of 6 items
   * - setup / hold slack
     - +0.623 / +0.050 ns
     - +0.623 / +0.050 ns
   * - power at the workload
     - 50.092 mW
     - 50.092 mW
   * - cell area
     - 887,768 um2
     - 887,768 um2

The layouts of both releases are those of run signoff-5: the 1.0 final DEF of
this run equals that of signoff-5 line for line but for its date.

Excepted endpoints
------------------

The sign-off figure excepted_endpoints rose from 804 in release 1.0 to 1,308
in release 1.1 (runs/signoff.csv, runs signoff-5 and signoff-6), with the same 28
exceptions. The figure adds up, over every path exception of both modes, the
endpoints that each exception's -from and -to options match at the slow
corner. The set_max_delay and the set_false_path -hold of one clock pair each
count an endpoint, and so does each mode, so a new crossing endpoint adds
four.

All 504 come from the two clock-pair exceptions between clk_reg and clk_dsp.
Each of their eight lines gained 63 endpoints. The reset and clk_fe
exceptions match the same endpoints as in 1.0.

.. list-table::
   :header-rows: 1

   * - exceptions
     - endpoints per line, 1.0
     - 1.1
     - lines
     - added to the figure
   * - clk_reg to clk_dsp (func.sdc lines 101 and 102, shift.sdc lines 67 and 68)
     - 64
     - 127
     - 4
     - 252
   * - clk_dsp to clk_reg (func.sdc lines 103 and 104, shift.sdc lines 69 and 70)
     - 77
     - 140
     - 4
     - 252
   * - clk_fe and clk_dsp, both ways
     - 42 and 6
     - 42 and 6
     - 8
     - 0
   * - reset inputs
     - 3 (func), 12 (shift)
     - 3 (func), 12 (shift)
     - 10
     - 0
   * - total
     - 804
     - 1,308
     - 26
     - 504

The two remaining exceptions are the scan_en case analysis of each mode,
which match no path.

The new endpoints are the registers that the counter clear adds or changes.

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - launched on
     - captured on
     - worst slack against the bound
   * - u_sequencer.sets, dropped_sets, u_symbol_fifo.dropped_symbols
     - 48
     - clk_reg (u_settings.offer[64:62])
     - clk_dsp
     - +5.559 ns
   * - u_sequencer.cycles_max
     - 13
     - clk_reg (u_settings.offer[65])
     - clk_dsp
     - +5.708 ns
   * - u_sequencer.clears
     - 2
     - clk_reg (u_settings.offer[65:62])
     - clk_dsp
     - +5.163 ns
   * - u_settings.cleared
     - 61
     - clk_dsp (u_settings.snapshot, the field of the same name)
     - clk_reg
     - +7.222 ns
   * - u_settings.status_reg[76:75] (STATUS.clears)
     - 2
     - clk_dsp (u_settings.snapshot[76:75])
     - clk_reg
     - +7.121 ns

Both are crossings of the settings handshake, as its constraints describe.
offer[65:62] holds the clear requests of the offered register set. It is
written at the clk_reg edge that starts a transfer and held until the
acknowledge returns. On clk_dsp the bits reach the counters only in the load
cycle, which the synchronized request toggle selects, as the settings shadows
have loaded from the offer since release 1.0. The snapshot is written on
clk_dsp at the load edge and held until the next load. CLEARED and the two
new STATUS bits take it only when the synchronized acknowledge toggle
completes the transfer, like the 1.0 status bits.

Every other path into these endpoints starts on the endpoint's own clock and
keeps its setup and hold checks. No endpoint that was excepted in 1.0 gained
a startpoint on another clock. No scan input is a crossing endpoint in shift,
so no chain crosses a clock. The exceptions stand unchanged for release 1.1.

The endpoint lists come from the sign-off's slow-corner audit of each mode.
An OpenSTA session on the routed netlists of both releases, with the
sign-off's slow SPEF and each mode's constraints, listed the same endpoints.
The same session gave the capture clock, the launching clocks and the
far-clock startpoints of every endpoint, and the slacks in the table (func,
slow corner, against the 8.474 ns set_max_delay). That netlist has no port
antenna diodes, so their SPEF nets were left unannotated. No crossing passes
through them. The fast and typical corners were not analysed. The stability
of the offer and the snapshot was not simulated for this record, and rests on
the handshake's RTL assertions.
