Peer datapath arithmetic
========================

Each peer partition passes the samples of a window through three units on
clk_core: the interpolator (``tte_interp``), the correlator (``tte_corr``) and
the peak search (``tte_peak``). The interpolator and the correlator take one
sample per core cycle with a valid bit and never stall. The peak search starts
once the correlator has summed the last sample of the window. Every value below
is an integer in two's complement unless it is called unsigned. The Python
model in ``model/peer_model.py`` gives exactly the values that the RTL
registers hold, and ``model/gen_peer_vectors.py`` writes the test vectors from
it.

Shifts written ``>>`` are arithmetic and round toward minus infinity. To round
to nearest, half a unit is added before the shift, so exact halves round up.

Interpolator
------------

The interpolator is a cubic Lagrange fractional delay in Farrow form. It holds
the last four samples of the window, ``a`` (newest), ``b``, ``c`` and ``d``
(oldest), separately for I and Q. ``clear`` sets the history to zero, so the
first three outputs of a window use zeros for the samples before it. The output
lies ``mu`` of a sample after ``b``, which makes the delay through the
interpolator 1 + mu samples. With mu = 0 the output is ``b``, and mu = 0.5
delays by one and a half samples.

The steering value ``mu`` is srv_mu, an unsigned fraction of a sample in units
of 2^-16. The interpolator recodes it into registers every cycle and uses it in
three pipeline stages. The window control latches ``srv_mu`` with the window
command and holds the interpolator's mu for the whole window.

The coefficients are six times the Lagrange coefficients, so they are
integers:

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Value
     - Width (bits)
   * - C3
     - d - a + 3(b - c)
     - 19
   * - C2
     - 3(a + c - 2b)
     - 20
   * - C1
     - 3(2c - b) - (2a + d)
     - 20
   * - C0
     - 6b
     - 19

Horner's rule then evaluates six times the output, rounding to an integer
after each multiplication by mu:

.. list-table::
   :header-rows: 1

   * - Step
     - Value
     - Width (bits)
   * - H2
     - C2 + ((C3 mu + 2^15) >> 16)
     - 21
   * - H1
     - C1 + ((H2 mu + 2^15) >> 16)
     - 22
   * - H0
     - C0 + ((H1 mu + 2^15) >> 16)
     - 22
   * - Y
     - (H0 x 43691 + 2^17) >> 18
     - 20
   * - output
     - Y saturated to -32768 .. 32767
     - 16

The constant 43691 / 2^18 exceeds one sixth by exactly 2^-17 of its value.
Each step forms the whole sum before the shift, for example C3 mu + C2 x 2^16 +
2^15, in 38-bit two's complement, which holds it exactly. Mu is recoded into
nine radix-4 Booth digits, so a step has nine partial product rows and one row
that holds the coefficient, the rounding constant and the +1 of every negative
digit. Four levels of full adders reduce the ten rows to three, which are
registered. The next stage adds the three rows with one more level of full
adders and one carry-propagate adder and keeps the bits above the shift. The
multiplication by 43691 uses the nine rows of its set bits and a row for 2^17
in the same way. No stage holds more than a partial product array or one
carry-propagate add. The output saturates when the cubic overshoots full
scale, which takes an input near full scale with alternating signs.

.. list-table:: Interpolator pipeline
   :header-rows: 1

   * - Stage
     - Registers
   * - 1
     - sample history, shifted on ``in_valid``
   * - 2
     - partial sums of the coefficients
   * - 3
     - C3, C2, C1, C0
   * - 4
     - C3 mu + C2 x 2^16 + 2^15 as three carry-save rows, Booth digits of mu
   * - 5
     - H2
   * - 6
     - H2 mu + C1 x 2^16 + 2^15 as three rows
   * - 7
     - H1
   * - 8
     - H1 mu + C0 x 2^16 + 2^15 as three rows
   * - 9
     - H0
   * - 10
     - H0 x 43691 + 2^17 as three rows
   * - 11
     - Y
   * - 12
     - saturated output

``out_valid`` is high exactly INTERP_LATENCY = 12 cycles after the
``in_valid`` of the same sample. ``clear`` takes priority over ``in_valid``.
A sample offered in the cycle of ``clear`` is dropped, and the outputs still
in the pipeline are discarded.

Correlator
----------

Each entry of the 64-entry reference table is 8 bits, with signed 4-bit I in
[7:4] and signed 4-bit Q in [3:0]. Entry n of ``ref_table`` is in bits
[8n+7:8n]. Lane l (0 to LAGS - 1) correlates the interpolated samples
s[n] = a + jb of the window with the conjugate reference r[k] = c + jd:

.. list-table::
   :header-rows: 1

   * - Sum
     - Definition
   * - I of lag l
     - sum over n of (a c + b d), with k = n - l
   * - Q of lag l
     - sum over n of (b c - a d), with k = n - l

