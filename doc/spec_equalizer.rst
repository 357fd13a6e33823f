Resampler and equalizer arithmetic
==================================

The equalizer region takes the eight canceller residuals of each sample set,
resamples them with a cubic Farrow interpolator, and runs an eight-channel
decision-feedback equalizer at two resampled samples a symbol. All arithmetic
is two's complement integer arithmetic. Two operations recur:

- rounding by s bits, written rnd(x, s), adds 2^(s-1) and then shifts right
  arithmetically by s bits (round half up);
- saturation to n bits, written sat_n(x), limits x to the range
  -2^(n-1) to 2^(n-1) - 1.

A complex word is {re[15:0], im[15:0]}. Products are exact, and every sum is
wide enough that it never overflows, so rounding and saturation happen only
where this section says.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - value
   * - residual x, resampled sample u, soft symbol z
     - 16 + 16
     - integer / 2^15
   * - feedforward coefficient w, feedback coefficient f
     - 16 + 16
     - integer / 2^14, range -2 to 2
   * - decision d
     - 1 + 1 sign bits
     - ±8,192 ± 8,192j, that is ±0.25 ± 0.25j
   * - error e
     - 16 + 16
     - integer / 2^15
   * - resampler phase p
     - 26, unsigned
     - integer / 2^24 input sample periods
   * - interpolation point mu
     - 15, unsigned
     - integer / 2^15
   * - equalizer accumulator
     - 40 + 40
     - integer / 2^29

Resampler
---------

Each sample set n writes its residual x_h[n] into the history of channel h,
which holds x_h[n-3] to x_h[n]. The resampled samples of set n lie between
x_h[n-2] and x_h[n-1], so the resampler delays the signal by two input
samples. The phase p places them, and the signed field RATE (rate, 24 bits)
sets their spacing to 1 + rate × 2^-24 input sample periods. A signal that
arrives time-scaled by 1 + delta is restored by rate = -delta × 2^24. After
the history is written, set n runs:

1. while p < 2^24: take mu = p[23:9], interpolate all eight channels at mu,
   push the results into the delay line, and add 2^24 + rate to p;
2. subtract 2^24 from p.

A set therefore gives one resampled sample, or none or two when p crosses an
integer. The count over many sets is 1 / (1 + rate × 2^-24) a set.

Each channel and component is interpolated alone, from x0 = x[n-3],
x1 = x[n-2], x2 = x[n-1] and x3 = x[n], as a Lagrange cubic at the point
1 + mu on the nodes 0 to 3. The polynomial is evaluated six times scaled by
Horner's rule and then divided by six:

.. list-table::
   :header-rows: 1

   * - step
     - value
     - width
   * - a3
     - (x3 - x0) + 3 (x1 - x2)
     - 19
   * - a2
     - 3 (x0 + x2) - 6 x1
     - 20
   * - a1
     - 6 x2 - 2 x0 - 3 x1 - x3
     - 20
   * - v2
     - a2 + rnd(a3 × mu, 15)
     - 20
   * - v1
     - a1 + rnd(v2 × mu, 15)
     - 20
   * - y6
     - rnd(v1 × mu, 15)
     - 20
   * - u
     - sat_16(x1 + rnd(y6 × 21,845, 17))
     - 16

The bounds of the Lagrange weights keep v2, v1 and y6 inside 20 bits for any
input and mu. At mu = 0 the output equals x1 exactly. The constant 21,845 is
2^17 / 6 rounded down, so the output is within 1.6 LSB of the exact cubic.

Equalizer
---------

The delay line holds the last eight resampled samples of each channel,
u_h,k for k = 0 (newest) to 7. Every second resampled sample, counted from
the clear (the second, fourth and so on), produces one soft symbol. Its
filter sums 64 feedforward and 16 feedback products:

.. code-block:: text

   z = sum over h = 0..7, k = 0..7 of conj(w_h,k) u_h,k
     - sum over j = 1..16 of conj(f_j) d_j

where d_j is the decision j symbols before. Each product conj(c) v is
formed as (c_re v_re + c_im v_im) + j (c_re v_im - c_im v_re). The feedback
products use the negated decision -d_j as v, so that both sums share one
accumulator. The soft symbol is z = sat_16(rnd(sum, 14)) in each component,
and out_data is {z_re, z_im}.

The decision takes the sign of each component: d_re = 8,192 when
z_re >= 0 and -8,192 otherwise, and likewise for d_im. The error is
e = sat_16(d - z) in each component.

When CONTROL.eq_adapt_en is 1, every coefficient is updated by LMS after
the filter, with s = EQ.eq_mu_shift:

