signoff-8: make signoff of four releases from an empty build folder
===================================================================

Run signoff-8 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit 19266fe, the commit that becomes release 1.2, with an empty build
folder. It builds the layouts of 1.0 and 1.1, then 1.1-lp beside 1.2, and
runs the steps of the releases in three lanes: 1.0 and then 1.1-lp, 1.1,
and 1.2. Release run release-6 (``signoff run signoff/garonne_sic_eco2.toml
--release``) followed on the same build.

Layouts
-------

The layouts took 13 minutes. The rebuilt 1.1 layout matched the fingerprint
of release 1.1 and the rebuilt 1.1-lp layout that of run signoff-7, and the
1.2 stage's DEF and netlist equal those of run eco2-1 byte for byte::

  PASS  final                     69 s
  PASS  eco-layout               147 s
  PASS  eco-reference            116 s
  PASS  lp-gds                   212 s
  PASS  eco2-layout               22 s
  PASS  eco2-reference           113 s
  PASS  eco2-base-check            0 s
  PASS  lp-rebuild-check          13 s

Memory
------

The three lanes reached their sign-off runs within half an hour of each
other. With the three runs' DRC decks at work (each run holds about 7 GB,
and its decks and Magic as much again), the machine's available memory fell
from 12 GB to under 2 GB in seven minutes. To keep the kernel from ending a
run, the run of release 1.2, which had started last, was stopped with its
processes for 27 minutes until the other two had finished their DRC, and
then resumed. The stop cost that run its verdict::

  FAIL  gatesim      17 of 24 items passed, 3037 s
        fail final/test=registers,vectors=: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
        fail final/test=reset_random,seed=2,...: not run, since test=registers,vectors=.seed3 had timed out
  ERROR mutants      0 of 1 items passed, 3104 s
        error run: mutant 99 was stopped from outside: no verdict after 11.6 minutes
  SIGNOFF FAIL garonne_sic_eco2 (not signed off): 30 passed; failed: mutants, gatesim

The same simulations pass in run eco2-1 and in release-6, so the failures
are those of the stop, not of the design. make signoff now takes a lock
around each whole sign-off run (commit d163d70), so that the lanes run one
sign-off at a time and the other steps beside it; that schedule has not yet
run from an empty build folder.

Results
-------

.. list-table::
   :header-rows: 1

   * - release
     - sign-off command
     - project steps
   * - 1.0
     - SIGNOFF PASS, 31 passed
     - all pass but the reset check on the routed netlist, listed as before
   * - 1.1
     - SIGNOFF PASS, 32 passed
     - all pass
   * - 1.1-lp
     - SIGNOFF PASS, 30 passed
     - all pass
   * - 1.2
     - SIGNOFF FAIL in the lane after the stop (gatesim, mutants);
       SIGNOFF PASS in release-6 on the same build
     - all pass

The recorded figures of 1.0, 1.1 and 1.1-lp equal runs/signoff.csv. The
run took 2 h 44 min and ended with 77 steps passed, 1 open and 1 failed::

  SIGNOFF PASS garonne_sic: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS garonne_sic_eco1: 32 passed; not applicable: levels, record
  SIGNOFF FAIL garonne_sic_eco2 (not signed off): 30 passed; failed: mutants, gatesim; not applicable: levels, record
  SIGNOFF PASS garonne_sic_lp: 30 passed; not applicable: frozen, levels, faults, record
  OPEN  reset-known-routed         2 s
  FAIL  eco2-signoff-run        5239 s
  PASS  eco2-equivalence        1439 s
  PASS  eco2-masks                36 s
  77 passed, 1 open, 1 failed

Release run
-----------

release-6 ran the sign-off command with --release on the 1.2 layout of the
same build, alone on the machine (20 min 38 s, largest process 7.6 GB)::

  PASS  frozen       10 of 10 items passed, 277 s
  PASS  gatesim      24 of 24 items passed, 1103 s
  PASS  drc          3 of 3 items passed, 1147 s
  PASS  mutants      2 of 2 items passed, 1172 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS garonne_sic_eco2: 33 passed; not applicable: levels

Release 1.2 against release 1.1, both from this build:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - sign-off verdict
     - SIGNOFF PASS, 32 passed
     - SIGNOFF PASS, 33 passed (release-6)
   * - setup, hold slack (ns)
     - +0.623, +0.050
     - +0.623, +0.050
   * - cells added, removed, resized, moved; nets rerouted
     - 896, 177, 0, 0; 1,979 (against 1.0)
     - 0, 0, 0, 0; 18 (against 1.1, the stage's list)
   * - clk_dsp insertion slow / fast, skew (ns)
     - 2.319 / 1.069, 0.270
     - 2.319 / 1.069, 0.270
   * - power at the workload (mW)
     - 50.09
     - 50.09
   * - IR drop, clock pin slew
     - 0.11%, 98 ps
     - 0.11%, 98 ps
   * - DRC, LVS
     - clean, matched
     - clean, matched
   * - masks changed against the base
     - every mask
     - Metal1 to Metal4, Via1 to Via3

Not run: make signoff with the lock of commit d163d70 from an empty build
folder.
