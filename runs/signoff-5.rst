signoff-5: releases 1.0 and 1.1 from an empty build folder
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh checkout with build/
pointing at an empty folder. It started at commit b54f121; during the 1.0
steps the checkout was moved to commit 0387f2c, whose changes (the 1.1 RTL
patch's declaration order, the ECO fault patch and the plan) no 1.0 step
reads. The 1.1 steps ran at 0387f2c. It took 2 hours 27 minutes.

Release 1.0
-----------

The flow rebuilt the 1.0 layout from its sources with the same figures as
runs signoff-4 and release-1. The command passed:

::

  PASS  rebuilt      5 of 5 items passed, 3 s
  PASS  equiv        6 of 6 items passed, 118 s
  PASS  slack        42 of 42 items passed, 128 s
  PASS  clocks       28 of 28 items passed, 287 s
  PASS  gatesim      24 of 24 items passed, 674 s
  PASS  rtl          7 of 7 items passed, 838 s
  PASS  drc          3 of 3 items passed, 2365 s
  PASS  faults       6 of 6 items passed, 40 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: ... setup_slack_ns=0.62297 hold_slack_ns=0.049766 power_mw=49.904 cell_area_um2=8.7646e+05
  SIGNOFF PASS garonne_sic: 31 passed; not applicable: frozen, levels, record

The project's steps on 1.0, with the scan flush and the reset check now on
the routed netlist:

::

  handoff_sdc: func_fast: 856 port checks agree, largest difference 0.6 ps, tolerance 2.0 ps
  scan flush: 8 passed, 0 failed
  the check failed as expected: chain 2: FAILED;chain 3: FAILED;scan flush: 6 passed, 2 failed
  reset known: 9003 samples, 100 register reads, 2384 errors
  FAILED: build/garonne_sic/final/checks/reset_known/netlist.log (exit 1)
  the check failed as expected: sym_valid is x
  floorplan check: passed
  clock-report-case: the moved gate fails the report
  model-check-views-case: the damaged model fails the check at sym_out setup only
  handoff-sdc-check-case: the changed constraints fail the check at sym_ready setup only

The reset check's errors are all on scan_out, as in runs/release-1.rst, and
the step is OPEN under its row in signoff/pending.

Release 1.1
-----------

The ECO stage rebuilt release 1.1 on the freshly built 1.0 layout. Its DEF
equals, line for line but for the date, the one built during development,
and the committed 1.1 views equal the rebuilt ones. The command:

::

  PASS  rebuilt      5 of 5 items passed, 2 s
  PASS  bench        18 of 18 items passed, 37 s
  PASS  slack        42 of 42 items passed, 119 s
  PASS  crossings    9 of 9 items passed, 122 s
  PASS  clocks       28 of 28 items passed, 224 s
  PASS  frozen       6 of 6 items passed, 239 s
          note: placement: frozen.except allows 177 changes
          note: clock_tree: frozen.except allows 96 changes
  PASS  ir           2 of 2 items passed, 740 s
  OPEN  equiv        5 of 6 items passed, 759 s
  PASS  gatesim      24 of 24 items passed, 858 s
  PASS  rtl          7 of 7 items passed, 881 s
          note: not a full proof: 560 of 21463 compare points rest on 20000 random cycles
  PASS  lvs          13 of 13 items passed, 884 s
  PASS  drc          3 of 3 items passed, 2229 s
  PASS  faults       1 of 1 items passed, 27 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=46905 cell_area_um2=8.8777e+05 power_mw=50.092 setup_slack_ns=0.62278 hold_slack_ns=0.05011
  SIGNOFF OPEN garonne_sic_eco1 (not signed off): 31 passed; open: equiv; not applicable: levels, record

equiv is open under its 'tool:' row (runs/eco1-1.rst), and the equivalence
step that stands in for it passed:

::

  eco-equivalence: Verdict: EQUIVALENT (exit 0), 1,438 s

The project's steps on 1.1: clock report PASS (runs/clock_report-1.1.txt),
scan flush 8 of 8 and its case, floorplan check and its case, GDS check.
The reset check and its case failed, and not on the design: the step passed
the copy's RTL to a recursive make as RTL_FILES, which also replaced the
RTL of the 1.0 synthesis, so make rebuilt the 1.0 layout from the 1.1 RTL
until the route stage stopped on overflow. The step now passes the files as
RESET_KNOWN_RTL (commit c1c3c2f). Run again alone in the same build, both
passed:

::

  reset known: 9003 samples, 100 register reads, 0 errors      (1.1 RTL)
  reset known: 9003 samples, 100 register reads, 0 errors      (routed 1.1 netlist)
  the check failed as expected: sym_valid is x

The 1.0 final layout was not touched by that rebuild (its DEF still equals
the one of run release-1), so the results above stand.

::

  25 passed, 1 open, 2 failed           (make signoff, before the fix)
  OPEN  reset-known-routed              (release 1.0, listed)
  FAIL  eco-reset-known, eco-reset-known-case   (the call above; both pass since)

Release run of 1.1 (release-3)
------------------------------

``signoff run signoff/garonne_sic_eco1.toml --release`` on the same build,
22 minutes:

::

  PASS  record       16 of 16 items passed, 0 s
  PASS  faults       1 of 1 items passed, 24 s
  SIGNOFF FAIL garonne_sic_eco1 (not signed off): 32 passed; failed: equiv; not applicable: levels

A release admits no open item, so the listed equiv fails it. Every other
check passes, the recorded figures included.

CI (``.ci/run`` from a fresh clone with an empty HOME) then passed all 21
steps in 9 minutes at commit 1d1199a.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless stated
     - release 1.0
     - release 1.1
   * - setup slack
     - +0.623 ns
     - +0.623 ns
   * - hold slack, fast
     - +0.050 ns
     - +0.050 ns
   * - clk_dsp insertion, slow / fast
     - 2.316 / 1.068 ns
     - 2.319 / 1.069 ns
   * - clk_dsp skew
     - 0.270 ns
     - 0.270 ns
   * - gated registers
     - 82.4% (4,002 of 4,855)
     - 82.4% (4,017 of 4,877)
   * - clk_rec insertion, skew
     - 1.854, 0.061 ns
     - 1.855, 0.061 ns
   * - clock pin slew, typical
     - 62 ps
     - 98 ps
   * - cell area, utilization
     - 876,462 um2, 52.6%
     - 887,768 um2, 52.9%
   * - placed cells
     - 57,752
     - 58,472
   * - power at the workload
     - 49.9 mW
     - 50.1 mW
   * - IR drop
     - 1.31 mV (0.11%)
     - 1.31 mV (0.11%)
   * - cells added, removed, resized, moved
     -
     - 896, 177, 0, 0
   * - nets rerouted
     -
     - 1,979

The clock pin slew rose at the clk_reg leaves that took the new registers
(worst at u_settings.cleared[27]); it stays under the 150 ps limit.
