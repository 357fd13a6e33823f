Design review
=============

The plan was reviewed against the requirements before design work, and again
later, by reviewers who had no part in it. Each finding below gives the
failing case, its severity, the fix taken into the plan, and the test or run
that covers it. Cases DR-11 to DR-14 come from the second review, DR-15
and DR-16 from the review of release 1.1, the counter clear, DR-17 to
DR-19 from the review of release 1.1-lp, the power derivative, DR-20 to
DR-23 from the review of release 1.2, the equalizer's start gain made in the
metal layers, and DR-24 to DR-26 from the review of release 1.2-hs, the
130 MHz speed grade.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - high
     - Taking the largest b gives the smallest step, so a tap of 0.25 needs
       thousands of updates. A joint complex step overshoots instead: with
       R_pp = 1 and beta_p = 0.75 + 0.05j the step 1 + j raises the cost and
       the tap toggles.
     - Real and imaginary parts are separate coordinates. Each takes the
       largest step that passes its own test abs(Re beta_p) > a R_pp / 2.
     - Model check of the directed case and of a 256-tap leakage on all
       eight hydrophones; bench workload against the model.
   * - DR-2
     - medium
     - Settings shadows inside a gated region see no clock at the sample
       boundary, so an acknowledged write never takes effect. DCD sweeps also
       touch filter-region memories.
     - Shadows are ungated beside the sequencer. Each pass opens every region
       whose memories or registers it touches.
     - Bench settings run (each field written at random points); assertion
       that every memory access happens with its region's gate open.
   * - DR-3
     - high
     - With channels in any order there is no set boundary. A dsp reset in
       mid-set mixes two samples in every later set.
     - Channels arrive in the fixed order 0 to 8. A word out of order, a
       repeat or a FIFO clear drops the partial set and counts it. Each FIFO
       side is cleared from the other through a synchronizer.
     - Bench framing run: rst_fe_n and rst_dsp_n at each of the nine word
       positions, later sets against the model; sign-off crossing check.
   * - DR-4
     - medium
     - After a dsp reset the shadows hold reset values while the register
       port reads back the written ones. A register reset during a load can
       split a field.
     - The whole register set is carried again at the next boundary after
       either reset. The far side of the handshake is cleared through a
       synchronizer.
     - Bench reset runs: non-default settings, each reset alone in mid-traffic,
       readback against the behaviour in effect.
   * - DR-5
     - medium
     - Recording-bus stages held in reset lose the first two words after
       every release.
     - The stages have no reset. The output is forced to 0 by the
       synchronized reset at the east stage.
     - Every bench run checks rec_out cycle by cycle; the resets run releases
       rst_rec_n at five phases. RTL, and both netlists in the sign-off's
       gate-level runs.
   * - DR-6
     - medium
     - A clk_dsp counter read directly from clk_reg can return a torn value
       when several bits change.
     - Status crosses as a snapshot carried by the settings handshake.
     - Sign-off crossing check; bench run that stalls sym_ready and reads
       DROPPED_SYMBOLS at random phases, never decreasing.
   * - DR-7
     - high
     - fe_fifo in a 72.6 um pocket above u_ref is over 100% dense.
     - The pocket is about 150 um tall and u_ref moves down.
     - Floorplan and global placement: the pocket holds fe_fifo at 46%
       density, and global routing leaves no overflow on the full tracks
       (run signoff-3).
   * - DR-8
     - medium
     - SRAM input hold is about 1.0 ns at the slow corner and 0.4 ns at the
       fast corner, so register-to-SRAM hold fails at both.
     - SRAM clock pins are balanced with their region's registers, and each
       data, mask and address input gets a delay cell, counted in the area.
     - Hold after the clock tree at both corners on every SRAM input (0.1 ns
       margin, about 700 delay cells), then the sign-off hold items.
   * - DR-9
     - medium
     - Sized from synthesized cells, utilization reaches about 53% once clock,
       scan-enable, port and hold buffers are added.
     - The outline is sized from the routed cell area and fixed at RTL freeze.
     - The floorplan check on the placed design, and the sign-off's
       utilisation figure on the routed one (51.97%, run signoff-3).
   * - DR-10
     - medium
     - u_eqs lies outside the macro strips, so straps placed only over the
       strips leave its supply pins floating.
     - Metal5 straps over every macro found by query.
     - check_power_grid on VDD and VSS in the flow; the sign-off's macros,
       grid and ir checks.
   * - DR-11
     - high
     - With x[n] = j^n, lag 1 = j. Raising tap 0 by a changes e* x[n-1] by
       -a conj(lag 1). Subtracting lag(k-p) below the diagonal adds error to
       the residuals, and references with a symmetric spectrum hide it.
     - The FIR is y = sum conj(h[k]) x[n-k]. Column p of R is conj(lag(k-p))
       below the diagonal and lag(p-k) above it.
     - Model check with a reference of asymmetric spectrum; bench workload
       bit-exact against the model.
   * - DR-12
     - high
     - A quiet reference leaves lag 0 rounded to 0. The step test still passes
       at the largest step, the column is zero, and the same tap runs away.
     - No tap update while the real part of lag 0 is below LAG_FLOOR.
     - Model check with a reference at 1/32 of full scale; bench run against
       the model.
   * - DR-13
     - medium
     - Recording words sampled while the synchronized reset is still asserted
       reach rec_out after release.
     - The output mask is released two clk_rec cycles after the synchronized
       reset, in step with the data. Assertion stays immediate.
     - Bench recording-bus run: words sampled during reset never appear.
   * - DR-14
     - medium
     - If settings and status cross only at the start or end of a processed
       set, a front end that never completes a set freezes both.
     - A boundary is any clk_dsp cycle with no set being processed, no clear
       running and the equalizer region idle. The handshake runs then.
     - Bench run that sends channels 0 to 7 only: DROPPED_SETS is visible and
       grows, and a settings write is loaded.
   * - DR-15
     - high
     - Release 1.1, counter clear. Transfers run back to back at every
       boundary, about one each 200 ns, so the snapshot of the transfer that
       cleared the counters is replaced within a few clk_reg cycles by one
       with the counts after the clear. A host that reads the counters before
       the clear loses the events between that read and the clear.
     - When a transfer that carried a clear completes, the cleared fields of
       its snapshot are copied into the CLEARED registers (0x18 to 0x1B) on
       clk_reg, which later transfers leave alone. The host waits for
       STATUS.pending to fall and STATUS.clears to advance, then reads them.
     - Release 1.1 bench, clear_random run: 28 clears at random points, idle
       and under traffic, with partial sets and sym_ready stalls; the CLEARED
       values plus the present count equal the bench's own event count at
       every quiet point. The clears run covers each row of the outcome
       table. Fault eco1_clear_twice fails the clears run.
   * - DR-16
     - medium
     - Release 1.1, rst_reg_n in a clearing transfer. The clk_dsp side can
       load the offer, which has no reset, in the two or three cycles before
       the reset reaches it, or may already have loaded it. Had the
       specification said that such a clear is dropped, the host would clear
       again and lose the counts before the first clear without a sign.
     - The specification says that a clear whose transfer has started may
       act or not. STATUS.clears, which only rst_dsp_n resets, tells the host
       which happened.
     - Release 1.1 bench, clears run: rst_reg_n and rst_dsp_n swept over the
       clk_reg cycles from the start to past the completion of a clearing
       transfer; STATUS.clears and the counters agree with the bench's own
       count after each.
   * - DR-17
     - high
     - Release 1.1-lp, SRAM input hold. A residual write-data pin needs
       1.03 ns of hold at the slow corner and about 0.4 ns at the fast one.
       A path that just meets fast hold at 0.45 ns scales with the tree
       (2.319 / 1.069) to about 0.98 ns at slow, 0.1 ns short, so a row
       could be written with the next row's entry. A plan that kept delay
       cells only where the fast corner needed them misses this.
     - Each SRAM input gets its delay cells against the macro's hold at both
       corners at once, on the new tree's SRAM clock arrivals, and the
       sign-off times hold at both corners in both modes.
     - The tree stage's SRAM input hold at slow and fast (memory_input_hold_ns),
       and the sign-off's hold items of both modes at both corners. On the
       1.1-lp layout the tree stage placed 827 delay cells (857 in 1.1) and
       left 0.101 ns of memory input hold, and sign-off hold is +0.051 ns
       (run lp-signoff-3).
   * - DR-18
     - high
     - Release 1.1-lp, the inferred gate's stage. Registers that load only
       when an enable is true get an inferred gate, about 0.3 ns of cell.
       Hung on a leaf net like a register and left as an extra stage, they
       arrive about 0.3 ns after their region's other sinks: about 2.62 ns of
       insertion and up to 0.57 ns of skew on the 1.1 tree, and 0.14 ns less
       hold at fast into the group.
     - Each inferred gate is copied for every compact group of its
       registers and drives it in the place of a leaf buffer, moving up to
       the level that feeds the leaf where its registers would otherwise
       fall outside their region's range. After routing, the trim stage puts
       a delay cell ahead of a gate whose registers still arrive early and
       lifts one that arrives late. Insertion is budgeted at 2.75 ns and skew
       at 0.6 ns, and each gate's enable is timed to its own clock pin.
     - The project's clock report, with a row per inferred gate (clock pin
       arrival, its registers' range against the region's, enable slack at
       both corners); its case clock-report-inferred-case, an inferred gate
       left an extra stage, must fail it. On the 1.1-lp layout with the
       trim stage every gate's registers lie within 0.027 ns of their
       region's range, against the 0.05 ns allowed (runs/lp-2.rst).
   * - DR-19
     - medium
     - Release 1.1-lp, the power goal. 45.0 mW is what the stock trees drew.
       Sign-off already credits each region's closed cycles, so an inferred
       gate saves only while its region is open and its registers idle, and
       its own clock pin toggles in every open cycle. Shrinking the spine
       drivers alone gives back far less than the spines cost.
     - Before the first layout the 1.1 power is broken down by cell role,
       unit and region, each lever gets an estimated saving and an insertion
       cost, and gates stay only on register groups that the workload shows
       idle in most of their region's open cycles.
     - make signoff's power breakdown of every release (runs/power-1.rst),
       and the breakdown of each 1.1-lp layout against 1.1.
   * - DR-20
     - high
     - Release 1.2, the build of earlier releases. The copy of 1.1 is made
       from every patch in eco/, and 1.1-lp is laid out from that copy. With
       the patches of 1.2 beside those of 1.1, the next make signoff builds
       1.1 from the 1.2 RTL. The ECO stage then brings u_eqs DIN[27],
       DIN[28] and reg_rdata[1:0] into the 1.0 database as new cones, 1.1-lp
       reads VERSION 0x0102, and 1.2 starts from a 1.1 that no chip carries.
       Taken from the names of the patched files, the changed modules also
       leave reg_port out of the 1.2 reference, because VERSION changes in
       garonne_pkg.
     - The patches of 1.2 are in eco/1.2/ and are applied to a copy of the
       1.1 copy in build/garonne_sic_eco2. The copies of 1.1 and 1.1-lp keep
       only the patches of 1.1. The 1.2 reference takes eq_region, reg_port
       and the top level from the 1.2 synthesis, and sram_256x32 too, the
       wrapper of u_eqs, whose instance holds the last gates of the clear's
       write data after synthesis.
     - make signoff rebuilds 1.1 and 1.1-lp as released (eco2-base-check
       against the fingerprint of DR-23, lp-rebuild-check against the 1.1-lp
       layout of run signoff-7). eco2-reference-equivalence proves the 1.2
       reference equal to the 1.2 RTL, and its case eco2-reference-case
       fails on the 1.1 reference.
   * - DR-21
     - high
     - Release 1.2, the frozen layers. The router of a routed database moves
       neighbouring nets and clock wiring whatever their wire type. The 1.1
       ECO routed 1,000 existing nets and 806 new ones, and the sign-off
       counted 1,979 rerouted (run eco1-1). Clock pins in the equalizer band
       are reached through Via4 from Metal5 wiring, and a changed net that
       has Metal5 wiring cannot be cut there. Routed that way, a correct
       change fails the frozen layers.
     - The changed nets are routed alone on Metal2 to Metal4, in a session
       on the 1.1 layout with every other net held, and their wiring is
       joined into the patched layout. Nets are cut and joined only where
       they have no shape on Metal5 or above, and the stage stops if a
       change would need one. TopVia2 and TopMetal2 stay out of the frozen
       layers, because they hold no shape and routing.top_layer keeps them
       empty.
     - The frozen check of garonne_sic_eco2 with 1.1 as both start and
       final (make eco2-frozen-trial; the command refuses a final file equal
       to its start, so the final is the 1.1 layout written again by the
       layout tool), which passes with every figure at 0 (run eco2-1).
       eco2-upper-case, in which a table that cuts a net with Metal5 wires
       stops the stage. SIGNOFF PASS of 1.2 with cells added, removed,
       resized and moved at 0 and nets rerouted equal to the stage's list of
       changed nets (run eco2-1, run signoff-9 and its release run release-7).
   * - DR-22
     - medium
     - Release 1.2, the documents. With the constants changed only in a
       patched copy, Resampler and equalizer arithmetic would still give
       w_h,3 = 2,048, a filter that starts at the mean of the channels and
       first soft symbols at that mean, and Interface would give VERSION as
       0x0101 only. At 4,096 the filter starts at twice the mean, and a
       signal of 8,192 per component gives first soft symbols of 16,384.
     - The documents describe every release. Interface gives VERSION by
       release. Resampler and equalizer arithmetic gives the clear's initial
       state by release, with the starting gain, the first soft symbols and
       the level that saturates them. Integration has a section on 1.2 with
       the masks that it changes.
     - Bench on the 1.2 copy: VERSION and the first soft symbols after a
       clear against the model, both seen to fail on the 1.1 copy (run
       eco2-1). The two faults of the 1.2 configuration must each fail the
       bench.
   * - DR-23
     - medium
     - Release 1.2, its base. The frozen start and the mask comparison both
       use the 1.1 layout that the same make signoff has just rebuilt. A
       rebuild that drifts, after a tool update, a flow edit or the case of
       DR-20, makes base_layers compare 1.2 with a 1.1 that no chip carries,
       and pass.
     - A fingerprint of release 1.1's final layout (its placed cells and the
       shapes of each GDS layer) is committed, and the 1.2 stage stops when
       the rebuilt 1.1 does not match it.
     - eco2-base-check in make signoff, and its faulty case eco2-base-case,
       in which a 1.1 layout with one cell moved stops the stage.
   * - DR-24
     - high
     - Release 1.2-hs, the path that binds. The plan aimed a clock lead at
       the SRAM reads, taking release 1.1's worst slack of +0.623 ns as a
       read path, but nothing recorded which class that endpoint is. If it is
       logic, it is 0.14 ns short at 7.692 ns whatever the lead, and so is
       every endpoint of 1.1 below +0.76 ns, while the lead still costs the
       read registers' fan-out.
     - The released 1.1 layout is timed first with the sign-off's parasitics
       and the grade's constraints, and its failing endpoints are tabulated
       by class, then synthesis and a placement at 7.692 ns. A lead is sized
       only where a read path is shown short. A logic class left more than
       about 0.3 ns short is the grade's limit, and a pipeline stage for it a
       reviewed patch of the grade's own RTL.
     - Run hs-1: the 22 failing endpoints of 1.1 at 7.692 ns are all reads
       of u_res2 to u_res5, and no logic class of the first placement comes
       within 0.12 ns of failing; the grade's sign-off slack by class. Run
       signoff-10 gives the same sign-off slack at the release commit.
   * - DR-25
     - medium
     - Release 1.2-hs, the size of the lead. A lead of 0.25 ns against a
       0.14 ns shortfall leaves 0.11 ns, while leaf arrivals at placement
       were off by up to 100 ps at slow, flow and sign-off slack differ by
       20 ps, and a lead built by delaying the read registers is credited at
       0.95 of its delay: about 35 ps short at sign-off in the worst case.
     - L is the setup check's clock term after common-path credit, sized per
       memory to its read path's shortfall plus a margin of at least 50 ps
       on global-route timing (0.10 ns), confirmed on routed extraction, and
       taken off the memory's branch at its read registers' own spine tap.
     - The clock report's lead and read slack per memory at both corners;
       the sign-off's setup on every read endpoint (runs hs-1 and
       signoff-10).
   * - DR-26
     - medium
     - Release 1.2-hs, leads where none is needed. u_ref and u_eqs access in
       5.02 to 5.46 ns at slow, over 1 ns faster than the tap and residual
       memories, so their reads keep over 1 ns at 7.692 ns. A lead on u_ref
       only costs ref_rdata, which feeds the MAC operands and runs across the
       upper residual strip to the update lanes behind another regional
       gate.
     - The lead is set per memory from its own read slack. u_ref and u_eqs
       keep 1.1's rule, their clock pin inside their region's register range,
       unless the timing shows a need.
     - The clock report's lead per memory, which fails a lead on u_ref or
       u_eqs, with its faulty case; the sign-off's slack of the update
       lanes' endpoints at slow (runs hs-1 and signoff-10).

