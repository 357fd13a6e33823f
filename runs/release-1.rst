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

Checks of the routed netlist
----------------------------

The scan flush and the reset check had simulated the placed and the
synthesized netlist, not the routed one that is handed off. ``make signoff``
now runs both on build/garonne_sic/final/garonne_sic.v, with the chain table
that placement stitched (routing keeps the chains), and runs each check's
faulty case on that netlist too. They were run on the release layout rebuilt
from a clean checkout of commit d86ffd5, whose build matches the content
stamps of every stage.

::

  scan flush: 8 passed, 0 failed                    (routed netlist)
  the check failed as expected: chain 2: FAILED;chain 3: FAILED;scan flush: 6 passed, 2 failed
  reset known: 9003 samples, 100 register reads, 2384 errors
  FATAL: tests/reset_known/reset_known_tb.sv:341: outputs unknown after reset
  the check failed as expected: sym_valid is x       (reset case, routed netlist)

The reset check fails on the routed netlist. Every one of its 2,384 errors
is on scan_out: bits 0, 1 and 3 are unknown in functional mode after each
reset (``scan_out is 0000x0xx``). Chains 0, 1 and 3 end on datapath
registers without a reset (reference_sample[12], g_mac[0].u_lane.b_im[4] and
u_eq_region.residual_data[18]), and the stitched netlist drives scan_out
straight from the last register of each chain, where the RTL ties scan_out
low. With the scan_out test taken out of a scratch copy of the bench, the
same netlist gives 0 errors, so no other output is unknown.

Release 1.0 is therefore not signed off by the project's checks: the miss is
listed in signoff/pending. Release 1.1 gates each scan_out with scan_en, so
that in functional mode scan_out is 0 as in the RTL.

Release run after the routed-netlist checks
-------------------------------------------

``signoff run signoff/garonne_sic.toml --release`` was run again on the same
1.0 layout at commit 030951e, after the bench gained its check of
STATUS.pending and the configuration its sixth fault (crossing_drops_write),
and the hand-off SDCs became stand-alone. 15 minutes.

::

  PASS  rebuilt      5 of 5 items passed, 3 s
  PASS  bench        18 of 18 items passed, 27 s
  PASS  equiv        6 of 6 items passed, 144 s
  PASS  slack        42 of 42 items passed, 134 s
  PASS  clocks       28 of 28 items passed, 268 s
  PASS  drc          3 of 3 items passed, 855 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  faults       6 of 6 items passed, 47 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS garonne_sic: 32 passed; not applicable: frozen, levels

The command passes release 1.0 unchanged. The project's reset check on the
routed netlist still fails on scan_out, so release 1.0 stays listed in
signoff/pending; release 1.1 carries the fix.
