lp-2: release 1.1-lp, the trim stage on the routed layout
=========================================================

The candidate of run lp-1 (commit 2675772) met the power goal and every
clock target of the specification, but the sign-off left two items open. The
project's clock report found the registers of 22 of the 789 inferred gates
up to 0.141 ns outside their region's range of the other registers at the
slow corner (0.05 ns allowed), and u_res5's clock pins less than 1 ps after
the update region's latest register at the fast corner. The sign-off's
routing check found one same-net Metal5 spacing marker on net13863.

Cause
-----

The tree stage places each inferred gate on a placement estimate. Extracted
with the sign-off's via resistances, some leaf nets arrive earlier than that
estimate, others later. The early gates sat on nets of the level above the
leaves (u_eq_region.u_equalizer.clockgate$_10 on a buf_4 net of eight
loads, its clock pin at 1.826 ns against about 2.1 ns for its neighbours).
Most late gates were the only load of a leaf buffer, so their registers
paid that buffer's delay on top of the gate's own. The routing marker lies
on a 0.21 by 0.01 um patch that the router added to the Metal5 wire of
net13863, a reset net that a repair buffer (load_slew13942) drives.

Fix
---

A trim stage (flow/trim.tcl) now runs on the routed database of release
1.1-lp, before the final files. Each round writes a DEF and reads OpenROAD's
extraction of it, since the layout tool's own extraction read some gates of
the update region 0.05 ns nearer their range and flagged none of them. For
each gate more than 0.03 ns outside its range and each memory less than 5 ps
inside, the stage times in place a delay cell ahead of the clock pin (buf_1,
dlygate4sd1_1 to dlygate4sd3_1), the net above the leaf buffer and, for a
memory, a buffer of its own on that net, and keeps the choice with the
widest margin at both corners. Hold is then repaired, the changed nets and
the listed net13863 are routed again, and the next round starts from a new
extraction.

Two rounds were needed, since the delay cells of the first round moved the
update region's earliest registers, against which u_res5 is measured:

.. list-table::
   :header-rows: 1

   * - round
     - gates out of range
     - memories at an edge
     - changes
     - nets routed again
   * - 1
     - 40
     - 1 (u_res5)
     - 20 delay cells, 18 gates lifted, u_res5 lifted
     - 216
   * - 2
     - 4
     - 1 (u_res5)
     - 2 delay cells, 2 gates lifted, u_res5 on a buf_8 of its own
     - 44
   * - after
     - 0
     - 0
     -
     -

The first trial of the stage timed each round on the layout tool's own
extraction. It brought every gate within 0.03 ns by that extraction, but the
clock report on OpenROAD's extraction still found five gates of u_dcd_control
up to 0.089 ns outside and u_res5 at the end of its range. The second trial
stopped in round 3, where a cell of round 2 already had the name that the new
one was given; names now carry the round. The third is the stage as
committed.

Results
-------

Before: commit 2675772, runs lp-signoff-2 and lp-1. After: commit 1e087c1,
the sign-off command with ``--only routing,slack,clocks,electrical,power``
and the project's clock report on its extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - gates outside their region's range by over 0.05 ns, slow / fast
     - 22 / 4, up to 0.141 ns
     - 0 / 0, the nearest 0.027 ns outside
   * - u_res5 clock pins against the update region's latest register, fast
     - 0.000 ns after it
     - inside
   * - routing markers
     - 1
     - 0
   * - power, typical, func
     - 44.484 mW
     - 44.516 mW
   * - setup, hold slack
     - +0.548, +0.050 ns
     - +0.483, +0.051 ns
   * - clk_dsp insertion, slow / fast
     - 2.451 / 1.068 ns
     - 2.509 / 1.074 ns
   * - clk_dsp skew, slow / fast
     - 0.415 / 0.180 ns
     - 0.361 / 0.147 ns
   * - cells added by the stage
     -
     - 22 delay cells (15 buf_1, 7 dlygate4sd1_1) and a buf_8 on clock
       pins, 92 hold buffers, 10 cells resized; 6 leaf buffers removed

The delay cells and hold buffers cost 0.03 mW. Insertion rose by 0.058 ns,
to 0.241 ns inside the plan's 2.75 ns, and skew fell, since the early gates'
registers no longer set its lower end.

Sign-off
--------

Run lp-signoff-3 is ``make lp-signoff SIGNOFF_FLAGS=--record`` at commit
75149b8 in the working build folder (51 minutes): the views of 1.1-lp, the
sign-off command and the project's steps on the trimmed layout.

::

  PASS  routing      6 of 6 items passed, 367 s
  PASS  drc          3 of 3 items passed, 2162 s
  figures: ... cell_area_um2=8.6942e+05 wire_length_um=3.7534e+06 power_mw=44.516 period_ns=8.474
           setup_slack_ns=0.48319 hold_slack_ns=0.050687 ...
  SIGNOFF PASS garonne_sic_lp: 30 passed; not applicable: frozen, levels, faults, record

Every project step passed: the views against flat timing and the hand-off
SDCs, the power breakdown, equivalence of the routed netlist with the 1.1
RTL, the clock report on the sign-off's extraction and its inferred-gate
case, the scan flush and reset check with their cases, the floorplan and GDS
checks, and the trim stage's case, which must stop on a listed net whose
marker is not on its wire. The rebuilt timing models replace those of commit
c506d10; the abstract is unchanged.

Rebuild of every release
------------------------

Run signoff-7 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit bbbf29d with an empty build folder (3 h 29 min). It built release
1.0, the ECO of release 1.1 and the layout of release 1.1-lp, and ran the
sign-off command and the project's steps on each:

::

  SIGNOFF PASS garonne_sic: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS garonne_sic_eco1: 32 passed; not applicable: levels, record
  SIGNOFF PASS garonne_sic_lp: 30 passed; not applicable: frozen, levels, faults, record
  45 passed, 1 open, 0 failed
  open, as signoff/pending lists them:
  reset-known-routed  release 1.0: scan_out[0], [1] and [3] are unknown ...

The final DEFs of 1.0 and 1.1 equal those of run signoff-6 line for line,
and that of 1.1-lp equals the layout of run lp-signoff-3. The recorded
figures and the rebuilt views equal the committed ones, so the clone was left
without a change.

Release run
-----------

Run release-5 is ``signoff run signoff/garonne_sic_lp.toml --release`` on the
build of run signoff-7 (19 minutes):

::

  PASS  routing      6 of 6 items passed, 380 s
  figures: ... power_mw=44.516 period_ns=8.474 setup_slack_ns=0.48319 hold_slack_ns=0.050687 ...
  SIGNOFF PASS garonne_sic_lp: 31 passed; not applicable: frozen, levels, faults

Its figures lie within the committed record of run lp-signoff-3.
