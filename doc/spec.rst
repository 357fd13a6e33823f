Canceller arithmetic
====================

The canceller subtracts from each hydrophone a 256-tap estimate of the
projector's leakage and adapts the taps by dichotomous coordinate descent
(DCD) on the normal equations R h = beta. R is the Toeplitz correlation
matrix of the reference, held as one lag vector, and beta is kept as a
residual correlation vector r per hydrophone. All arithmetic is two's
complement integer arithmetic with the operations below:

- rnd(x, s) adds 2^(s-1) and shifts right arithmetically by s bits (round
  half up), with rnd(x, 0) = x;
- sat_n(x) limits x to the range -2^(n-1) to 2^(n-1) - 1;
- shift(v, m) is v * 2^m for m >= 0 and v shifted right arithmetically by -m
  bits (rounded toward minus infinity) for m < 0;
- conj(a) b of complex a and b is (a_re b_re + a_im b_im) + j (a_re b_im -
  a_im b_re), exact.

Sums are wide enough that they never overflow, so rounding and saturation
happen only where this section says.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - value
     - memory
   * - hydrophone sample d, reference sample x, residual e
     - 16 + 16
     - integer / 2^15
     - x history in u_ref
   * - tap h
     - 16 + 16
     - integer / 2^15
     - u_tap0, u_tap1
   * - lag l_j, j = 0 to 255
     - 16 + 16
     - sum of conj(x[n-j]) x[n] / 2^23, exponentially weighted
     - u_ref
   * - residual correlation r_k, k = 0 to 255
     - 24 + 24
     - sum of conj(e) x[n-k] / 2^15, exponentially weighted
     - u_res0 to u_res5
   * - FIR accumulator
     - 41 + 41
     - integer / 2^15
     - MAC lane

Word j of u_ref holds {x[n-j] re, x[n-j] im, l_j re, l_j im}, 16 bits each,
most significant first. Word k of u_tap0 holds tap k of hydrophones 0 and 1
(address k) or 4 and 5 (address 256 + k), and u_tap1 likewise for
hydrophones 2 and 3 or 6 and 7, as {h_a re, h_a im, h_b re, h_b im} with the
lower hydrophone first. Row g*256 + k of the residual memories holds r_k of
hydrophones 4g to 4g+3. Entry i of the group takes bits 48i to 48i+47 of the
192-bit row, {re[23:0], im[23:0]} with re in the upper half, and the row is
split over u_res0 (bits 31:0) to u_res5 (bits 191:160).

The forgetting factor is 1 - 2^-L with L = lambda_shift. Forgetting uses
the rounded term rnd(v, L), so that a small lag or residual entry decays to
zero instead of drifting. A truncated term (v >>> L) never decays a positive
value below 2^L, and its bias of about 2^(L-1) on every lag adds a
full-rank error to R that stops convergence.

Reference pass
--------------

The new reference sample x[n] enters the history at word 0 and every older
sample moves one word up, so word j holds x[n-j]. Each lag is then updated
with the new history:

  l_j = sat_16(l_j - rnd(l_j, L) + rnd(conj(x[n-j]) x[n], 23))

for the real and imaginary part separately. l_0 is real, and Im l_0 stays 0.

FIR and residual
----------------

For each hydrophone i:

  acc = 2^14 + sum over k of conj(h_i[k]) x[n-k]

  y = acc >>> 15

  e_i = sat_16(d_i - y)

with the real and imaginary parts computed separately. The canceller always
adapts with this e_i. The residual sent to the equalizer region is e_i when
CONTROL.cancel_en is 1 and d_i when it is 0.

Correlation
-----------

For each hydrophone i and every k, with e_i of the same sample:

  r_i[k] = sat_24(r_i[k] - rnd(r_i[k], L) + rnd(conj(e_i) x[n-k], 15))

This is beta of the DCD-RLS recursion. The correlation update runs for every
set, also when no update is made, so that r stays the residual of the
current taps.

Correlation matrix
------------------

Entry (k, p) of R is E[x[n-k] conj(x[n-p])]:

  R[k][p] = conj(l_(k-p)) for k >= p, and l_(p-k) for k < p.

