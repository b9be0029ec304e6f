Vestry-MRC specification
========================

Datapath
--------

This section fixes the arithmetic of a branch and of the combiner. Sample formats are two's complement,
and `>>>` is an arithmetic shift that rounds toward minus infinity. Saturation clamps to the format's
range.

Elastic buffer word
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - I, lane sample
   * - [23:12]
     - Q, lane sample
   * - [24]
     - Frame tag
   * - [31:25]
     - Arrival stamp, lane cycle count divided by 16, modulo 128

Sample n (the n-th lane word after the write side left reset) is stored in SRAM n mod 2 at address
(n / 2) mod 512. The reader reads sample pairs, one word from each SRAM in the same cycle. When the
reader reads a word whose stamp is older than 64 stamp units (1,024 lane cycles) behind the newest
synchronized write stamp, the word was overwritten before it was read (overrun), and the branch
restarts.

Interpolation and timing loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot, the reader presents the window x[b-1], x[b], x[b+1], x[b+2] around the base index b, with
12-bit I and Q. The interpolant at b + mu, with mu a 16-bit fraction in [0, 1), is the cubic Lagrange
polynomial in Farrow form:

.. code-block:: text

   v0 = x[b]
   v1 = -x[b-1]/3 - x[b]/2 + x[b+1] - x[b+2]/6
   v2 = x[b-1]/2 - x[b] + x[b+1]/2
   v3 = -x[b-1]/6 + x[b]/2 - x[b+1]/2 + x[b+2]/6
   y  = ((v3 * mu + v2) * mu + v1) * mu + v0

y is scaled by 8 into 16 bits (three fraction bits) and saturated. The coefficients are held with 15
fraction bits, and products are rounded to the output scale only at the end. The model and the RTL
must agree within 2 LSB of y.

After each decision, the timing error of the mid sample between symbols k-1 and k is

.. code-block:: text

   e_t = Re{ m(k-1) * conj(d(k-1) - d(k)) }     (m: derotated mid sample, d: decision level)

The PI filter and the fractional delay are

.. code-block:: text

   acc_t = acc_t + (e_t >>> TKI)                (24 bits, saturating)
   mu    = mu + (e_t >>> TKP) + acc_t           (mu in units of 2^-16 sample)

e_t is negative when the mid sample is late, so a late sampling point moves earlier. When mu reaches 1
it drops by 1 and the reader advances one sample more in the next slot. When mu falls below 0 it rises
by 1 and the reader advances one sample less. The symbol phase of slots is unchanged by either step.
acc_t is limited to +-2^12 (a drift of 1/16 sample a symbol).

Phase loop
~~~~~~~~~~

The NCO phase theta is 24 bits for one cycle. The derotator multiplies y by exp(-j theta), with sine and
cosine of 12 bits (amplitude 2,047) from a quarter-wave table of 256 entries addressed by theta[23:14],
and gives z in 16 bits (the product shifted right by 11, saturated). After each on-time sample's
decision d:

.. code-block:: text

   e_p   = Im{ z * conj(d) } = zq * di - zi * dq
   freq  = freq + e_p * 2^(PKI - 8)      (24 bits, saturating, units of 2^-24 cycle a sample)
   theta = theta + e_p * 2^(PKP - 8)     (applied once, at a fixed cycle delay)

and in every slot theta = theta + freq. Products with a negative power of two are arithmetic shifts.
freq starts at FREQ_INIT x 2^8. The phase correction reaches the derotator at most 14 core cycles after
the on-time sample entered the derotator's input register, and the RTL asserts this bound for every
on-time sample.

Weight
~~~~~~

The channel estimate h is complex, 16 bits each part, with 8 more fraction bits held in the
accumulator. It starts at (WEIGHT_INIT, 0). After each on-time sample's decision d:

.. code-block:: text

   eps   = z - h * d
   h_acc = h_acc + eps * conj(d) * 2^(8 - WMU)     (h = h_acc >>> 8)

The branch output for an on-time sample is

.. code-block:: text

   br      = conj(h) * z >>> 13,   saturated to 16 bits
   br_gain = |h|^2 >>> 13,          saturated to 16 bits unsigned

Delay correlator
~~~~~~~~~~~~~~~~

For each decision d(k) of on-time sample n(k), the correlator adds Re{ z[n(k) + l] * conj(d(k)) } into
accumulator C(l), for l from -`LAGS`/2 to `LAGS`/2 - 1, over z of both on-time and mid samples. After
2^CWIN decisions it finds the lag p of the largest C(l) and clears the accumulators. With CSTEER set
and |p| of 2 or more, it steers the read offset by 2 x round(p/2) samples (whole symbols), one sample
a slot. Smaller offsets are left to the timing loop.

Combiner and slicer
~~~~~~~~~~~~~~~~~~~

For each on-time slot the top adds the br values and the br_gain values of the running branches:

.. code-block:: text

   S = sum(br)        (complex, 18 bits a part)
   G = sum(br_gain)   (18 bits unsigned)

Each part of S is sliced against the thresholds 2kG, k from -3 to 3, to the nearest odd level, and
limited to +-1 for QPSK, +-3 for 16-QAM and +-7 for 64-QAM. With G = 0 the decision is the smallest
positive level. The soft value is round(16 S / G), saturated to 8 bits, computed with a reciprocal of G
that is updated in the background and may lag G by up to 32 cycles.

Soft value tolerance
~~~~~~~~~~~~~~~~~~~~

The testbench compares decisions exactly, after the loops have settled, and soft values within a
tolerance T of the transmitted level times 16. T covers noise, residual loop error, and the reciprocal's
lag. With the test cases' noise and fading it is derived in section Verification.
