signoff-3: trunk on TopMetal1
=============================

Commit bc012d7, ``make signoff SIGNOFF_FLAGS=--record``. The only change from
signoff-2 holds the clk_dsp trunk nets to TopMetal1 in the routing stage.

::

  figures: bench_update_cycles=4180 synth_cells=46582 die_area_um2=4.3169e+06
    core_area_um2=4.2247e+06 cell_area_um2=8.4892e+05 power_mw=44.906
    setup_slack_ns=0.56064 hold_slack_ns=0.06239
  SIGNOFF PASS garonne_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The trunk now runs on TopMetal1 (335 and 387 um on its two long nets). The
gates' clock pins arrive at 0.417 ns at the slow corner instead of 0.525 ns,
and clk_dsp insertion falls from 3.042 to 2.928 ns, within the 3.0 ns limit:

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - signoff-2
     - signoff-3
     - target
   * - clk_dsp insertion
     - 3.042 ns
     - 2.928 ns
     - <= 3.0 ns
   * - clk_dsp skew
     - 0.304 ns
     - 0.303 ns
     - <= 0.6 ns
   * - gate clock pins
     - 2 ps
     - 0 ps
     - <= 150 ps
   * - clk_rec insertion, skew
     - 2.007, 0.071 ns
     - 2.002, 0.073 ns
     - <= 2.7, <= 0.5 ns
   * - setup, hold slack
     - +0.562, +0.066 ns
     - +0.561, +0.062 ns
     - >= 0

The clock report still fails on one rule of the project's own: u_tap0's
clock pin arrives 12 ps before the earliest register of the filter region at
the slow corner (4 ps at the fast corner). Sign-off hold into every SRAM
input passes. Next: one delay buffer in front of u_tap0's clock pin, decided
on the routed layout as an ECO stage, or a margin in the tree stage's own
check, which read the pin as late enough from its placement estimate.