Column p is therefore the lag vector read outward from p, conjugated on and
below the diagonal. With x[n] = j^n, l_1 = j, and raising the real part of
tap 0 by a changes conj(e) x[n-1] by -a conj(l_1) = +ja, which is
entry 1 of column 0 times -a. Subtracting l_(k-p) below the diagonal instead
would change it by -ja, and the taps diverge on any reference whose spectrum
is not symmetric about 0 Hz.

DCD update
----------

The hydrophones form two groups, g = 0 (hydrophones 0 to 3) and g = 1
(hydrophones 4 to 7). A set makes U updates of each group, in the order
group 0, group 1, group 0, and so on:

- U = DCD.nu when CONTROL.adapt_en is 1, step_bits is not 0 and
  Re l_0 >= LAG_FLOOR;
- U = 0 otherwise (lag floor, see below).

One update of group g does the following, with R_pp = Re l_0:

1. Coordinate. p is the index k with the largest value of
   max(abs(Re r_i[k]), abs(Im r_i[k])) over the four hydrophones of the
   group. On a tie the lowest k is taken.
2. Steps. The real and imaginary part of each hydrophone's tap p are
   separate coordinates, eight in all. For a part with value v = Re r_i[p]
   (or Im r_i[p]), the candidate exponents are t = step_exp, step_exp - 1,
   down to step_exp - B + 1 with B = min(step_bits, step_exp + 1). The part
   takes the first candidate that passes

     T_t = shift(R_pp, t - 7) >= 1 and 2 abs(v) > T_t

   and then moves by a = 2^t tap LSBs with the sign of v. A part that passes
   no candidate is not changed. Steps below one tap LSB are never tried.
3. Taps. h_i[p] re = sat_16(h_i[p] re + s_re 2^t_re), and likewise for the
   imaginary part with s_im and t_im.
4. Residuals. For every k, with l = l_abs(k-p) and sigma = -1 for k >= p
   and +1 for k < p (the conjugate of R[k][p]):

     Re r_i[k] = sat_24(Re r_i[k] - s_re shift(Re l, t_re - 7) + s_im sigma shift(Im l, t_im - 7))

     Im r_i[k] = sat_24(Im r_i[k] - s_re sigma shift(Im l, t_re - 7) - s_im shift(Re l, t_im - 7))

   where a term whose part took no step is 0. The signs are applied after
   the shift, so each shifted value is of the lag as stored.

Releases 1.0 to 1.2-hs depart from step 4 in an update that another update
of the same set follows. They take sigma for rows 254 and 255 from the next
update's coordinate, so row 254 gets the wrong sign whenever exactly one of
the two coordinates is 255. Release 1.3 follows step 4 in every row.

The shift of -7 aligns the units: a tap step of 2^t LSBs (2^(t-15)) times a
lag of 2^23 product units gives 2^(t+8) product units, which are 2^(t-7)
residual LSBs at 2^15 product units each. The test 2 abs(v) > T_t is the
condition abs(v) > a R_pp / 2 under which the step lowers the quadratic
cost. On entry p itself the update subtracts exactly s T_t from each stepped
part, so abs(Re r_i[p]) and abs(Im r_i[p]) fall strictly at every step and
no update raises the cost. A joint complex step, tested on abs(r_p), can
raise it: with R_pp = 1 and r_p = 0.75 + 0.05j a step of 1 + j raises the
cost by 0.4 and toggles for ever. The rule above takes 1 on the real part
and 1/16 on the imaginary part, and the following updates take 1/4 and
smaller steps of decreasing size.

A candidate with T_t = 0 is not taken, because it would change the tap and
leave the residual as it was, so the same coordinate would step again at
every update.

Lag floor
---------

No tap is updated in a set whose Re l_0, after the reference pass, is below
LAG_FLOOR. With a quiet reference the lag products round to zero. R_pp is
then far below its true value, every test passes at the largest step, and
the same tap runs away. A reference at 1/32 of full scale (constant
envelope, amplitude 1,024) leaves l_0 at 0 with the scaling above, and the
default floor of 16 holds every tap.