.. code-block:: text

   q_re = v_re e_re + v_im e_im
   q_im = v_im e_re - v_re e_im
   c    = sat_16(c + rnd(q, 16 + s))     (each component)

with v = u_h,k for w_h,k and v = -d_j for f_j. This is the usual complex LMS
step w = w + 2^-s u conj(e), and its feedback form f = f - 2^-s d conj(e).
An update of less than half an LSB rounds to zero, so adaptation stops once
abs(v) abs(e) 2^-s falls below 2^-15 in these units. The
decision of the symbol then enters the feedback history as d_1. When
eq_adapt_en is 0 the filter, decision and feedback history run and no
coefficient changes.

The coefficients after a clear set the filter's starting gain, which depends
on the release (section Clear and initial state). In releases 1.2 and 1.2-hs the filter
starts at twice the mean of the eight channels, so a signal of about 4,096
per component on every channel gives soft symbols at the decision amplitude.
Releases 1.0, 1.1 and 1.1-lp start at the mean, which needs about 8,192. The
coefficient range covers signals down to about 512 per component on every
channel. The LMS step grows with the square of the signal level, so
eq_mu_shift follows the level: with about 4,000 per component,
eq_mu_shift = 7 converges in about 1,000 symbols.

Clear and initial state
-----------------------

A clear writes every word of u_eqs and sets the state registers:

.. list-table::
   :header-rows: 1

   * - state
     - after a clear
   * - history and delay line
     - 0
   * - feedforward coefficients
     - w_h,3 on each channel by release, as below, all others 0
   * - feedback coefficients
     - 0
   * - decision history
     - +8,192 + 8,192j in every position
   * - phase p, symbol count, history and delay pointers
     - 0

Only the centre coefficient differs between releases:

.. list-table::
   :header-rows: 1

   * - release
     - w_h,3 after a clear
     - starting gain
     - signal for symbols at the decision amplitude
     - signal that saturates the first soft symbols
   * - 1.0, 1.1, 1.1-lp
     - 2,048 + 0j (0.125)
     - mean of the eight channels
     - about 8,192 per component
     - none
   * - 1.2, 1.2-hs
     - 4,096 + 0j (0.25)
     - twice the mean of the eight channels
     - about 4,096 per component
     - about 16,384 per component on every channel

With these values the feedback sum is 0, and the first soft symbols are
rnd(w_h,3 (u_0,3 + ... + u_7,3), 14) in each component, saturated to 16
bits. With 2,048 that is the mean over the channels of each channel's sample
three positions back, which always fits 16 bits. With 4,096 it is twice that
mean, and a signal of 16,384 per component on every channel gives 32,768,
which saturates to 32,767. The error of a saturated symbol still has the
right sign, and LMS lowers the gain when eq_adapt_en is 1.

Residual output
---------------

When CONTROL.out_residual is 1, each sample set writes its residuals into the
history as usual and then sends them to the output unchanged, in hydrophone
order 0 to 7. The phase, delay line, coefficients, decisions and symbol count
do not change. Because the history is written in residual mode, interpolation
resumes at once on the last four sets when out_residual returns to 0.

u_eqs contents
--------------

.. list-table::
   :header-rows: 1

   * - addresses
     - contents
   * - 0x00 to 0x3F
     - w_h,k at 8h + k
   * - 0x40 to 0x7F
     - delay line of channel h at 0x40 + 8h + slot
   * - 0x80 to 0x8F
     - f_j at 0x80 + j - 1
   * - 0xA0 to 0xBF
     - history of channel h at 0xA0 + 4h + slot
   * - 0x90 to 0x9F, 0xC0 to 0xFF
     - unused, written 0 by a clear

The delay line and history are rings with a common slot pointer for all
channels. The delay pointer advances before each resampled sample is
written, so u_h,k lies in slot (pointer - k) mod 8. The history pointer
advances after each sample set, so x[n] lies in slot (pointer) mod 4 while set
n is processed.

Processing time
---------------

The region works on one sample set at a time, after the canceller has
written the set's eight residuals, and the resampler and equalizer share
u_eqs in turn. The equalizer reads each coefficient and delay word once for
the filter and once more for the update, so it runs at the memory's rate of
one access a cycle.

.. list-table::
   :header-rows: 1

   * - work
     - clk_dsp cycles
   * - resampled sample, eight channels
     - 80
   * - soft symbol, filter and decision
     - 167
   * - LMS update of 80 coefficients
     - 244
   * - longest set: two resampled samples and an adapted symbol
     - 574
   * - set in residual mode
     - 11
   * - clear, one word a cycle
     - 256
