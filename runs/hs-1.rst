hs-1: release 1.2-hs, the paths at 7.692 ns and the first layouts
=================================================================

Release 1.2-hs runs clk_dsp at 7.692 ns with 0.231 ns of setup uncertainty.
Before anything was planned for it, the released 1.1 layout was timed at the
grade's period, then the 1.2 copy was synthesized and placed at that period,
and the failing endpoints of each were counted by class. The tables come from
scripts/endpoint_slack.tcl (every endpoint under 0.3 ns of setup slack, with
its startpoint) and scripts/endpoint_classes.py, at the slow corner.

Release 1.1 at 7.692 ns
-----------------------

The routed 1.1 layout and its slow SPEF are those of run signoff-9's sign-off
of garonne_sic_eco1, timed with constraints/func_hs.sdc in func and with the
shift constraints in shift. Shift has no endpoint under 0.3 ns (worst
+22.76 ns). In func 290 endpoints lie under 0.3 ns, and 22 fail:

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - under 0.3 ns
     - worst (ns)
   * - read of u_res4
     - 8
     - 32
     - -0.140
   * - read of u_res5
     - 4
     - 32
     - -0.137
   * - read of u_res2
     - 3
     - 32
     - -0.071
   * - read of u_res3
     - 7
     - 32
     - -0.046
   * - read of u_res1
     - 0
     - 32
     - +0.020
   * - ports (sym_ready)
     - 0
     - 3
     - +0.025
   * - read of u_res0
     - 0
     - 32
     - +0.043
   * - read of u_tap0, u_tap1
     - 0
     - 47, 42
     - +0.104, +0.105
   * - sequencer
     - 0
     - 6
     - +0.178
   * - read-register fan-out, MAC products and accumulators, update lanes,
       DCD control, equalizer, macro inputs, gate enables
     - 0
     - 0
     - above +0.3

Every failing endpoint is a read of port A of a residual memory. The worst
runs from u_res4.u_macro/A_CLK to u_res4.rdata[2]:

::

   2.257 ^ u_res4.u_macro/A_CLK        late clock at the memory, tap update_7
   6.947   access to A_DOUT[2]
   0.134   buffer and wire to the register
   1.955   early clock at u_res4.rdata[2], tap update_5
  -0.231   clock uncertainty
  +0.099   clock reconvergence pessimism
  -0.317   library setup time (sg13g2_sdfrbpq_1)
  -0.140   slack (VIOLATED)

So the class is the read, and the clock term is against it: the memory's pin
arrives 0.302 ns after its read register, 0.203 ns after common-path credit,
because 1.1 hangs each memory pin in the middle of its region's range while
the read registers sit on an early leaf of another spine tap. Release 1.1's
worst endpoint at 8.474 ns (+0.623 ns) is such a read too. No logic class
comes within 0.3 ns.

Synthesis and placement at 7.692 ns
-----------------------------------

Synthesis of the 1.2 copy at 7.692 ns gave 47,501 cells (6,127 registers),
303 more than at 8.474 ns, and met its own estimate with 0.09 ns to spare
(latest path g_update[3].u_lane.result to u_dcd_control.pair_largest_high).
The first placement, with scan registers, the gates, OCV and the
uncertainty in and ideal clocks, left every endpoint positive (worst
+0.078 ns), 220 under 0.3 ns:

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - under 0.3 ns
     - worst (ns)
   * - read of u_res5, u_res3, u_res2, u_res1
     - 0
     - 32 each
     - +0.078, +0.092, +0.126, +0.136
   * - update lanes (from g_mac[1].u_lane.acc_im)
     - 0
     - 21
     - +0.126
   * - equalizer (product_crossed)
     - 0
     - 2
     - +0.175
   * - read of u_res4, u_res0, u_tap0
     - 0
     - 32, 32, 4
     - +0.228, +0.229, +0.235
   * - DCD control
     - 0
     - 1
     - +0.296
   * - every other class
     - 0
     - 0
     - above +0.3

Fixes by class
--------------

