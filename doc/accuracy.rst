Weight accuracy
===============

The reference model computes the weights with the integer arithmetic of the
Numerics section of the specification. We compare its weights against a
float64 regularized zero-forcing solution W = H^H (H H^H + sigma^2 I)^-1 on
the same quantized channel, with each point's rows rotated by its phase
offset.

Method
------

``model/accuracy.py`` draws 1000 subbands per class with a fixed seed and
runs them through ``subband`` of the model. Channels are complex Gaussian at
0.25 rms for the strongest layer, with a random level over 10 dB, quantized
to Q1.15. Layer spreads are linear in dB across the four layers. The SNR is
the strongest layer's power over sigma^2 unless stated. The run takes about
16 s:

.. code-block:: text

   python3 model/accuracy.py             # the specification's inverter
   python3 model/accuracy.py --balance   # with the rebalancing step below

The figures are relative errors, the Frobenius norm of the error over the
norm of W for one subband. "G" is the error of W computed in float from the
18-bit Gram matrix handed to the inverter, which bounds what any inverter can
reach. "Raw" is the 40-bit weights w x 2^(Einv - 15) against W, before
rotation. "Out" is the 16-bit output weights, mantissa x 2^wtP_exp, against
the rotated W. "Column worst" is the worst error of a single layer's column
of the output, since the Frobenius norm is dominated by the weakest layer's
large weights.

Results with the specified inverter
-----------------------------------

=========================================  ====  ========  ==========  =========  ==========  =========  ============
Class                                      Fail  G worst   Raw median  Raw worst  Out median  Out worst  Column worst
=========================================  ====  ========  ==========  =========  ==========  =========  ============
random, gains within 4 dB, SNR 5 to 30 dB  0     5.17e-05  3.55e-05    1.35e-04   5.59e-05    1.36e-04   1.69e-04
layer powers 18 dB apart, SNR 10 to 30 dB  0     6.18e-04  2.35e-04    1.04e-03   2.41e-04    1.04e-03   1.40e-03
layer powers 24 dB apart, SNR 10 to 30 dB  0     2.23e-03  5.22e-04    2.26e-03   5.22e-04    2.25e-03   2.98e-03
layer powers 30 dB apart, SNR 10 to 30 dB  0     3.76e-03  8.40e-04    4.57e-03   8.43e-04    4.58e-03   7.67e-03
30 dB apart, sigma^2 20 dB below weakest   0     1.69e-02  3.62e-03    1.67e-02   3.62e-03    1.67e-02   1.72e-02
correlated layers (0.95), SNR 30 dB        0     9.32e-04  2.55e-03    3.93e-02   2.55e-03    3.93e-02   5.57e-02
correlated layers (0.99), SNR 40 dB        0     3.83e-03  7.85e-02    1.15e+00   7.86e-02    1.15e+00   1.71e+00
random, sigma^2 = 0 (zero forcing)         0     4.01e-05  3.59e-05    1.11e-04   5.70e-05    1.12e-04   1.35e-04
=========================================  ====  ========  ==========  =========  ==========  =========  ============

No subband of these classes failed a pivot.

* Well-conditioned channels reach about 6e-5 at the output, close to the
  16-bit output format. Rotation adds about 2e-5 (CORDIC error of up to
  1.6 LSB and the second rounding).
* With layer powers apart, the error follows the 18-bit hand-off of G. The
  weakest diagonal keeps only 17 bits minus the spread in bits, because all
  entries share one exponent.
* Correlated layers lose far more than the hand-off explains. The error
  comes from inside the sweep.

Correlated layers
-----------------

During the sweep the array holds three kinds of entries under one exponent:
the unswept block (a Schur complement, of the order of the small
eigenvalues of G), the swept block (minus the inverse of the swept part, of
the order of their reciprocals) and the mixed entries (ratios near one). The
pre-scale s centres the diagonals of G, but correlated layers have equal
diagonals and a wide eigenvalue spread, so the unswept and swept blocks end
up about the square of the condition number apart. After the second pivot
the unswept block is left with a few mantissa bits, and the last pivots work
on them. At a correlation of 0.99 the median error is 8% and single subbands
are off by more than 100%, while the hand-off itself allows 0.4%.

We tried one extra step at each renormalization (``balance=True`` in the
model, not part of the specification): the state is rescaled as if G had
been multiplied by 2^t, which moves the unswept pairs by +t, the swept pairs
(including the new pivot entry) by -t and leaves the mixed pairs, with
t = (Tswept - Topen) >> 1 from the top bit positions (pos plus grid) of the
two blocks, and t is added to s. It costs one more exponent difference and
a per-entry shift select in the renormalization, which already shifts each
entry by its own grid.

=========================================  ====  ==========  =========  ==========  =========  ============
Class, with rebalancing                    Fail  Raw median  Raw worst  Out median  Out worst  Column worst
=========================================  ====  ==========  =========  ==========  =========  ============
random, gains within 4 dB, SNR 5 to 30 dB  0     3.79e-05    8.21e-05    5.71e-05    9.06e-05   1.11e-04
layer powers 18 dB apart, SNR 10 to 30 dB  0     1.90e-04    6.43e-04    1.96e-04    6.46e-04   7.02e-04
layer powers 24 dB apart, SNR 10 to 30 dB  0     3.36e-04    2.10e-03    3.41e-04    2.10e-03   2.41e-03
layer powers 30 dB apart, SNR 10 to 30 dB  0     4.81e-04    3.83e-03    4.83e-04    3.83e-03   4.91e-03
30 dB apart, sigma^2 20 dB below weakest   0     3.24e-03    1.64e-02    3.25e-03    1.64e-02   1.70e-02
correlated layers (0.95), SNR 30 dB        0     2.89e-04    1.01e-03    2.93e-04    1.01e-03   1.27e-03
correlated layers (0.99), SNR 40 dB        0     1.44e-03    6.27e-03    1.44e-03    6.26e-03   7.63e-03
random, sigma^2 = 0 (zero forcing)         0     3.85e-05    7.91e-05    5.84e-05    9.71e-05   1.12e-04
=========================================  ====  ==========  =========  ==========  =========  ============

With rebalancing every class stays within about twice the hand-off bound,
and correlated layers improve by a factor of 9 to 180. The test vectors
and the bit-exact reference follow the specification as written, without
this step, until the specification adopts it.

Limits of the study
-------------------

* The classes are synthetic. No measured channel was run.
* The worst case of each class is the worst of 1000 draws, not a bound.
* The float reference uses the quantized channel, so the 16-bit channel
  format itself is not part of the error.
* A subband whose regularization falls below the mantissa LSB of G fails
  like an unregularized one (two equal layers with sigma^2 below about 2^8
  at a diagonal of 2^28 in the corner vectors), because sigma^2 is added
  before the 18-bit rounding.