The review of release 1.2 worked through ordinary operation, resets and
limits, the metal-only method and the budgets, and found the following sound.
The value 4,096 fits the coefficient format, and with 32-bit products, 33-bit
sums and a 40-bit accumulator nothing overflows. The model's centre constant
and its vectors are the only other places that hold 2,048. The change fits in
the spare cells of one band. No register, clock net or scan chain changes, so
scan, the reset check and the clock targets are those of release 1.1.
Equivalence closes once reg_port is among the changed modules, because the
equalizer's multipliers are release 1.0's gates in both netlists.

The review of release 1.2-hs worked through ordinary operation at 130 MHz,
limits and mode changes, and the budgets, and found the following sound. A
sample period of 5,417 cycles leaves room for an update of at most 4,204
cycles at Nu = 3, and the RTL holds no frequency constant. The testbench
takes the clk_dsp period from its run options and times its windows in
cycles. The FIFO pointers and the toggle handshake do not depend on the
clock ratio. Skew of about 0.33 to 0.36 ns and insertion of at most 2.32 ns
with a lead on the tap and residual memories, the memory inputs' setup and
hold with the lead, the slow corner still binding, read-data hold at fast,
scan shift, the gate enables, the symbol ports, the resets, the equivalence
method and about 3,000 um2 of spares all fit their budgets. An earlier
memory clock eases the hold of the memory's inputs and costs their setup,
the reverse of what DR-8 said.
