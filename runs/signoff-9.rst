signoff-9: make signoff of four releases, one sign-off run at a time
=====================================================================

Run signoff-9 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit ce0b9a3 with an empty build folder. It is the first run of the
schedule of commit d163d70, in which the three lanes take the sign-off
command one whole run at a time under a file lock and run their other
steps, the equivalence proofs among them, beside it. Release run release-7
(``signoff run signoff/garonne_sic_eco2.toml --release``) followed on the
same build. Commit ce0b9a3 becomes release 1.2. Its sources, flow and
configurations equal those of commit 19266fe, and the later commits change
only the schedule of make signoff and the records.

Layouts
-------

The layouts took 10 minutes. The rebuilt 1.1 layout matched the fingerprint
of release 1.1, and the rebuilt 1.1-lp layout matched that of run signoff-7.
The final DEF and routed netlist of every release equal those of run
signoff-8 byte for byte::

  PASS  final                     70 s
  PASS  eco-layout               148 s
  PASS  eco-reference            104 s
  PASS  lp-gds                   212 s
  PASS  eco2-layout               22 s
  PASS  eco2-reference           100 s
  PASS  eco2-base-check            1 s
  PASS  lp-rebuild-check          12 s

Schedule
--------

The four sign-off runs followed each other without a gap. Each took about
twice as long as alone (release-7 took 17 minutes), because the views, the
equivalence proofs and the other steps of the waiting lanes ran beside it.
At five readings of free, half an hour apart from 10:31 to 12:31, the
machine had 31 GB or more of memory available.

.. list-table::
   :header-rows: 1

   * - sign-off run
     - start
     - end
     - length
   * - 1.0 (garonne_sic)
     - 10:31
     - 11:10
     - 39 min
   * - 1.1 (garonne_sic_eco1)
     - 11:10
     - 11:52
     - 41 min
   * - 1.2 (garonne_sic_eco2)
     - 11:52
     - 12:38
     - 46 min
   * - 1.1-lp (garonne_sic_lp)
     - 12:38
     - 13:27
     - 49 min

The step times of the lanes include the wait for the lock, so the later
runs read longer there::

  PASS  signoff-run             2329 s
  PASS  eco-signoff-run         4804 s
  PASS  eco2-signoff-run        7438 s
  PASS  lp-signoff-run          7002 s

Results
-------

Every release got SIGNOFF PASS. Release 1.0's reset check on its routed
netlist fails as listed in signoff/pending, and every other step passed::

  SIGNOFF PASS garonne_sic: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS garonne_sic_eco1: 32 passed; not applicable: levels, record
  SIGNOFF PASS garonne_sic_eco2: 32 passed; not applicable: levels, record
  SIGNOFF PASS garonne_sic_lp: 30 passed; not applicable: frozen, levels, faults, record
  OPEN  reset-known-routed         1 s
  PASS  eco2-reference-equivalence  1443 s
  PASS  eco2-equivalence        1375 s
  PASS  eco2-masks                49 s
  78 passed, 1 open, 0 failed

The run took 3 h 21 min (12,047 s). The recorded figures of every release
equal runs/signoff.csv, which the run wrote again without a change.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - 1.1-lp
     - 1.2
   * - setup, hold slack (ns)
     - +0.623, +0.050
     - +0.623, +0.050
     - +0.483, +0.051
     - +0.623, +0.050
   * - power at the workload (mW)
     - 49.90
     - 50.09
     - 44.52
     - 50.09
   * - IR drop
     - 0.11%
     - 0.11%
     - 0.09%
     - 0.11%
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 896, 177, 0, 0; 1,979
     -
     - 0, 0, 0, 0; 18

Release run
-----------

release-7 ran the sign-off command with --release on the 1.2 layout of the
same build, alone on the machine (16 min 54 s, largest process 7.8 GB)::

  PASS  frozen       10 of 10 items passed, 278 s
  PASS  gatesim      24 of 24 items passed, 881 s
  PASS  mutants      2 of 2 items passed, 840 s
  PASS  drc          3 of 3 items passed, 939 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS garonne_sic_eco2: 33 passed; not applicable: levels

Against run signoff-8 at commit 19266fe, the failed step is closed:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8
     - signoff-9
   * - sign-off runs side by side, at most
     - 3
     - 1
   * - 1.2 sign-off step
     - FAIL (gatesim, mutants by time-out after a stop for memory)
     - SIGNOFF PASS, 32 passed
   * - steps passed, open, failed
     - 77, 1, 1
     - 78, 1, 0
   * - length
     - 2 h 44 min
     - 3 h 21 min

Not run: the release runs of 1.0, 1.1 and 1.1-lp on this build, which
runs release-1, release-4 and release-5 cover at those releases' commits.
