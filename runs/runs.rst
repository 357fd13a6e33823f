Runs
====

Slack is in ns, in func: setup at the slow corner, hold at the fast corner.
Records without a row (parasitics-1, spines-1, route-1) are trials of single
stages on builds outside a sign-off run.
Overflow is global-route overflow in tracks with the flow's layer
adjustments, and on the full tracks where the run judged both. Area is the
cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (mm2)
     - record
   * - synth-1
     - e3135db
     - synthesis
     - +0.08 (estimate)
     - 0
     -
     -
     -
     - 0.691
     - synth-1.rst
   * - place-1
     - 5d721ab
     - placement
     - +0.065
     - 0
     -
     - 22
     -
     - 0.827
     - place-1.rst
   * - ci-1
     - e6e9328
     - placement
     - +0.234
     - 0
     -
     - 6
     -
     - 0.804
     - place-1.rst
   * - signoff-1
     - 170a2ad
     - sign-off, FAIL
     - +0.318
     - 0
     - +0.053
     - 16 / 0
     - 0
     - 0.849
     - signoff-1.rst
   * - signoff-2
     - da1bcdc
     - sign-off, PASS; clock report FAIL
     - +0.562
     - 0
     - +0.066
     - 7 / 0
     - 0
     - 0.849
     - signoff-2.rst
   * - signoff-3
     - bc012d7
     - sign-off, PASS; clock report FAIL on one SRAM pin
     - +0.561
     - 0
     - +0.062
     - 3 / 0
     - 0
     - 0.849
     - signoff-3.rst
   * - signoff-4
     - c01d586
     - sign-off from an empty build folder, PASS; project checks PASS but one case
     - +0.623
     - 0
     - +0.050
     - 0
     - 0
     - 0.876
     - signoff-4.rst
   * - release-1
     - c01d586
     - release, PASS; project checks PASS
     - +0.623
     - 0
     - +0.050
     - 0
     - 0
     - 0.876
     - release-1.rst
   * - routed-checks-1
     - d86ffd5
     - scan flush and reset check on the routed 1.0 netlist; reset check FAIL (scan_out)
     - +0.623
     - 0
     - +0.050
     - 0
     - 0
     - 0.876
     - release-1.rst
   * - eco1-1
     - 193efdf
     - ECO stage, release 1.1; routed, logic checks FAIL (equiv), reset check FAIL (scan_out)
     - +0.589 (flow)
     - 0
     - +0.050
     -
     - 0
     - 0.887
     - eco1-1.rst
   * - eco1-2
     - 6ea240e
     - ECO stage with scan_out gates; sign-off FAIL (equiv undecided, no record)
     - +0.623
     - 0
     - +0.050
     -
     - 0
     - 0.888
     - eco1-1.rst
   * - release-2
     - 030951e
     - release 1.0, PASS; reset check on the routed netlist FAIL (listed)
     - +0.623
     - 0
     - +0.050
     - 0
     - 0
     - 0.876
     - release-1.rst
   * - signoff-5
     - 0387f2c
     - both releases from an empty build folder; 1.0 PASS, 1.1 OPEN (equiv, listed); 1.1 reset step miscalled, passed when run again
     - +0.623 / +0.623
     - 0
     - +0.050 / +0.050
     - 0
     - 0 / 0
     - 0.876 / 0.888
     - signoff-5.rst
   * - release-3
     - 0387f2c
     - release run of 1.1: FAIL on equiv alone (listed), 32 passed
     - +0.623
     - 0
     - +0.050
     -
     - 0
     - 0.888
     - signoff-5.rst
   * - signoff-6
     - 5d06463
     - both releases from an empty build folder, the 1.1 reference; 1.0 PASS, 1.1 PASS; 29 steps passed, 1 open (1.0 reset check, listed)
     - +0.623 / +0.623
     - 0
     - +0.050 / +0.050
     - 0
     - 0 / 0
     - 0.876 / 0.888
     - signoff-6.rst
   * - release-4
     - 5d06463
     - release run of 1.1: SIGNOFF PASS, 33 passed
     - +0.623
     - 0
     - +0.050
     -
     - 0
     - 0.888
     - signoff-6.rst
   * - lp-1
     - 2675772
     - 1.1-lp trials 1 to 15 to routing, power and clocks checks; candidate 44.48 mW
     - +0.434 (flow)
     - 0
     - +0.050 (flow)
     - 0
     - 0 (router)
     -
     - lp-1.rst
   * - lp-signoff-1
     - 2675772
     - sign-off of the 1.1-lp candidate: FAIL on routing (one marker) and record (no row yet), 29 passed; 44.48 mW
     - +0.548
     - 0
     - +0.050
     - 0
     - 1
     - 0.869
     - lp-1.rst
   * - lp-signoff-2
     - 7e9eff6
     - the same with --record: SIGNOFF OPEN, routing listed
     - +0.548
     - 0
     - +0.050
     - 0
     - 1
     - 0.869
     - lp-1.rst
   * - lp-2
     - 1e087c1
     - 1.1-lp trim stage, three trials on the routed candidate; clock report and routing check pass
     - +0.483
     - 0
     - +0.051
     - 0
     - 0
     - 0.869
     - lp-2.rst
   * - lp-signoff-3
     - 75149b8
     - sign-off of the trimmed 1.1-lp layout with --record and every project step: SIGNOFF PASS, 30 passed; 44.52 mW
     - +0.483
     - 0
     - +0.051
     - 0
     - 0
     - 0.869
     - lp-2.rst
   * - signoff-7
     - bbbf29d
     - make signoff from an empty build: 1.0, 1.1 and 1.1-lp SIGNOFF PASS; 45 steps passed, 1 open (1.0 reset check, listed)
     - +0.623 / +0.623 / +0.483
     - 0
     - +0.050 / +0.050 / +0.051
     - 0
     - 0 / 0 / 0
     - 0.876 / 0.888 / 0.869
     - lp-2.rst
   * - release-5
     - bbbf29d
     - release run of 1.1-lp: SIGNOFF PASS, 31 passed
     - +0.483
     - 0
     - +0.051
     - 0
     - 0
     - 0.869
     - lp-2.rst
   * - eco2-1
     - 19266fe
     - release 1.2 in the metal of the routed 1.1 layout: frozen trial with 1.1 (0 changes), then SIGNOFF PASS, 32 passed; 18 nets rerouted, 0 cells changed; every project step passing
     - +0.623
     - 0
     - +0.050
     - 0
     - 0
     - 0.888
     - eco2-1.rst
   * - signoff-8
     - 19266fe
     - make signoff of four releases from an empty build in three lanes: 1.0, 1.1 and 1.1-lp SIGNOFF PASS; 1.2 failed gatesim and mutants by time-out after its run was stopped 27 min for memory; 77 steps passed, 1 open, 1 failed
     - +0.623 / +0.623 / +0.483 / +0.623
     - 0
     - +0.050 / +0.050 / +0.051 / +0.050
     - 0
     - 0
     - 0.876 / 0.888 / 0.869 / 0.888
     - signoff-8.rst
   * - release-6
     - 19266fe
     - release run of 1.2 on the signoff-8 build: SIGNOFF PASS, 33 passed
     - +0.623
     - 0
     - +0.050
     - 0
     - 0
     - 0.888
     - signoff-8.rst
   * - signoff-9
     - ce0b9a3
     - make signoff of four releases from an empty build, one sign-off run at a time: 1.0, 1.1, 1.1-lp and 1.2 SIGNOFF PASS; 78 steps passed, 1 open (1.0's listed reset check), 0 failed; layouts equal to signoff-8's
     - +0.623 / +0.623 / +0.483 / +0.623
     - 0
     - +0.050 / +0.050 / +0.051 / +0.050
     - 0
     - 0
     - 0.876 / 0.888 / 0.869 / 0.888
     - signoff-9.rst
   * - release-7
     - ce0b9a3
     - release run of 1.2 on the signoff-9 build: SIGNOFF PASS, 33 passed
     - +0.623
     - 0
     - +0.050
     - 0
     - 0
     - 0.888
     - signoff-9.rst
   * - hs-1
     - 1bbf410
     - release 1.2-hs at 7.692 ns, first layout with leads from any tap of the region: sign-off slack and clocks pass (+0.109 ns, read of u_res0)
     - +0.109
     - 0
     - +0.052
     - 0
     - 0
     -
     - hs-1.rst
   * - hs-1
     - e08de08
     - release 1.2-hs, second layout with leads from the read registers' own taps: SIGNOFF PASS with --record, every project step passing
     - +0.115
     - 0
     - +0.053
     - 0
     - 0
     - 0.887
     - hs-1.rst
   * - release-8
     - e08de08
     - release run of 1.2-hs on the hs-1 layout: SIGNOFF PASS, 31 passed, 13 min 47 s
     - +0.115
     - 0
     - +0.053
     - 0
     - 0
     - 0.887
     - hs-1.rst
   * - hs-1
     - 1bd6197
     - make signoff of five releases from an empty build, stopped after 55 min in the first sign-off run (1.0), since it would not end within the session; the five layouts, views and 1.2's base checks passed, layouts equal to signoff-9's and to hs-1's
     -
     -
     -
     -
     -
     -
     - hs-1.rst
   * - signoff-10
     - 1e23dc4
     - make signoff of five releases from an empty build, one sign-off run at a time: 1.0, 1.1, 1.2-hs, 1.2 and 1.1-lp SIGNOFF PASS; 97 steps passed, 1 open (1.0's listed reset check), 0 failed; 3 h 44 min; layouts equal to signoff-9's and hs-1's
     - +0.623 / +0.623 / +0.483 / +0.623 / +0.115
     - 0
     - +0.050 / +0.050 / +0.051 / +0.050 / +0.053
     - 0
     - 0
     - 0.876 / 0.888 / 0.869 / 0.888 / 0.887
     - signoff-10.rst
   * - release-9
     - 1e23dc4
     - release run of 1.2-hs on the signoff-10 build: SIGNOFF PASS, 31 passed, 12 min 15 s
     - +0.115
     - 0
     - +0.053
     - 0
     - 0
     - 0.887
     - signoff-10.rst
   * - r13-1
     - d023859
     - release 1.3: bench cases fail on the 1.2 RTL and pass on 1.3 at two and three MAC lanes; first layout failed the clock report (u_res4 1 ps after its region's range); trim stage lifted three memory pin groups; make r13-signoff: SIGNOFF PASS, 31 passed, every project step passed
     - +0.568
     - 0
     - +0.055
     - 0
     - 0
     - 0.891
     - r13-1.rst
   * - release-10
     - fb597ac
     - release run of 1.3 on the r13-1 build: SIGNOFF PASS, 32 passed, 20 min
     - +0.568
     - 0
     - +0.055
     - 0
     - 0
     - 0.891
     - r13-1.rst
   * - rebuild-1
     - 296bc4c
     - make signoff-layouts from an empty build: six layouts in 750 s; 1.3's final DEF and netlist equal r13-1's, 1.1 and 1.1-lp match their fingerprints
     -
     -
     -
     -
     -
     -
     - r13-1.rst
   * - signoff-11
     - 296bc4c
     - make signoff of six releases from the rebuild-1 build, stopped at 2 h 21 min in its third sign-off run (1.1), since it would not end within the session; views of all six passed; 1.0 SIGNOFF PASS (reset check open, listed) and 1.2-hs SIGNOFF PASS with every lane step
     - +0.623 / +0.115
     - 0
     - +0.050 / +0.053
     - 0
     - 0
     -
     - r13-1.rst
