signoff-2: sign-off at RTL freeze
=================================

Commit da1bcdc, ``make signoff SIGNOFF_FLAGS=--record`` from synthesis to GDS
on the outline fixed at RTL freeze (core 2,599.2 x 1,625.4 um).

The sign-off command passed every check in both modes at the slow, typical
and fast corners:

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       28 of 28 items passed
  PASS  drc          3 of 3 items passed, 2247 s
  PASS  lvs          13 of 13 items passed, 701 s
  PASS  ir           2 of 2 items passed
  figures: bench_update_cycles=4180 synth_cells=46582 die_area_um2=4.3169e+06
    core_area_um2=4.2247e+06 cell_area_um2=8.4887e+05 power_mw=44.924
    setup_slack_ns=0.56231 hold_slack_ns=0.066337
  SIGNOFF PASS garonne_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is 0.562 ns in func at the slow corner and hold slack 0.066 ns at
the fast corner; utilization is 51.97%, the static drop 1.14 mV (0.09%), the
clock slew at the typical corner 58 ps, and coverage 99.8% of lines and
99.2% of branches with 26 of 30 and 16 of 20 mutants caught.

The project's own checks passed except the clock report (the full report is
clock_report-signoff-3.txt, which holds the report of the next run):

::

  func slow    3.042  0.304 (0.601)  0.002  2.007  0.071  -0.238
  func fast    1.286  0.134 (0.266)  0.002  0.910  0.027  -0.108
  result: FAIL
    func slow: clk_dsp insertion 3.042 ns over 3.0
    func slow: u_tap0.u_macro/A_CLK clocked 0.013 ns before the earliest register of u_cg_filter

clk_dsp skew (0.304 ns), the gates' spread (2 ps), the gated share (82.4%),
clk_rec insertion (2.007 ns) and skew (0.071 ns) meet their targets.
Insertion misses by 42 ps at one SRAM clock pin of the update region. The
report first read the flow's own extraction, which has no via resistance and
gave 2.354 ns; read with the sign-off's parasitics it gives 3.042 ns, and it
now reads those. The budget goes to the regional trees (2.2 ns from the gate
outputs, against 1.6 ns planned), which the balancing buffers lengthen to
the slowest region, and to a trunk that the router laid on Metal4 and Metal5
(0.52 ns at the gates, against 0.3 ns on TopMetal1).

Fix: the trunk nets were held to TopMetal1 by a per-net layer rule (run
signoff-3).
