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
the strongest layer's power over sigma^2 unless stated. The run
(``python3 model/accuracy.py``) takes about 30 s.

The figures are relative errors, the Frobenius norm of the error over the
norm of W for one subband. "G" is the error of W computed in float from the
18-bit Gram matrix handed to the inverter, which bounds what any inverter can
reach. "Raw" is the 40-bit weights w x 2^(Einv - 15) against W, before
rotation. "Out" is the 16-bit output weights, mantissa x 2^wtP_exp, against
the rotated W. "Column worst" is the worst error of a single layer's column
of the output, since the Frobenius norm is dominated by the weakest layer's
large weights.

Results
-------

===========================================  ====  ========  ==========  =========  ==========  =========  ============
Class                                        Fail  G worst   Raw median  Raw worst  Out median  Out worst  Column worst
===========================================  ====  ========  ==========  =========  ==========  =========  ============
random, gains within 4 dB, SNR 5 to 30 dB    0     5.17e-05  3.79e-05    8.21e-05   5.71e-05    9.06e-05   1.11e-04
layer powers 18 dB apart, SNR 10 to 30 dB    0     6.18e-04  1.90e-04    6.43e-04   1.96e-04    6.46e-04   7.02e-04
layer powers 24 dB apart, SNR 10 to 30 dB    0     2.23e-03  3.36e-04    2.10e-03   3.41e-04    2.10e-03   2.41e-03
layer powers 30 dB apart, SNR 10 to 30 dB    0     3.76e-03  4.81e-04    3.83e-03   4.83e-04    3.83e-03   4.91e-03
30 dB apart, sigma^2 20 dB below weakest     0     1.69e-02  3.24e-03    1.64e-02   3.25e-03    1.64e-02   1.70e-02
correlated layers (0.95), SNR 30 dB          0     9.32e-04  2.89e-04    1.01e-03   2.93e-04    1.01e-03   1.27e-03
correlated layers (0.99), SNR 40 dB          0     3.83e-03  1.44e-03    6.27e-03   1.44e-03    6.26e-03   7.63e-03
random, sigma^2 = 0 (zero forcing)           0     4.01e-05  3.85e-05    7.91e-05   5.84e-05    9.71e-05   1.12e-04
correlated layers (0.9999), SNR 40 to 60 dB  926   6.49e-02  5.67e-02    1.07e-01   5.67e-02    1.07e-01   1.39e-01
===========================================  ====  ========  ==========  =========  ==========  =========  ============

No subband of the first eight classes fails a pivot, and each of them stays
within about twice the hand-off bound. The last class is near-singular and
shows the pivot floor at work. Its figures cover the 74 subbands that pass.

* Well-conditioned channels reach about 6e-5 at the output, close to the
  16-bit output format. Rotation adds about 2e-5 (CORDIC error of up to
  1.6 LSB and the second rounding).
* With layer powers apart, the error follows the 18-bit hand-off of G. The
  weakest diagonal keeps only 17 bits minus the spread in bits, because all
  entries share one exponent.
* Correlated layers come within a factor of two of the hand-off as well,
  because of the rebalancing step below.

Rebalancing
-----------

During the sweep the array holds three kinds of entries under one exponent:
the unswept block (a Schur complement, of the order of the small
eigenvalues of G), the swept block (minus the inverse of the swept part, of
the order of their reciprocals) and the mixed entries (ratios near one). The
pre-scale s centres the diagonals of G, but correlated layers have equal
diagonals and a wide eigenvalue spread, so the unswept and swept blocks end
up about the square of the condition number apart. Without a correction the
unswept block is left with a few mantissa bits after the second pivot, and
the last pivots work on them.

The inverter therefore rebalances the state at every renormalization, as the
Numerics section of the specification defines. It rescales the state as if
G had been multiplied by 2^t, which moves the unswept pairs by +t and the
swept pairs by -t and leaves the mixed pairs, and it adds t to s. Without
the step, measured with the earlier model on the same draws, the inverter
gave these figures:

=========================================  ==========  =========  ==========  =========  ============
Class, without rebalancing                 Raw median  Raw worst  Out median  Out worst  Column worst
=========================================  ==========  =========  ==========  =========  ============
random, gains within 4 dB, SNR 5 to 30 dB  3.55e-05    1.35e-04   5.59e-05    1.36e-04   1.69e-04
layer powers 30 dB apart, SNR 10 to 30 dB  8.40e-04    4.57e-03   8.43e-04    4.58e-03   7.67e-03
correlated layers (0.95), SNR 30 dB        2.55e-03    3.93e-02   2.55e-03    3.93e-02   5.57e-02
correlated layers (0.99), SNR 40 dB        7.85e-02    1.15e+00   7.86e-02    1.15e+00   1.71e+00
=========================================  ==========  =========  ==========  =========  ============

The step improves the worst output error of correlated layers by a factor of
39 at 0.95 and about 180 at 0.99. The worst output errors of the other
classes drop by 2% to 38%.

Pivot floor
-----------

Rebalancing also keeps what should be lost. When the smallest eigenvalue of
G lies within a few LSBs of the hand-off, the Schur complement after the
first pivots is mostly rounding noise from the row products. Without
rebalancing the renormalization rounds that noise to zero and the pivot
fails. With rebalancing the noise is raised to a full mantissa and becomes a
valid pivot, and the inverse comes out wrong with no flag. The pivot floor of
release 1.2 fails a pivot with fewer than 5 bits above the hand-off LSB. On the near-singular class of the table (correlation 0.9999) the three
inverters compare as follows:

=====================================  ====  ========  ==========  =========
Inverter                               Fail  G worst   Out median  Out worst
=====================================  ====  ========  ==========  =========
without rebalancing                    1000  -         -           -
rebalancing without the floor          0     4.93e-01  1.09e-01    6.48e-01
rebalancing with the floor             926   6.49e-02  5.67e-02    1.07e-01
=====================================  ====  ========  ==========  =========

The first row comes from the earlier model, and the second from this one
with ``PIVOT_FLOOR`` set below any margin. The second row's G worst shows
that the hand-off itself leaves up to 49% of error in those subbands, which
no inverter can recover. In 400 draws each of the first eight classes and
of five harder ones (correlation 0.999 with sigma^2 = 0 and at SNR 30 and
50 dB, 0.99 with layers 30 dB apart, 0.9 with layers 20 dB apart), the
smallest margin was 5 bits, so the floor fails none of them. The first
pivot always has 17 bits.

Pivot floor of release 1.3
--------------------------

Release 1.3 (ECO 1) lowers the floor to 4 bits for a diagonal that held 4 or
5 bits at the hand-off, and keeps 5 bits for every other diagonal
(specification, Gauss-Jordan inversion, step 1). A pivot of 4 bits then
passes when its diagonal has lost at most one bit to cancellation and was
not too coarse to begin with. The model compares both floors on the same
draws (``python3 model/accuracy.py --floor``, 1000 subbands per random
class, seed 1, about 70 s):

==========================================================  =====  ========  ========  ==========  ================  ============
Class                                                       Runs   Fail 1.2  Fail 1.3  Out median  Worst, both pass  Worst, added
==========================================================  =====  ========  ========  ==========  ================  ============
paths 32767, 30000, 28000, 300, sigma^2 = 0                 1      1         0         8.45e-02    -                 8.45e-02
every value 12000, sigma^2 = 4096                           1      1         1         -           -                 -
single weak path 60 to 697, 12 strong sets                  2568   1172      756       1.08e-02    9.19e-02          1.49e-01
weak layer partly on the third layer's port                 10560  5302      4099      1.39e-02    9.72e-02          2.00e-01
36 dB apart, sigma^2 10 to 30 dB below weakest              1000   236       5         1.23e-02    3.43e-02          5.14e-02
40 dB apart, sigma^2 10 to 30 dB below weakest              1000   967       461       2.49e-02    3.06e-02          6.33e-02
44 dB apart, sigma^2 10 to 30 dB below weakest              1000   1000      992       3.47e-02    -                 4.89e-02
40 dB apart, sigma^2 = 0                                    1000   972       467       2.60e-02    3.02e-02          7.26e-02
40 dB apart, correlated (0.9), sigma^2 20 dB below weakest  1000   1000      1000      -           -                 -
correlated layers (0.999), sigma^2 = 0                      1000   0         0         1.38e-02    5.19e-02          -
correlated layers (0.999), SNR 30 to 50 dB                  1000   0         0         1.06e-02    4.61e-02          -
correlated layers (0.9999), SNR 40 to 60 dB                 1000   937       937       5.34e-02    1.11e-01          -
==========================================================  =====  ========  ========  ==========  ================  ============

"Worst, both pass" is the worst output error among subbands that both
floors pass, which are bit for bit the same. "Worst, added" is the worst
among the subbands that only the floor of release 1.3 passes. The two weak
path families sweep a fourth layer's single path (or a path split over its
own port and the third layer's) under three strong paths, over both
parities of the first rebalancing shift.

* The main table above is unchanged by the new floor, to the last digit.
* Every subband that release 1.2 passes gives the same output.
* The G1 case (every channel value 12000, sigma^2 = 4096) and the
  near-singular classes fail as before.
* Layers 36 dB apart with sigma^2 below the weakest now pass (5 of 1000
  fail, against 236). At 40 dB about half pass, and at 44 dB almost none,
  because the weakest diagonal there holds 3 bits at the hand-off.
* The cost is a higher worst case among unflagged subbands. The weak-path
  families reach 1.5e-1 and 2.0e-1 at a pivot of 4 bits, against 9.7e-2
  for what both floors pass in those families and 1.1e-1 in the
  near-singular class. A pivot of 4 bits holds its value to about one part
  in 16, and the open group can lose one more bit when the first
  rebalancing shift halves an odd difference (the open group then sits on
  a grid of two hand-off LSBs). A lower floor of 3 bits, or a floor judged
  by bits lost alone, reached 2.5e-1 to 3.7e-1 in these families and was
  not adopted (design review, E1 and E2).
* The G5 case passes with an output error of 8.45e-2. The 1.2e-3 quoted
  for it before was the error of the hand-off itself. The first pivot's
  rebalancing shift halves an odd difference, so the weak diagonal (11
  hand-off LSBs) is rounded to 12 on the coarser grid.

Limits of the study
-------------------

* The classes are synthetic. No measured channel was run.
* The worst case of each class is the worst of 1000 draws, not a bound.
* The float reference uses the quantized channel, so the 16-bit channel
  format itself is not part of the error.
* A subband whose regularization falls below the mantissa LSB of G fails
  like an unregularized one, because sigma^2 is added before the 18-bit
  rounding. With the pivot floor this extends to a regularized pivot with
  fewer than 5 bits above that LSB (two equal layers with sigma^2 below
  3328 at a diagonal of 2^28 in the corner vectors).
* The floor of 5 bits rests on the classes above, and the floor of 4 bits
  of release 1.3 on the floor study. A cancelled pivot below 5 bits still
  fails in both releases.
* The main classes go no further than 30 dB of layer spread, and the floor
  study above covers 36 to 44 dB. With release 1.2's floor a layer about
  36 dB or more below the strongest, with sigma^2 below it, failed the
  subband (design review, G5). Release 1.3 passes most such subbands up
  to about 40 dB, with the worst errors given above.
