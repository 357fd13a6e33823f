r13-1: release 1.3, the two mends and their layout
==================================================

Release 1.3 is the 1.2 RTL with two faults mended: the sign of the DCD
column update in the last rows of an update that another update follows,
and sets joined across words lost at a full sample FIFO. This record covers
the patches and their tests, the layouts of the 1.3 copy, and its sign-off
(``make r13-signoff SIGNOFF_FLAGS=--record``) on the layout of commit d023859,
whose sources and flow the later commits keep.

Tests on the 1.2 RTL
--------------------

The release's testbench patch adds a DCD case to the settings run and a
full-FIFO case to the framing run. ``make r13-bench-on-1.2`` takes the 1.3
copy, removes the RTL patch (the RTL then equals the 1.2 copy's) and runs the
bench with two and with three MAC lanes. Both runs fail on the 1.2 RTL with
the same first lines at either lane count, besides the VERSION read that
seven runs make::

  settings  ERROR at 13538407.498 ns: output word 3332 is 0xfadcf95d, model gives 0xfa94f94b
  framing   ERROR at 1714736.986 ns: output word 248 is 0xdb3cff93, model gives 0x0d30d25c
  framing   ERROR at 1751562.860 ns: register 0x10 reads 0x00000006 under mask 0x0000ffff, expected 0x00000005
  framing   ERROR at 1751802.860 ns: register 0x11 reads 0x00000000 under mask 0x0000ffff, expected 0x00000001

Word 3332 is hydrophone 0 of set 256, the first set after the update at
coordinate 255 that the case forces, followed in the same set by updates at
14 and 254. Words 248 to 255 of the framing run are the set joined from
channels 0 to 6 of one sample and 7 and 8 of a later one, which SETS counts
and DROPPED_SETS does not. The settings run had 65 errors and the framing run
64. With the mends every run passes at both lane counts (r13-bench,
r13-bench-lanes). The sign-off's faults check plants each fault alone
(tests/faults/r13_*.patch) and sees the settings run fail on the first and
the framing run on the second.

The bench with the mends: design 14 of 14, bench 18 of 18, coverage 99.83%
of lines and 99.28% of branches, mutants 26 of 30 and 18 of 20, with the six
survivors of release 1.2's bench. The settings run grew from 2.5 to 6.7 s of
Verilator time, because the DCD case needs 255 sets before coordinate 255 can
be chosen, and all twelve runs together from 14.5 to 21.0 s.

Not checked by the bench: the convergence figure of the specification's
leakage case (at least 20 dB in 2,000 sets), which needs about 2,000 sets
and more than the bench's time; an update at another coordinate followed by
one at 255 (the case has 255 first); and the FIFO's depth, which the
full-FIFO case assumes (16 words) and would fail on rather than pass.

The convergence figure is covered by a run of its own, added after the
release commit (``make r13-convergence``, tests/convergence): the leakage
case of the model check, 2,000 spaced sets, every residual word compared
with the release copy's model, with two and three MAC lanes. Its case has 21
sets in which coordinate 255 stands beside another coordinate, in either
order::

  1.3, 2 lanes  residual power of the last 200 sets falls by 36.6 dB below the hydrophones (20.0 dB needed)
  1.3, 3 lanes  residual power of the last 200 sets falls by 36.6 dB below the hydrophones (20.0 dB needed)
  1.2, 2 lanes  first mismatch at set 630, hydrophone 4: 0xff4ffeb4, expected 0xff35fe22
                residual power of the last 200 sets falls by 9.0 dB below the hydrophones (20.0 dB needed)

Each run takes about 25 s. Building the case showed that the model check fed
the model ten reference values above 16 bits (33,902 at sample 534), which
no sample word can carry; its reference is now limited to 16 bits, and its
figure for the case moved from 36.9 to 36.6 dB.

Layouts
-------

The 1.3 copy synthesizes to 46,988 cells (1.2's copy, laid out by the same
lane as a trial: 47,198). The lane lays it out by the rules of release 1.0
with the spare cells of 1.1, and the pins of release 1.2's abstract, which
scripts/lef_pins.py reads; that table equals the pins of the rebuilt 1.0
layout.

The first layout met timing in the flow (+0.552 ns setup, +0.054 ns hold at
fast after routing) and passed the sign-off's slack, electrical and clocks
checks (+0.568 / +0.055 ns), but the project's clock report failed::

  func slow: u_res4.u_macro/B_CLK clocked 0.001 ns after the latest register of u_cg_update

All six residual memories' clock pins lay in the late half of the update
region's range at the slow corner (+0.03 to +0.085 ns from the register
mean, range 2.054 to 2.217 ns). The tree stage had put 11 of the 16 memory
pins on leaves in the outer quarter of their region's range, because no leaf
within 150 um stood nearer the middle on the global route. Timed on the
sign-off's extraction, each pin arrives within 2 ps of its own leaf's
registers, so the pins were late because their leaves were.

Two trials changed the tree stage's choice (settings of the release alone):
leaves sought within 300 um, and then also aimed at 0.15 of the range below
the middle. They cut the pins in the outer quarter to 8 and then 3, but the
routed layouts still put a residual memory at the edge (u_res3 at 0 ps at
the fast corner, then u_res5 4 ps late at the slow corner): on the routed
layout the chosen leaves moved by up to a third of the range from their
global-route estimate. The trials were dropped and the tree stage kept as in
release 1.0.

