parasitics-1: the flow's RC against sign-off's
==============================================

The flow timed its trees and repairs with the kit platform's RC script and
extracted with the platform's rules alone. The script gives Via1 to Via4
2 ohm a cut (the technology LEF gives 20, TopVia1 4 and TopVia2 2.2), gives
TopMetal1 no value, and its wire resistance is up to five times the rules'.
The flow's extraction kept the script's cut resistance and did not apply the
corners' capacitance scale. Sign-off extracts with the kit's rules, sets each
cut to the LEF's resistance, and scales capacitance by 1.12 at the slow corner
and 0.88 at the fast one, resistance nominal.

flow/rc.tcl, written by scripts/derive_rc.py (make rc, checked by make
rc-check), now holds each layer's wire resistance and capacitance from the
rules and each cut's resistance from the LEF; flow/parasitics.tcl sets them
for both corners and extracts as sign-off does. The flow also read the kit's
later revision of the cell Liberty, whose pin capacitance ranges made hold
about 12 ps and setup about 40 ps worse than sign-off's reading of the kit
platform's Liberty; it now reads the platform's.

Before: the layout of signoff-3 (commit bc012d7), the flow's extraction read
by the clock report and the route stage's last timing, against sign-off's run.
After: the layout of trial build lead3 (commits up to 4471ed2), the flow's
clock report and make final-timing, against ``signoff run --only
slack,electrical,clocks`` on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - before, flow / sign-off
     - after, flow / sign-off
     - bar
   * - clk_dsp insertion, slow
     - 2.354 / 2.928 ns (-19.6%)
     - 2.316 / 2.316 ns (0.0%)
     - 3%
   * - clk_dsp insertion, fast
     - 1.008 / 1.212 ns (-16.8%)
     - 1.056 / 1.056 ns (0.0%)
     - 3%
   * - worst setup, func, slow
     - +0.558 / +0.561 ns
     - +0.603 / +0.623 ns (20 ps)
     - 50 ps
   * - worst setup, func, fast
     - not recorded
     - +3.419 / +3.433 ns (14 ps)
     - 50 ps
   * - worst hold, func, slow
     - +0.198 / not recorded
     - +0.194 / +0.194 ns (0.5 ps)
     - 10 ps
   * - worst hold, func, fast
     - +0.051 / +0.062 ns (11 ps)
     - +0.049 / +0.050 ns (1.1 ps)
     - 10 ps

The extraction is now the same computation as sign-off's, so the clock
figures agree to the picosecond; the hand-off SPEF of both corners equals
sign-off's but for its date line. The remaining setup difference comes from
the session: the flow reads the tool's own database, sign-off a database
written from the DEF. Figures on the released layout are in the release run's
record.
