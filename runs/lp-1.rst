lp-1: release 1.1-lp, from the first layout to the candidate
============================================================

Release 1.1-lp lays out the 1.1 RTL again for at most 45.0 mW on the sign-off
workload. Each trial below was judged on the routed layout with the
sign-off's own power and clock checks (``make lp-power``, ``--only
power,clocks`` in a folder of its own) and, from the fifth on, with the
project's clock report. The flow's stages take about five minutes together,
so the trials went to routing; the figures are at the typical corner for
power and at the slow corner for insertion and skew unless stated.

Before the first trial the 1.1 copy was laid out with the settings of 1.1
alone. The global route overflowed by 23 tracks in the east edge column,
which release 1.0 routes clean. The pin placer had put rec_out and the other
pins in another order for the new netlist (rec_out[100] 198 um higher), and
the recording-bus wires then ran along the edge to reach them. The floorplan
now takes every pin from a table of the 1.1 layout (scripts/def_pins.py),
which the derivative must keep anyway, and the overflow went.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - power (mW)
     - result
   * - 1
     - buf_2 and buf_4 in every tree
     - 
     - 103 tracks of overflow at the east edge: the clk_rec tree grew there
   * - 1a
     - small buffers only in the trees below the spine taps; pins of 1.1
     - 
     - 1 track of overflow in the filter band
   * - 2
     - clock gates inferred on groups of 8 or more (269 gates), gates on leaf nets
     - 43.64
     - routed; clock slew not judged
   * - 3
     - MAC lanes without gates (231 gates), buf_8 taps, each gate one tree level up
     - 
     - clock pin slew 1,097 ps: a gate's eight registers lay up to 1.6 mm apart
   * - 4
     - a tree below each gate, the gate climbing one level for each level of it
     - 43.56
     - slew passed; insertion 4.28 ns, skew 2.2 ns (clock report): registers behind far-climbed gates 1.65 ns late
   * - 5
     - scan_out held low as in 1.1
     - 42.73
     - as trial 4
   * - 6
     - gates copied per compact group (at most 6 registers within 50 um), no tree below a gate
     - 
     - insertion 2.76 ns, skew 0.47 ns, 107 gates outside their region's range
   * - 7
     - a gate that cannot climb takes a nearby net of the same level
     - 
     - insertion 2.85 ns, skew 0.58 ns: climbing overshot by up to 0.25 ns
   * - 8, 12
     - each gate climbs one level and goes back if its registers land further from their region
     - 44.70
     - insertion 2.743 / 1.185 ns, skew 0.462 / 0.189 ns with the sign-off's extraction; 20 gates outside their region's range by up to 0.152 ns
   * - 9
     - each gate takes the tree net whose arrival suits its registers best
     - 
     - skew 0.67 ns: 546 moved gates loaded the upper nets
   * - 11
     - no gates in the equalizer region
     - 
     - insertion 3.18 ns and 2 tracks of overflow: the spines and trees came out slower
   * - 13
     - gates whose test enable synthesis used as an enable term open through an OR with scan_en (one per gate)
     - 
     - 7 tracks of overflow from 143 OR cells
   * - 14
     - one OR for each shared enable term (22)
     - 44.53
     - routed; skew 0.594 ns with the sign-off's extraction, 39 gates early: lifted gates landed early
   * - 15
     - a gate leaves its leaf only where its registers fall outside the range
     - 44.48
     - insertion 2.451 / 1.068 ns, skew 0.415 / 0.180 ns; 22 gates outside their region's range by up to 0.141 ns

The scan flush of trials 2 to 12 failed on chains 2 and 3: synthesis had
used the test enable of 143 gates as a second term of their enable, so they
stayed shut in shift. From trial 14 such a gate opens through an OR of that
term with scan_en, and the flush passes 8 of 8 chains; the floorplan and scan
check now fails a clock gate that does not open on scan_en.

Trial 15 is the candidate (commit 2675772). Trial 8 gave the same power
class (44.70 mW) with insertion 2.743 ns and skew 0.462 ns, but its chains
did not shift.

Cause and fix of the clock misses
---------------------------------