The fix is the trim stage of release 1.1-lp on the routed database
(FINAL_FROM=trim). It extracts the layout as the sign-off does, finds memory
pins within 5 ps of their region's edge, tries a delay cell, a buffer of
their own or the net above their leaf buffer for each, keeps the best, and
routes the changed nets again. Here it found three pin groups at the edge
and lifted each to the net above its leaf buffer::

  trim: round 1: u_res3.u_macro lift {} 0.0166
  trim: round 1: u_res3.u_macro lift {} 0.0115
  trim: round 1: u_res4.u_macro lift {} 0.0251

106 nets were routed again with no router violation and no antenna, and the
stage ended with +0.568 ns setup and +0.055 ns hold at the fast corner.

Sign-off
--------

``make r13-signoff SIGNOFF_FLAGS=--record`` ran the views, the sign-off
command on the trimmed layout and the project's steps, and wrote the
release's rows into runs/signoff.csv. Every step passed::

  SIGNOFF PASS garonne_sic_r13: 31 passed; not applicable: frozen, levels, record
  PASS  drc          3 of 3 items passed, 2422 s
  PASS  lvs          13 of 13 items passed, 849 s
  PASS  faults       2 of 2 items passed, 54 s
  figures: bench_update_cycles=4180 synth_cells=46978 cell_area_um2=8.9114e+05
           power_mw=51.838 setup_slack_ns=0.56793 hold_slack_ns=0.054947

  PASS  views-r13, r13-signoff-run (2486 s), r13-power-breakdown,
        r13-routed-equivalence, r13-final-timing, r13-clock-report-final,
        r13-clock-report-case, r13-clock-report-enable-case, r13-scan-flush,
        r13-scan-flush-case, r13-reset-known, r13-reset-known-case,
        r13-floorplan-check, r13-floorplan-check-case, r13-gds-check,
        r13-spare-check, r13-spare-check-case, r13-pins-check,
        r13-pins-check-case, r13-bench-lanes

``make r13-bench-on-1.2``, added after this run started, passed on its own
at both lane counts. The clock report (runs/clock_report-1.3.txt) passed
with every memory pin inside its region's range, the nearest u_res3's A_CLK,
5 ps above the update region's earliest register at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (signoff-9)
     - 1.3, first layout
     - 1.3, trimmed (r13-1)
   * - setup / hold slack (ns)
     - +0.623 / +0.050
     - +0.568 / +0.055
     - +0.568 / +0.055
   * - memory pins outside their region's range
     - 0
     - 2 (u_res4, 1 ps late, slow)
     - 0
   * - clk_dsp insertion, slow (ns)
     - 2.319
     - 2.407
     - 2.407
   * - clk_dsp skew, slow (ns)
     - 0.270
     - 0.493
     - 0.493
   * - cell area (um2), utilization
     - 887,768, 52.9%
     -
     - 891,137, 53.0%
   * - power at the workload (mW)
     - 50.09
     -
     - 51.84

The skew, 0.107 ns inside its limit, is the layout's weakest clock figure.
The tree stage balanced the ungated spine's taps on the placement estimate,
which read its far taps (to the north pocket and the south edge) later than
the routed layout does, so the two taps beside the gate cluster took five
balance buffers each and their registers now arrive last (2.407 ns). The
tree buffers draw 13.25 mW against 11.81 in 1.2. No change was made for
this, since every limit holds; it stands as a weakness in the README.

Release run
-----------

Release run release-10 (``signoff run signoff/garonne_sic_r13.toml --release``
in a folder of its own) judged the same build at commit fb597ac, which
becomes release 1.3::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS garonne_sic_r13: 32 passed; not applicable: frozen, levels

It took 20 minutes. CI (``.ci/run`` with an empty HOME in a fresh clone of
fb597ac) passed 23 of 23 steps in 826 s.

Rebuild from an empty build folder
----------------------------------

``make signoff-layouts`` in a fresh clone of commit 296bc4c with an empty
build folder built all six layouts in 750 s. The final DEF and routed
netlist of release 1.3 equal those that runs r13-1 and release-10 judged,
byte for byte, and so do those of releases 1.0 and 1.1 built in this
session. The rebuilt 1.1 and 1.1-lp layouts match the fingerprints of their
releases (eco2-base-check, lp-rebuild-check). CI on 296bc4c passed 23 of 23
in 694 s.

``make signoff SIGNOFF_FLAGS=--record`` then ran on that build (run
signoff-11) from 09:37 and was stopped at 11:58, in its third sign-off run,
since it would not end within the session. The views of all six releases
passed, and so did 1.2's base checks. The sign-off runs of release 1.0
(SIGNOFF PASS, 31 passed; its listed reset check open) and release 1.2-hs
(SIGNOFF PASS, 30 passed) passed with every step of their lanes; the runs of
1.1, 1.2, 1.1-lp and 1.3 had not ended or started. Each whole sign-off took
40 to 85 minutes there, beside the lanes' other steps.

Not run here: ``make signoff`` of all six releases to its end, and the
release runs of the earlier releases.