Ranges
------

With mean reference power P = E[abs(x)^2] in squared LSBs, the lag 0
settles at P 2^(L-23) and each sample adds about P 2^-23. A reference at
-6 dBFS (P = 2^28) gives:

.. list-table::
   :header-rows: 1

   * - L
     - l_0
     - added per sample
     - remark
   * - 7
     - 4,096
     - 32
     - too short a window for 256 taps (see Convergence)
   * - 8
     - 8,192
     - 32
     -
   * - 9
     - 16,384
     - 32
     - default, and used by the convergence check
   * - 10
     - 32,767
     - 32
     - saturated; needs a reference below -6 dBFS

l_0 saturates when P 2^(L-23) reaches 2^15. Lags lose precision when a
sample adds less than a few LSBs, below about -15 dBFS, and round to zero
below about -24 dBFS for a constant-envelope reference. The residual
correlation with no taps settles at about E[conj(d) x] 2^(L-15), which stays
within 24 bits for L <= 9 with hydrophone and reference at -6 dBFS and full
correlation.

Convergence
-----------

The exponential window must be longer than the filter: with 256 taps the
Toeplitz R differs from the windowed sample correlation by too much for
L = 7, even in floating point, and the residual does not fall. L = 8 and
more converge. The reference model is checked on the following cases:

.. list-table::
   :header-rows: 1

   * - case
     - settings
     - result required
   * - R_pp = 1, r_p = 0.75 + 0.05j in units of the largest step
     - step_exp 7, step_bits 12
     - real step 1, imaginary step 1/16, then steps of decreasing size;
       no update raises the cost
   * - x[n] = j^n
     - L = 4
     - column 0, entry 1 of R equals conj(l_1)
   * - fixed 256-tap leakage on all eight hydrophones (distinct taps,
       decay e^(-k/40), norm 0.6); complex AR(1) reference with pole
       0.8 e^(j pi/3) at -6 dBFS; 2,000 sets
     - L = 9, nu = 2, step_exp 10, step_bits 12
     - residual power falls by at least 20 dB; no update raises the cost
   * - the same leakage, constant-envelope reference at 1/32 of full scale
     - L = 9, nu = 3, floor 16
     - l_0 stays under the floor and every tap holds at 0

Pass schedule
=============

Set framing
-----------

A set is the nine words of one sample, hydrophones 0 to 7 and then the
projector reference (channel 8). The words are read from the sample FIFO
into a staging buffer one a cycle. A word with the expected channel is
stored, and channel 8 completes the set. Any other word ends the partial set
as the interface specification describes: channel 0 starts a new set, and
any other channel is discarded with every word after it up to the next
channel 0 (Interface, section Samples). A word other than channel 0 that arrives when no set is in
progress is treated the same way. Each discarded partial set, and each such
run of stray words, adds one to DROPPED_SETS, which saturates at 65,535. A
FIFO clear discards the partial set, counted once if a set was in progress,
and returns the framing to its state after reset.

A complete set waits in the staging buffer until the canceller is free. It
is then copied to the working registers in one cycle, and the staging buffer
takes the next set while the canceller processes this one.

Passes
------

The reference memory has one port and every pass reads it once a cycle, so
the passes run one after another. The passes of one set are:

.. list-table::
   :header-rows: 1

   * - pass
     - regions
     - count
     - cycles each
   * - take: the set is copied from the staging buffer
     - filter
     - 1
     - 1
   * - reference: word j read in cycle 2j and written back five cycles
       later with x[n-j] and the new l_j
     - filter
     - 1
     - 516
   * - FIR: MAC_LANES hydrophones in lockstep, history and taps read once
       a cycle, then e of each
     - filter
     - R = ceil(8 / MAC_LANES)
     - 256
   * - correlation: two hydrophones of one group, rows written with bit
       masks; the second pass of a group also finds p
     - filter, update
     - 4
     - 256, and 2 more after the last
   * - DCD update of one group: read row p, B cycles of step search, then
       one row a cycle with lag abs(k-p); tap p is read after the last row
       and written with it
     - filter, update
     - 2U
     - 257 + B