Only terms with 0 <= n - l < 64 are added, and a window has 63 + LAGS samples
(n = 0 to 62 + LAGS). A term is at most 2^19 in magnitude and a sum holds 64
terms, so a sum stays within -2^25 .. 2^25. Each lane therefore keeps its sums
in 27 bits, which never overflow, and ``lag_i`` and ``lag_q`` give them
sign-extended to 32 bits. They do not saturate.

The reference reaches the lanes through a shift register of LAGS entries. When
sample n reaches the lanes, entry 0 loads r[n] (zero from n = 64 on) and entry
l loads entry l - 1, so entry l holds r[n - l], or zero when n - l is outside
the table. Only the input of entry 0 selects from the table, and it stores
each 4-bit value as a select for each magnitude from 1 to 8 and its sign.

No lane has a multiplier. Once per sample, the correlator forms 3, 5 and 7
times I and Q, and copies them with I and Q into one register bank for every
four lanes, so that no register drives more than four lanes. A lane selects
each of its four terms from its bank (2, 4, 6 and 8 times are shifts),
inverts a term that must be negative, and adds the two terms of I and the two
of Q to its sums. The +1 of each inverted term enters as a carry. The sums are
held in carry-save form, a sum vector and a carry vector, so a lane has no
carry-propagate adder. After the last sample the terms are zero, and each
cycle moves the lowest set bit of every carry vector up by at least two
places, so after 14 cycles every carry vector is zero and every sum vector
holds the exact sum.

.. list-table:: Correlator pipeline
   :header-rows: 1

   * - Stage
     - Registers
   * - 1
     - sample (zero when none is taken), decoded reference entry, sample count
   * - 2
     - banks of 1, 3, 5 and 7 times I and Q, reference shift register
   * - 3
     - the I and Q sums of every lane, each as sum and carry vectors

``done`` is a one-cycle pulse, high 17 cycles after the ``in_valid`` of the
last sample of the window: 3 cycles to the last addition and 14 for the
carries to settle. The sums are final in that cycle and stay unchanged until
``clear``. Before ``done``, ``lag_i`` and ``lag_q`` show only the sum vectors,
which are not yet the sums. Samples offered after the last one are ignored.
``clear`` zeroes the count and the reference shift register, and it zeroes
the sums in its own cycle and in the next, so a sample already in the banks is
not added to the new window. ``lag_i`` and ``lag_q`` show the sums of
``lag_select`` without a register, and a ``lag_select`` of LAGS or more reads
zero.

Peak search
-----------

The peak search reads the lags in order through ``lag_select``, I first and Q
second, with one squarer. Each sum is reduced to 16 bits as
``sat16(sum >> 9)`` and the power of the lag is P = I16^2 + Q16^2, an unsigned
32-bit value of at most 2^31. The peak lag p is the lag of the largest power,
and the lowest such lag when several are equal. The squarer forms eight
radix-4 Booth rows and reduces them to four in one stage, and adds them in the
next.

The fraction is the vertex of the parabola through the powers of the peak lag
and its neighbours:

   F = trunc( (P[p+1] - P[p-1]) x 2^14 / (2 P[p] - P[p-1] - P[p+1]) )

in signed units of 2^-15 lag, truncated toward zero, within -16384 .. 16384
(half a lag either way). A positive fraction means the true peak lies after
lag p. F is 0 when p is the first or the last lag. Because p is the lowest of
the largest powers, P[p-1] < P[p], and the denominator is never zero for an
interior peak. The divider is a restoring divider on the magnitude of the
numerator with a 33-bit denominator. It produces one quotient bit per cycle,
15 bits in all, and the sign is applied afterwards.

The phase is that of the peak lag's full 32-bit sums, found by a vectoring
CORDIC:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - width of x and y
     - 28 bits (the sums need 27)
   * - angle register
     - 20 bits, unsigned, in 2^-20 turn, wrapping
   * - start
     - if I < 0, negate I and Q and start the angle at half a turn
   * - iterations
     - 16, i = 0 to 15, two cycles each
   * - step i, y >= 0
     - x += y >> i, y -= x >> i, angle += A[i]
   * - step i, y < 0
     - x -= y >> i, y += x >> i, angle -= A[i]
   * - result
     - ((angle + 8) >> 4), 16 bits, in 2^-16 turn

Both shifted values of a step come from x and y before the step. The first
cycle of an iteration registers the shifted values and the angle step, each
inverted where the step subtracts, and the second cycle adds them with a carry
in. The angles A[i] are round(atan(2^-i) / 2 pi x 2^20):