The residual reads are short only by their clock term, which the tree
decides, so the tree stage gives a memory whose read path is short on the
global route a clock lead (flow/cts.tcl, settings in flow/variant_hs.tcl):
its read clock pin moves up its region's tree to a net early enough for the
shortfall plus 0.10 ns, taken from the tree of its read registers' own spine
tap first. The tap memories, u_ref and u_eqs kept their margin and got no
lead. The logic classes keep more than 0.12 ns at placement and more than
0.3 ns once routed, so none is the grade's limit, and the grade keeps the
1.2 RTL. Placement, sizing and buffering are those of release 1.0's flow.

The tree stage's leads on the second layout (global route, slow corner):

.. list-table::
   :header-rows: 1

   * - memory
     - read slack on its leaf (ns)
     - pin moved earlier by (ns)
     - read slack after (ns)
   * - u_res1
     - -0.087
     - 0.176
     - +0.099
   * - u_res2
     - +0.053
     - 0.114
     - +0.157
   * - u_res3
     - -0.131
     - 0.274
     - +0.151
   * - u_res4
     - +0.040
     - 0.146
     - +0.196
   * - u_res5
     - -0.013
     - 0.140
     - +0.116

The first layout took u_res2's lead from another spine tap's tree. The stage
now searches the read registers' own tap first, and the second layout is the
grade's.

Sign-off of the grade's layout
------------------------------

The second layout (commit e08de08) passes every check of
signoff/garonne_sic_hs.toml; the first run failed only on its record, since
runs/signoff.csv had no row for the new configuration, and the run with
``--record`` wrote it:

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       28 of 28 items passed
   PASS  drc          3 of 3 items passed
   figures: ... power_mw=50.315 period_ns=7.692 setup_slack_ns=0.11496 hold_slack_ns=0.052775 ...
   SIGNOFF PASS garonne_sic_hs

Its endpoints under 0.3 ns at the slow corner are all reads; no logic class,
the update lanes' ref_rdata endpoints and the MAC products among them, comes
within 0.3 ns:

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - under 0.3 ns
     - worst (ns)
   * - read of u_res0 (no lead)
     - 0
     - 32
     - +0.115
   * - read of u_res5, u_res1, u_res2, u_res4 (leads)
     - 0
     - 28, 23, 32, 28
     - +0.153, +0.192, +0.204, +0.220
   * - read of u_tap1, u_tap0 (no lead)
     - 0
     - 34, 37
     - +0.232, +0.267
   * - every other class, u_res3's reads included
     - 0
     - 0
     - above +0.3

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 layout at 7.692 ns
     - 1.2-hs, first layout
     - 1.2-hs, second layout
   * - setup slack, func slow (ns)
     - -0.140
     - +0.109
     - +0.115
   * - failing endpoints
     - 22
     - 0
     - 0
   * - hold slack, fast (ns)
     - +0.050
     - +0.052
     - +0.053
   * - memory delay cells
     - 857
     - 828
     - 823
   * - clk_dsp insertion, slow (ns)
     - 2.319
     -
     - 2.151
   * - clk_dsp skew, slow (ns)
     - 0.270
     -
     - 0.362

The grade's project steps on the second layout passed: the clock report with
the leads (runs/clock_report-1.2-hs.txt) and its faulty case, the
equivalence step from the routed netlist to the 1.2 RTL, the scan flush and
the reset check at 7.692 ns with their faulty cases, the floorplan and scan
check, the GDS check, the spare check and the pin comparison with 1.1, each
with its faulty case, and the power breakdown. The release run
(``--release``, run release-8) gave SIGNOFF PASS with 31 checks passed in
13 min 47 s, its largest process at 7.0 GB.

``make signoff`` with five releases was started from an empty build folder
in a fresh clone at commit 1bd6197 and stopped after 55 minutes, during the
first of its five sign-off runs, because the whole would not have ended
within the session. Its layouts took 13 minutes. The final DEF and routed
netlist of releases 1.0, 1.1, 1.1-lp and 1.2 equal those of run signoff-9,
the rebuilt 1.1 and 1.1-lp match their fingerprints, the grade's equal the
layout signed off here, and the views of every lane and the checks of 1.2's
base passed. The release 1.0 sign-off run had passed lvs and rtl when it was
stopped; its DRC's extra rules, which run on one core, had taken 23 minutes
by then. The layout's spare groups were checked by count and third of the
width, not by distance to logic.
