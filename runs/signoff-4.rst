signoff-4: closure from an empty build folder
=============================================

Commit c01d586, ``make signoff SIGNOFF_FLAGS=--record`` with build/ pointing
at an empty folder, 51 minutes. The flow, the views, the sign-off command and
every project check ran from the committed files.

::

  PASS  rebuilt      5 of 5 items passed, 3 s
  PASS  slack        42 of 42 items passed, 115 s
  PASS  clocks       28 of 28 items passed, 242 s
  PASS  gatesim      24 of 24 items passed, 669 s
  PASS  lvs          13 of 13 items passed, 805 s
  PASS  drc          3 of 3 items passed, 2400 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       5 of 5 items passed, 29 s
  figures: bench_update_cycles=4180 synth_cells=46582 die_area_um2=4.3169e+06 core_area_um2=4.2247e+06
    cell_area_um2=8.7646e+05 wire_length_um=3.7552e+06 power_mw=49.904 period_ns=8.474
    setup_slack_ns=0.62297 hold_slack_ns=0.049766
  SIGNOFF PASS garonne_sic: 31 passed; not applicable: frozen, levels, record

The project's steps then passed but one: the clock report's own case. Under
the corrected parasitics a regional gate moved 2.1 mm from the trunk's end
reads only 142 ps of spread, so the case no longer failed on the gate rule.
It now also feeds the moved gate through two delay cells and expects the
report to find it off the trunk's end (commit b2eb347). The floorplan case's
edit of a front-end pin also had to follow the pins, which are now written
FIXED. Both cases pass since.

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless stated
     - signoff-3
     - signoff-4
     - target
   * - clk_dsp insertion, slow / fast
     - 2.928 / 1.212 ns
     - 2.316 / 1.068 ns
     - <= 3.0 ns; plan <= 2.75 ns
   * - clk_dsp skew
     - 0.303 ns
     - 0.270 ns
     - <= 0.6 ns
   * - gate clock pins
     - 0 ps
     - 1 ps
     - <= 150 ps
   * - registers behind a gate
     - 82.4%
     - 82.4%
     - >= 80%
   * - SRAM clock pins in their region's range
     - 4 pins outside (new two-sided check)
     - all inside, nearest 11 ps (u_res5, fast)
     - inside
   * - gate enable paths, setup / hold
     - not reported
     - +5.868 / +0.790 ns at worst
     - >= 0
   * - clk_rec insertion, skew
     - 2.002, 0.073 ns
     - 1.854, 0.061 ns
     - <= 2.7, <= 0.5 ns
   * - setup, hold (sign-off)
     - +0.561, +0.062 ns
     - +0.623, +0.050 ns
     - >= 0
   * - global-route overflow with the flow's adjustments
     - 3 tracks
     - 0
     - 0
   * - cell area, utilization
     - 848,920 um2, 51.98%
     - 876,462 um2, 52.6%
     - 52%
   * - power (sign-off workload)
     - 44.9 mW
     - 49.9 mW
     -
   * - mutants caught, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 17 of 20, the other 7 proved equivalent
     - 85% / 70%

The cell area grew by 27,500 um2: 57 spine taps and drivers of buf_16, 107
balance buffers, 225 antenna diodes and more SRAM hold delay cells (857
against 708), which the corrected via resistance asks for. Utilization is
therefore 52.6% on the outline fixed at RTL freeze. Power rose by 5 mW with
the larger clock buffers. Hold keeps 50 ps, the route stage's margin.

The flow's own figures on this layout (make final-timing, the clock report
on the flow's extraction) agree with sign-off's as parasitics-1 shows: equal
clock insertion, setup within 20 ps and hold within 1.1 ps.
