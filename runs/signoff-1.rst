signoff-1: first whole sign-off
===============================

Commit 170a2ad, ``make signoff`` from synthesis to GDS and the sign-off
command, core 2,611.7 x 1,633.0 um.

The layout itself was clean: placement, macros, grid, antenna, routing, DRC
(main and extra rules, 2,220 s), LVS, slack, electrical and sdc passed, with
+0.318 ns of setup and +0.053 ns of hold slack. Six checks could not run and
two failed:

::

  ERROR rtl   yosys exited with 1: final.v:181909: ERROR: Failed to detect width for
              identifier \u_eq_region.u_eqs.u_macro_A_ADDR[0]_hold_0!
  FAIL  parasitics  1100 of 56850 loaded nets have no or partial parasitics (unrouted or
              open?): clk_dsp_trunk_0, clk_dsp_trunk_1, clk_dsp_trunk_2, clk_rec_east_0, ...
  FAIL  clocks  slew/func/typ_1p20V_25C: 194.53 ps (at most 150),
              u_fe_fifo.words[5][31]$_DFFE_PP_/CLK; 7 of 6052 pins over

The clock-tree stage gave each new net the name of the cell that drives it,
which a Verilog netlist can't hold, and named the SRAM delay cells after the
bus pins they serve, brackets included. The netlist checks (rtl, structure,
crossings, equiv, gatesim, power, ir) could not read the netlist, and the
extraction lost the 1,100 nets. The new nets now end in _net and brackets
become underscores.

Renaming exposed a second fault: set_dont_touch on the trunk's names had
taken the cells while the names were shared, and took the nets once they
differed, so the tree builder skipped the clk_rec branch ends and 137
registers hung on one buffer (205 ps). The stage now holds the trunk cells
by name.

The clock slew came from the FIFO pocket: the tree builder keeps its cells
out of fences, so a leaf buffer sat below u_ref and drove its two registers
over 280 um. A clock buffer whose loads all lie in one fence now moves into
it. The project's clock report also stopped on an antenna diode on a clk_fe
net; diodes are now taken as loads.

After these fixes, on a separate build (commit 2739f01) the sign-off's
parasitics, structure, equiv, rtl, crossings, gatesim, power, ir, clocks,
slack and electrical passed, with 44.95 mW on the workload. The record check
failed because runs/signoff.csv did not exist yet.

The routed cell area of this run, 848,630 um2, fixed the outline at RTL
freeze (see the floorplan).
