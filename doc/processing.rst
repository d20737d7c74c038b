Signal processing
=================

The chip removes the modem's own transmit signal from four hydrophone
channels. For every channel c a 4,096-tap complex filter w\ :sub:`c` runs on
the transmit reference x and predicts the echo one sample ahead. The
cancelled output is the received sample minus that prediction. The
coefficients adapt by a proportionate normalized update, so a sparse echo
path (a strong direct arrival and a few surface paths) converges much faster
than with a plain normalized update.

This page fixes every arithmetic rule exactly. The reference model
(``model/sic_model.py``) implements these rules and the RTL matches it bit for
bit. All quantities are integers. ``>>`` is an arithmetic shift right, which
rounds towards minus infinity, and ``clamp(v, lo, hi)`` limits v to the range.

Numbers and formats
-------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - reference sample x (I and Q)
     - signed 12 bit
     - -2,048 to 2,047
   * - received sample d (I and Q)
     - signed 16 bit
     - -32,768 to 32,767
   * - coefficient w (I and Q)
     - signed 16 bit, 11 fraction bits (2,048 is a gain of 1)
     - -32,767 to 32,767
   * - prediction y (I and Q)
     - signed 18 bit
     - -131,072 to 131,071
   * - error and output e (I and Q)
     - signed 16 bit
     - -32,768 to 32,767
   * - tap gain g
     - unsigned 11 bit
     - GAIN_FLOOR to 2,047
   * - reference power P
     - unsigned 36 bit, 12 fraction bits
     - 0 to 2\ :sup:`35`

Taps are numbered k = 0 to 4,095 and x[n-k] is the reference sample of k
periods ago. The history holds x[n] to x[n-4096], so the update of tap 4,095
has its sample. After a CLK-domain reset every coefficient and every history
sample is zero.

Sample schedule
---------------

A sample period n begins when the receive frame d[n] completes. Its frame
entry carries the four errors e\ :sub:`c`\ [n], the reference sample x[n] of
that period and the flags of the frame (see :doc:`interface`). The CLK side
then runs one pass set for the entry, in this order:

1. Update the reference power with x[n].
2. Write x[n] into the history.
3. Form the normalizer, the reciprocal and the step of each channel from the
   sums of the previous pass set.
4. Run the four channel passes, c = 0 to 3. Each pass updates every tap of
   its channel and accumulates the channel's prediction y\ :sub:`c`\ [n+1],
   its gain sum and its gain-weighted power.
5. Round the four predictions and send them, tagged, to the SCLK side.

With two engines a pass set takes at most 8,400 CLK cycles of the 12,800 in a
sample period. Step 3 of a pass set uses the register values captured when
its entry was taken, so a register write takes effect from the next pass set
that starts after the write is complete.

Reference power
---------------

The power is an exponentially weighted average with a weight of 2\ :sup:`-12`,
which matches the 4,096-tap span. The register A holds 4,096 times the power::

    A = A - (A >> 12) + (xI[n]^2 + xQ[n]^2)

A is reset to zero by a CLK-domain reset. A missing reference frame makes
x[n] zero, and the update is made with that zero.

Tap gain
--------

The gain of tap k comes from the coefficient as it is read at the start of
the tap's update::

    m[k] = max(|wI[k]|, |wQ[k]|)
    g[k] = max(m[k] >> 4, GAIN_FLOOR)

GAIN_FLOOR is a register (reset value 2, at least 1). Because every
coefficient is zero after the clear, the floor is what starts adaptation.

Normalizer and step
-------------------

Each pass for channel c forms two sums over its 4,096 taps, with g[k] as
above and x[n-k] the sample that the tap's prediction uses::

    G_c = sum g[k]
    Q_c = sum g[k] * (xI[n-k]^2 + xQ[n-k]^2)

The next pass set uses them. Q_c is the energy that the next update really
sees. P times G_c is the same energy for a stationary reference, and it lags
when the reference level changes. The normalizer takes the larger of the two,
so a reference that restarts after silence cannot give an effective step
above mu::

    N_c = max(Q_c, (A * G_c) >> 12) + 65,536

After a CLK-domain reset G_c and Q_c are zero, so the first normalizer is
the floor of 65,536. That pass set usually has a zero step, because its
frame uses the primed prediction. An entry that was written before a RESET
bit 0 reset and waited through the clear took a real prediction, so its
step is not zero, but the cleared history makes every increment zero. Either
way the floor never changes a coefficient.

The reciprocal is formed once per channel in a single shared unit. Let E be
the position of the leading one of N_c (N_c lies in [2\ :sup:`E`,
2\ :sup:`E+1`), and E is at least 16). The 16-bit mantissa and its
reciprocal are::

    M = N_c >> (E - 15)                      # 32,768 <= M <= 65,535
    R = min(floor(2^31 / M), 65,535)         # 32,768 <= R <= 65,535

