signoff-10: make signoff of five releases, release 1.2-hs included
===================================================================

Run signoff-10 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit 1e23dc4 with an empty build folder. It is the first complete run of
the five-release schedule: the layouts of 1.0, then 1.1 and the 1.2 copy,
then 1.1-lp, 1.2 and 1.2-hs side by side, followed by four lanes that take
the sign-off command one whole run at a time. Release run release-9
(``signoff run signoff/garonne_sic_hs.toml --release``) followed on the same
build. Commit 1e23dc4 becomes release 1.2-hs. Its sources, flow and
configurations equal those of commit 1bd6197, at which run hs-1's layout was
last rebuilt, and the later commits change only the records and the README.

Layouts
-------

The five layouts took 10 minutes (18:50 to 19:00) and their views another
10. The rebuilt 1.1 and 1.1-lp layouts matched the fingerprints of their
releases (eco2-base-check, lp-rebuild-check). The final DEF and routed
netlist of releases 1.0, 1.1, 1.1-lp and 1.2 equal those of run signoff-9
byte for byte, and those of 1.2-hs equal the layout that run hs-1 and
release-8 signed off::

  PASS  final                     76 s
  PASS  eco-layout               144 s
  PASS  eco-reference            105 s
  PASS  lp-gds                   226 s
  PASS  eco2-layout               22 s
  PASS  eco2-reference           112 s
  PASS  hs-gds                   110 s
  PASS  eco2-base-check            1 s
  PASS  lp-rebuild-check          13 s

The GDS files were compared with those of signoff-9 and hs-1 record by
record. They have the same length, and the only records that differ are the
library header and the structure headers (387 to 389 per file), which carry
the date of writing. This also explains the 2,328 bytes by which the 1.0 and
1.2 GDS of the stopped run at 1bd6197 differed from signoff-9's.

Schedule
--------

The five sign-off runs followed each other without a gap. In each, the DRC
group ran for 34 to 42 minutes beside the other checks, most of it on one
core. Memory in use, read
every minute, peaked at 22 GB of 47.

.. list-table::
   :header-rows: 1

   * - sign-off run
     - start
     - end
     - length
   * - 1.0 (garonne_sic)
     - 19:10
     - 19:45
     - 35 min
   * - 1.1 (garonne_sic_eco1)
     - 19:45
     - 20:22
     - 37 min
   * - 1.2-hs (garonne_sic_hs)
     - 20:22
     - 21:01
     - 39 min
   * - 1.2 (garonne_sic_eco2)
     - 21:01
     - 21:42
     - 41 min
   * - 1.1-lp (garonne_sic_lp)
     - 21:42
     - 22:24
     - 42 min

The lanes' step times include the wait for the lock::

  PASS  signoff-run             2090 s
  PASS  eco-signoff-run         4300 s
  PASS  hs-signoff-run          6683 s
  PASS  eco2-signoff-run        9036 s
  PASS  lp-signoff-run          8419 s

Results
-------

Every release got SIGNOFF PASS. Release 1.0's reset check on its routed
netlist fails as listed in signoff/pending, and every other step passed, the
18 steps of release 1.2-hs among them::

  SIGNOFF PASS garonne_sic: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS garonne_sic_eco1: 32 passed; not applicable: levels, record
  SIGNOFF PASS garonne_sic_hs: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS garonne_sic_eco2: 32 passed; not applicable: levels, record
  SIGNOFF PASS garonne_sic_lp: 30 passed; not applicable: frozen, levels, faults, record
  OPEN  reset-known-routed         2 s
  PASS  hs-clock-report-lead-case   284 s
  PASS  hs-spare-check             7 s
  PASS  hs-pins-check              3 s
  97 passed, 1 open, 0 failed

The run took 3 h 44 min (13,418 s), 23 minutes more than signoff-9 with four
releases. Every figure that the sign-off reports for 1.0, 1.1, 1.1-lp and 1.2,
run times aside, equals signoff-9's, and the recorded figures of all five
releases equal runs/signoff.csv, which the run wrote again without a change.
The clock report of 1.2-hs equals runs/clock_report-1.2-hs.txt but for its
first line.

CI (``.ci/run`` with an empty HOME in a fresh clone of 1e23dc4) ran beside
the first sign-off run and passed 27 of 27 steps in 1,099 s.

Release 1.2-hs against release 1.2
----------------------------------

Both columns are from this run's sign-off reports, slow corner for setup and
fast for hold, except the rows marked project, which come from the
project's clock report (runs/clock_report-1.2.txt and
runs/clock_report-1.2-hs.txt, equal to this run's).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.2-hs
   * - clk_dsp period (ns)
     - 8.474
     - 7.692
   * - setup slack, func (ns)
     - +0.623
     - +0.115
   * - hold slack, func and shift (ns)
     - +0.050
     - +0.053
   * - mean clock arrival at the registers, slow (ns)
     - 2.069
     - 1.912
   * - clock skew over the registers (sign-off, ns)
     - 0.257
     - 0.253
   * - clk_dsp insertion at every sink, slow, fast (project, ns)
     - 2.319, 1.069
     - 2.151, 0.973
   * - clk_dsp skew over every sink, slow (project, ns)
     - 0.270
     - 0.362
   * - clk_rec insertion, skew, slow (project, ns)
     - 1.855, 0.061
     - 1.969, 0.125
   * - clock slew at typical (ps)
     - 98
     - 57
   * - placed cells, cell area (um2)
     - 58,472, 887,768
     - 58,159, 886,596
   * - IR drop
     - 0.11%
     - 0.11%
   * - power at the workload (mW)
     - 50.09
     - 50.31
   * - clock, macro, sequential power (mW)
     - 13.64, 19.05, 15.83
     - 15.00, 17.41, 16.30
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - lines, branches, mutants, control mutants
     - 99.8%, 99.3%, 86.7%, 85.0%
     - 99.8%, 99.3%, 86.7%, 85.0%

The grade runs 10% faster for 0.4% more power. Its macros draw less, since
the same workload passes in fewer nanoseconds at the same number of
accesses, while its clock tree draws 1.4 mW more at the higher frequency.

Release run
-----------

release-9 ran the sign-off command with --release on the 1.2-hs layout of
the same build, into a folder of its own, alone on the machine (12 min
15 s). Nothing is open, and the record check finds the main figures of
the grade within 2% of runs/signoff.csv::

  PASS  lvs          13 of 13 items passed, 599 s
  PASS  drc          3 of 3 items passed, 629 s
  PASS  gatesim      24 of 24 items passed, 656 s
  PASS  mutants      2 of 2 items passed, 727 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS garonne_sic_hs: 31 passed; not applicable: frozen, levels, faults

Not run: the release runs of 1.0, 1.1, 1.1-lp and 1.2 on this build, which
runs release-1, release-4, release-5 and release-7 cover at those releases'
commits.