The gates that synthesis infers group registers by enable, not by place. In
trial 3 a gate drove eight registers spread over up to 1.6 mm (median 104 um
of half perimeter), and its slgcp_1, about a buf_1 in drive, gave 1.1 ns of
slew. A tree below each gate (trial 4) met the slew but made the gate's
registers late by the depth of that tree, so the gate was moved up as many
levels, which put it far earlier than its registers needed, and their wires
were long. Copying each gate for every compact group of its registers (trial
6) keeps a gate's load to six clock pins within 50 um. Such a gate then stands
in the place of a leaf buffer, and the rule of trial 8 keeps it on the leaf
net or lifts it one level, whichever leaves its registers nearer their
region's range.

Candidate against release 1.1
-----------------------------

``scripts/power_breakdown.py`` on the sign-off's power outputs of the
candidate against those of run signoff-5 (1.1):

.. list-table::
   :header-rows: 1

   * - role
     - 1.1 (mW)
     - 1.1-lp (mW)
   * - trunk and spine buffers
     - 1.457
     - 1.060
   * - balance buffers
     - 0.357
     - 0.448
   * - tree buffers
     - 11.809
     - 8.657
   * - regional and inferred gates
     - 0.013
     - 0.703
   * - register clock pins
     - 14.847
     - 11.788
   * - other register power
     - 0.926
     - 1.139
   * - SRAMs
     - 19.045
     - 19.044
   * - hold delay cells, repair buffers, logic and spare cells
     - 1.638
     - 1.646
   * - total
     - 50.092
     - 44.484

The register clock pins and the tree buffers give back 6.2 mW; the 789 gates
cost 0.69 mW. Trial 5, whose gates drove trees of their own, drew 42.73 mW,
since its tree buffers below the gates stopped with them, but its registers
lay far from their gates and arrived up to 1.65 ns late. The candidate keeps
every tree buffer above the gates and leaves 0.52 mW to the goal. The SRAMs,
43% of the total, follow from the RTL and the workload.

Not met
-------

The clock report fails on two of its own items (signoff/pending):

- At the slow corner the registers of 22 of the 789 gates arrive outside
  their region's range of the other registers by more than 0.05 ns, up to
  0.141 ns (18 early, 4 late), and of 4 gates at the fast corner, up to
  0.057 ns. Three rules were tried (trials 8, 14 and 15). The early ones are
  mostly equalizer gates that stayed on their leaf nets; why their leaves
  arrive early was not traced.
- The clock pins of u_res5 arrive at the fast corner at the latest register
  of the update region, less than 1 ps after it.

Insertion (2.451 ns, plan 2.75), skew (0.415 ns), the regional gates' clock
pins (1 ps), the 80% share (82.4%), the enable paths and clk_rec are met.

Sign-off of the candidate
-------------------------

The sign-off command on the candidate (run lp-signoff-1, 33 minutes):

::

  FAIL  routing      5 of 6 items passed, 372 s
          fail rules/Metal_Spacing/Metal5: 1 in .../routing/violations.txt: net13863 at 1401.665 1022.805 um
  PASS  drc          3 of 3 items passed, 1958 s
  PASS  goals        3 of 3 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for garonne_sic_lp: run once with --record, and commit it
  figures: ... power_mw=44.484 period_ns=8.474 setup_slack_ns=0.54804 hold_slack_ns=0.049953 ...
  SIGNOFF FAIL garonne_sic_lp (not signed off): 29 passed; failed: routing, record; not applicable: frozen, levels, faults

Every other check passed: the bench, coverage and mutants of the 1.1 copy,
gate simulation of both netlists, equiv and rtl, crossings, slack in both
modes at both corners, clocks, electrical, IR drop, DRC and LVS. The routing
marker is a same-net spacing notch of 0.11 by 0.01 um on the Metal5 wire of a
repair buffer (load_slew13942, a buf_16 driving one buf_1); the router's own
check in the route stage found none. It stands in signoff/pending until an
ECO round on the routed database reroutes that net. The project's steps on
the layout: scan flush 8 of 8 chains and its case, reset check and its case,
floorplan and scan check, GDS check, equivalence of the routed netlist with
the 1.1 RTL (EQUIVALENT), and the new case of the clock report passed; the
clock report itself fails as listed above. The views of the candidate
(views/1.1-lp) agree with flat timing within 2.8 ps and the hand-off SDCs
within 1.4 ps.

The same command again with ``--record`` (run lp-signoff-2), once the marker
stood in signoff/pending, wrote the figures of garonne_sic_lp to
runs/signoff.csv:

::

  OPEN  routing      5 of 6 items passed, 331 s
  PASS  drc          3 of 3 items passed
  SIGNOFF OPEN garonne_sic_lp (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record