The step register STEP holds mu with 15 fraction bits (reset value 16,384,
mu = 0.5). The channel's step is the complex error times mu times the
reciprocal::

    U = (STEP * R) >> 16                     # unsigned 16 bit
    sI = eI_c[n] * U                         # signed 32 bit
    sQ = eQ_c[n] * U

The step is then brought to a 16-bit mantissa S and a shift H. J is the
smallest value from 0 to 16 for which both sI >> J and sQ >> J lie in
-32,768 to 32,767::

    SI = sI >> J
    SQ = sQ >> J
    H  = E + 4 - J

If H is above 40, the mantissa is shifted further and H set to 40::

    SI = SI >> (H - 40)
    SQ = SQ >> (H - 40)
    H  = 40

H therefore lies in 4 to 40. The step is forced to zero (SI = SQ = 0) when
the channel is frozen (FREEZE bit c), when the entry is late and when it
used the primed prediction. A zero step leaves every coefficient of the
channel unchanged, and the pass still forms the prediction and the sums.

Coefficient update
------------------

For each tap the engine forms the gain-weighted step and multiplies it by the
conjugate of the sample one period older than the prediction's::

    TI = g[k] * SI                           # signed 27 bit
    TQ = g[k] * SQ
    VI = TI * xI[n-1-k] + TQ * xQ[n-1-k]     # signed 40 bit
    VQ = TQ * xI[n-1-k] - TI * xQ[n-1-k]

V is then rounded by H bits to the increment D, either with dither or to
nearest, as the next section says, and the coefficient saturates once::

    wI'[k] = clamp(wI[k] + DI, -32,767, 32,767)
    wQ'[k] = clamp(wQ[k] + DQ, -32,767, 32,767)

The updated coefficient is written back and is also the one that the
prediction uses.

Rounding of the increment
-------------------------

Plain rounding to nearest loses every increment below half an LSB, which
stops adaptation near 18 dB. Dithered rounding keeps the mean increment
exact, but its noise on thousands of small taps limits the cancellation.
The chip therefore dithers only the taps that carry the echo. Taps 2i and 2i+1
form a pair (they share one SRAM word). A pair is dithered when m[2i] or
m[2i+1] is at least DITHER_THRESHOLD (a register, reset value 16). For a
dithered tap, with r the 24-bit dither value of the tap (separately for I and
Q)::

    D = (V + (r >> (24 - H))) >> H           # H <= 24
    D = (V + (r << (H - 24))) >> H           # H > 24

For a tap that is not dithered::

    D = (V + 2^(H-1)) >> H

A zero V gives a zero D in both forms.

Dither source
-------------

Each engine has a 32-bit Galois LFSR. One step is::

    lsb   = L & 1
    L     = L >> 1
    if lsb: L = L ^ 0x80200003

which is the maximal polynomial x^32 + x^22 + x^2 + x + 1. The LFSR takes one
step for every tap that its engine processes, in every pass, whether the tap
is dithered, frozen or not. The dither values of the tap are taken after its
step::

    rI = L & 0xFFFFFF
    rQ = L >> 8

After a CLK-domain reset the LFSR of engine e holds the seed 0x00000001 for
e = 0, 0x80000000 for e = 1, 0x00010000 for e = 2 and 0x00008000 for e = 3.

Engines and tap order
---------------------

With ENGINES engines, engine e holds the taps e*L to (e+1)*L - 1 of every
channel, with L = 4,096 / ENGINES. In a pass each engine processes its taps in
increasing order, one tap per CLK cycle, and the passes run for c = 0, 1, 2,
3. The LFSR sequence of a tap therefore depends on ENGINES, and the
reference model takes ENGINES as a parameter. The chip is built with
ENGINES = 2.

Prediction
----------

Each engine accumulates, at 40 bits, the complex products of the updated
coefficients and the samples::

    accI = sum wI'[k] * xI[n-k] - wQ'[k] * xQ[n-k]
    accQ = sum wI'[k] * xQ[n-k] + wQ'[k] * xI[n-k]

The sums of the engines are added at 41 bits, rounded by 11 bits, half up,
and saturated to 18 bits::

    yI = clamp((accI + 1024) >> 11, -131,072, 131,071)

The prediction for period n+1 crosses to the SCLK side at 18 bits. The
cancelled output of that period saturates once::

    eI[n+1] = clamp(dI[n+1] - yI[n+1], -32,768, 32,767)

and the same for Q. When a frame has no prediction (it is late, or it uses
the primed zero), y is zero and the output equals d.