.. list-table::
   :header-rows: 1

   * - i
     - A[i]
     - i
     - A[i]
   * - 0
     - 131072
     - 8
     - 652
   * - 1
     - 77376
     - 9
     - 326
   * - 2
     - 40884
     - 10
     - 163
   * - 3
     - 20753
     - 11
     - 81
   * - 4
     - 10417
     - 12
     - 41
   * - 5
     - 5213
     - 13
     - 20
   * - 6
     - 2607
     - 14
     - 10
   * - 7
     - 1304
     - 15
     - 5

The phase error of the CORDIC is within about one unit of 2^-16 turn when the
sums exceed 2^16, and grows inversely with the sums' magnitude below that. A
peak lag whose sums are both zero reports phase 18183, which carries no
information.

The magnitude field is bits [31:19] of P[p].

.. list-table:: Peak search sequence
   :header-rows: 1

   * - Phase
     - Cycles
   * - scan: read I and Q of every lag, saturate, square, add, compare
     - 2 LAGS + 6
   * - load the peak lag's sums and the parabola terms
     - 1
   * - prepare the CORDIC start and the divider operands
     - 1
   * - 32 CORDIC cycles, with the 15 divider cycles at their start
     - 32
   * - round the phase and sign the fraction
     - 1

``done`` is a one-cycle pulse, high 2 LAGS + 41 cycles after ``start`` (73 at
LAGS = 16). ``busy`` is high from the cycle after ``start`` until the cycle of
``done``, and the results hold until the next search. A ``start`` while busy
is ignored, and ``clear`` abandons a search.

Summary beat
------------

The peak search fills these fields of the summary beat. The window control
fills aborted, event, count and gap.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Source
   * - 58:54
     - peak lag
     - p
   * - 44:32
     - magnitude
     - P[p] bits [31:19]
   * - 31:16
     - fraction
     - F
   * - 15:0
     - phase
     - CORDIC result

Lag beat l carries the I sum of lag l in [63:32] and the Q sum in [31:0].

Timing of the estimate
----------------------

The lag and fraction estimate the position of the reference symbol's first
sample at the interpolator's output. A symbol whose first sample arrives at
window sample n0 therefore peaks at lag + fraction = n0 + 1 + mu, where the 1
is the interpolator's whole sample of delay. A time computed from the summary
must subtract both.

From the ``in_valid`` of the last window sample at the interpolator, the
correlator's ``done`` follows after 12 + 17 = 29 cycles. With ``start`` issued
in the cycle after ``done``, the summary is ready 2 LAGS + 71 cycles after
that ``in_valid``, which is 87 cycles at LAGS = 8 and 103 at LAGS = 16.

Accuracy
--------

For unclipped windows the generator compares the fixed-point result with the
same algorithm in floating point (exact Lagrange weights, no rounding). Across
its windows the lag estimate agrees within 10^-4 lag, the phase within
2 x 10^-5 turn, and the peak lag's sum within 10^-4 relative error. The
three-point fit itself is biased: for a reference with a flat spectrum, such
as a Zadoff-Chu sequence in 4-bit entries, the estimate differs from the true
delay by up to 0.34 lag for any mu, depending on the fractional delay. The
bias comes from the fit and, with a fractional mu, from the interpolator's own
error, not from the rounding. The vectors do not check it.

Test vectors
------------

``tests/cases/peer/windows.hex`` and ``tests/cases/peer/peak.hex`` are read
with ``$readmemh`` into 64-bit words. Run ``python3 model/gen_peer_vectors.py``
to write them again. Both files begin with comment lines. Word 0 gives the
record length in [47:32], LAGS in [31:16] and the record count in [15:0], and
the records follow.

.. list-table:: Record of windows.hex (W = 63 + LAGS)
   :header-rows: 1

   * - Offset
     - Content
   * - 0
     - srv_mu in [15:0]
   * - 1 to 8
     - reference table, word k = ``ref_table[64k+63:64k]``
   * - 9 to 8 + W
     - input samples, I in [31:16], Q in [15:0]
   * - 9 + W to 8 + 2W
     - interpolator outputs
   * - 9 + 2W
     - summary beat with aborted, event, count and gap zero
   * - 10 + 2W to 9 + 2W + LAGS
     - lag beats 0 to LAGS - 1

A record of ``peak.hex`` holds LAGS lag beats followed by the expected summary
beat. These cases cover equal powers at two lags and at three lags, peaks at
and next to both edges, sums at the limits of -2^25 .. 2^25, saturation of the
reduction, sums below one reduction step, and phases on each axis.

The windows cover srv_mu of 0, 0x1000, 0x2000, 0x4000, 0x6000, 0x8000, 0xC000
and 0xFFFF plus two random values, peaks at the first and the last lag, a weak
symbol in noise, clipped inputs, two full-scale windows whose signs follow the
reference (these saturate the interpolator and the reduction), full-scale
noise, and an all-zero window.
