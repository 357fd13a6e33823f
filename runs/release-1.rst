release-1: release 1.0
======================

``make signoff SIGNOFF_FLAGS=--release`` on the layout of commit c01d586,
built in run signoff-4 from an empty build folder; the commits between them
change only the cases of two project checks and the record. The command ran
every check with the release bars and compared the main figures with
runs/signoff.csv.

::

  PASS  rebuilt      5 of 5 items passed
  PASS  bench        18 of 18 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       28 of 28 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          13 of 13 items passed
  PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        2 of 2 items passed
  PASS  faults       5 of 5 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS garonne_sic: 32 passed; not applicable: frozen, levels

Figures: setup +0.623 ns, hold +0.050 ns, clock latency 2.066 ns (mean), skew
0.257 ns, clock pin slew 62 ps at the typical corner, IR drop 1.31 mV (0.11%),
power 49.9 mW, cell area 876,462 um2 (52.6%), 57,752 placed cells, lines
99.8% and branches 99.2% covered, mutants 86.7% of the draw and 85% of the
control draw. The committed views equal the rebuilt ones.

The project's steps (timing report, clock report, scan flush, reset check,
floorplan check, GDS check and the cases of the clock, route and model checks)
passed on the same layout; runs/clock_report-release-1.txt is the clock
report. The kit's extra DRC rules, which the release run leaves out at this
size, ran clean in signoff-4.