B = min(step_bits, step_exp + 1) is the number of candidate steps. The
passes follow each other without a gap, because each pass reads only rows
that the passes before it have written. A MAC lane takes hydrophone
r MAC_LANES + l in FIR round r. With three lanes a correlation pass still
covers two hydrophones, since a pass must stay inside one residual group.

Cycle count
-----------

CYCLES.last counts the clk_dsp cycles from the take cycle to the cycle of
the set's last memory write, both included. The last write is the tap write
of the last update, which falls in the same cycle as the last residual
write, or the last residual write of the correlation passes when U = 0. It
comes five cycles after the last row is issued, so

  CYCLES.last = 1548 + 256 R + 2 U (257 + B)

.. list-table::
   :header-rows: 1

   * - MAC_LANES
     - U = 0
     - U = 1
     - U = 2
     - U = 3
   * - 2, B = 11 (reset values)
     - 2,572
     - 3,108
     - 3,644
     - 4,180
   * - 2, B = 15 (largest)
     - 2,572
     - 3,116
     - 3,660
     - 4,204
   * - 3, B = 11
     - 2,316
     - 2,852
     - 3,388
     - 3,924
   * - 3, B = 15
     - 2,316
     - 2,860
     - 3,404
     - 3,948

CYCLES.largest holds the largest value since reset or, from release 1.1,
since its last clear (Interface, section Counter clear). Both saturate at
8,191.
Six cycles after the set's last row is issued the pipeline is empty and the
set is counted in SETS. When the equalizer region is idle the handoff that
follows takes eleven cycles (one to see the region idle, eight residual
writes and two cycles of start), and the sequencer is idle in the cycle after
it. A set that waits in the staging buffer is taken in the next cycle, 14
cycles after the last memory write of the set before it and CYCLES.last + 13
cycles after that set's take. The largest count, 4,204 cycles, is within the
specification's limit of 4,500 cycles, and a set with its drain and handoff
ends well inside the sample period of 4,917 cycles.

Handoff to the equalizer region
-------------------------------

After the set's last write, the eight residuals are written into the
equalizer region one a cycle, in hydrophone order, with clk_equalizer open.
start is asserted for one cycle after the eighth word. The sequencer keeps
clk_equalizer open while the equalizer region reports busy, and the next
handoff waits until it is idle. In residual output mode the equalizer region
passes the residuals to the symbol FIFO itself.

Region clocks
-------------

A region's gate opens one cycle before the region's first active edge, and
each pass opens every region whose memories or registers it touches. The
filter region (MAC lanes, working registers, u_ref, u_tap0, u_tap1) is open
from the take cycle until the pipeline is empty, six cycles after the last
row is issued. The update region (update lanes, DCD control, u_res0 to
u_res5) is open over the same span from the first correlation pass. The
memory command registers sit in their region and return to idle at the
last access, so no access is left pending when a gate closes. Every memory
access happens with its region's gate open, and assertions in the RTL check
it at every clk_dsp edge.

Reset
-----

rst_dsp_n returns the sequencer, the staging buffer, the counters (with
STATUS.clears from release 1.1) and the canceller's control registers to
their reset state. Memory contents survive a reset, so after rst_dsp_n the
sequencer writes zero to every word of u_ref, u_tap0, u_tap1 and u_res0 to
u_res5 (512 cycles, with the filter and update regions open) and starts
the equalizer region's clear of u_eqs at the same time. The clear takes
about 520 cycles. The sequencer then waits for one settings transfer and
only then reads the sample FIFO.

Boundary
--------

A boundary is a clk_dsp cycle in which no set is being processed (from the
cycle it is taken to the end of its handoff), no clear is running and the
equalizer region is idle. The settings transfer loads the shadows only at a
boundary, so a set is processed with one set of values throughout. The
boundary recurs even when no complete set arrives.

The counter clears of release 1.1 act in the load cycle too. A set is counted
in SETS and CYCLES in the last cycle of its drain, which is never a
boundary, so a clear of SETS or CYCLES.largest never meets a set count in its
own cycle.
