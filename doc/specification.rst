Nannygai-PRC specification
==========================

Nannygai-PRC computes regularized zero-forcing precoding weights for downlink
joint transmission. One instance serves every cluster that the scheduler
plans. A cluster is three transmission points of eight antenna ports each (24
ports) serving four layers. For each subband the block forms the Gram matrix
G = H H^H + sigma^2 I, inverts it by Gauss-Jordan elimination, forms the
weights W = H^H G^-1 (24 x 4), rotates each point's eight weight rows by that
point's phase offset and writes them to the point's weight bank, from which
they are read out on three streams.

The design is one flat level, ``nannygai``, closed at 1.0 GHz at the slow
corner of ASAP7 (SS, 0.63 V, 100 C). The ports and registers are specified in
the interface document. This document gives the function, the numerics, the
schedule, the clocks and resets, test, power and the floorplan.

Data flow
---------

.. code-block:: text

   ch0..2 --> ngi_ingest x3 --> u_chbank0..2 --> ngi_fetch --> ngi_lane x LANES
                                                                 |        |
   desc ----> ngi_sched (interlocks, snapshot)     ngi_gram <----+        |
                  ^                                   |                   |
   reg -----> ngi_regs (cluster table)            ngi_gj --(inverse)-----+
                                                                          v
   wt0..2 <-- ngi_readout x3 <-- u_wtbank0..2 <------------------- ngi_align

* ``ngi_ingest`` (one per point) registers the stream, checks framing, writes
  the channel bank and keeps each slot's full and error flags.
* ``ngi_sched`` accepts descriptors, enforces the slot interlocks, copies the
  cluster's parameters and hands jobs to the datapath.
* ``ngi_fetch`` sequences the lane passes, reads the channel banks and feeds
  the lanes.
* ``ngi_lane`` is a 16 x 18 bit complex multiplier with a single-cycle 40-bit
  complex accumulate and an accumulator file.
* ``ngi_gram`` adds sigma^2 to the diagonal and converts the Gram matrix to
  the inverter's block-floating format.
* ``ngi_gj`` inverts the 4 x 4 Hermitian matrix and holds two inverses.
* ``ngi_align`` generates cosine and sine, rotates, chooses each point's
  exponent, rounds and writes the weight banks.
* ``ngi_readout`` (one per point) queues completed slots and streams them.
* ``ngi_regs`` holds the register port crossing, the 32-cluster parameter
  table, counters and status.

Memories and slots
------------------

The six banks are ``fakeram_256x64`` macros (256 words of 64 bits,
single port) behind the wrapper ``ngi_sram``. A bank holds 16 slots of 16
words. Word address = 16 x slot + beat.

Beat b = 2a + h of a slot carries antenna port a (0 to 7) of its point and
layers 2h and 2h+1:

===========  ===================
Bits         Field
===========  ===================
[15:0]       I of layer 2h
[31:16]      Q of layer 2h
[47:32]      I of layer 2h+1
[63:48]      Q of layer 2h+1
===========  ===================

Weight banks and weight streams use the same layout, with antenna port a of
point P holding weight row k = 8P + a.

Channel slot states (per point): empty, full (set by the burst's last beat),
claimed (set in all three banks when a descriptor naming the slot is
accepted), and empty again once the weight pass has read the slot. Weight
slot states (per point): empty, reserved (at acceptance), full (the aligner's
last write of the slot) and empty again once the readout has sent the slot's
last beat.

A descriptor waits until its slot is full and unclaimed in all three channel
banks and empty in all three weight banks, and the scheduler's two-entry job
queue has room. A slot is therefore never used by
two subbands at once. The fetch's read of a channel bank has priority over
the ingest's write, and the aligner's write of a weight bank has priority
over the readout's read.

Framing
~~~~~~~

A correct burst is 16 beats with the same ``chP_slot`` and ``chP_last`` on
beat 15 only. The ingest counts the beats of each burst from its first beat,
and any other burst is a framing error:

* ``chP_last`` on a beat before beat 15 (an early last);
* beat 15 without ``chP_last`` (a missing last);
* a later beat naming a slot other than the first beat's (a slot change).

Each burst that a sender sends fills its slot once, apart from the costs
given at the end of this section. A burst with a framing error marks the
slot named on its first beat full with its error bit set, and the ingest
counts one error for it. The slot is claimed and released like any other,
and its subband is delivered as failed. The error ends the burst at once,
except that after a slot change the beats up to beat 15 are dropped whatever
slots they name, and a last among them ends the burst there. A wrong slot on
beat 15 alone therefore marks only the first beat's slot, and a beat 15
without a last after a slot change is taken as a missing last, with no
second error counted. Dropped beats are not written and wait for no slot.

Every other beat after a burst begins the next burst, which is framed by
the same rules. A burst waits at its first beat until its slot is empty,
with one exception. After a burst that ended at a last before beat 15 or at
a missing last, a next burst for the same slot can be the rest of it, so it
is taken at once. Its words are written over the failed fill, whose words are never
used. If it marks the slot while the failed fill still holds it, the mark
is kept as a refill, which fills the slot when the failed subband releases
it. Each stream keeps one refill per slot, and a further mark for a slot
that has one waits, together with the stream, until that release.

When a burst ends in an error, the ingest cannot yet tell where the
sender's burst really ended, so the next burst decides:

* After a burst that ended at a last on beat k before beat 15 (an early
  last, or a last after a slot change), a next burst that names the same
  slot and has its last on beat 14 - k completes the 16 beats. It is taken
  as the rest of the first burst, marks nothing and counts no error.
* After a missing last, a next burst that names the same slot and ends
  early is taken as the end of a burst that ran long, marks nothing and
  counts no error.
* Any other next burst is a burst of its own. A good burst for the same
  slot after an early last or a missing last fills the slot again when the
  failed subband releases it, and is delivered with its own weights.

The words that a burst taken as the end of another writes are never used,
because the slot is not marked, and a later fill of the slot either writes
all 16 words or fails. The rules serve a single error in a burst. Where two
cases look the same, they serve the first of these, and the second costs a
fill:

* A last set early inside a burst, against two short bursts for one slot
  whose beats add up to 16. The second short burst fills nothing.
* A burst that runs long by fewer than 16 beats, against a missing last
  followed by a short burst for the same slot. The short burst fills
  nothing. A burst that runs long by 16 beats or more fills its slot again
  for each further 16 beats, which are framed as a burst of their own.

A stream that is a fill short or over pairs its later bursts with the wrong
descriptors until a core reset, which restarts the framing as described
under Clocks and resets. Such a stream, a burst with two errors, and a
burst that runs long by 32 beats or more can also hold the stream until a
descriptor comes that the descriptor order rule does not require, so the
block can then wait until a core reset. A single error in a burst that
runs long by fewer than 32 beats never holds the stream.

Descriptor order
~~~~~~~~~~~~~~~~

A burst for a slot that is full or claimed waits at the port, unless the
framing rules take it at once, and so does every later beat of that stream. The scheduler must therefore send descriptors in
an order that never waits for a burst queued behind a waiting burst: a
descriptor may be sent only after the descriptors of every earlier burst
that blocks its own burst on any channel stream. Sending descriptors in the
order of the bursts on each stream satisfies this rule. A violation can
deadlock the block until a core reset.

Numerics
--------

Rounding is to nearest with ties away from zero. For an integer x and a shift
k > 0, rnd(x, k) = (x + 2^(k-1) - [x < 0]) >> k with an arithmetic shift, so
rnd(5, 1) = 3 and rnd(-5, 1) = -3. sat_n(x) clamps x to the signed n-bit range
[-2^(n-1), 2^(n-1) - 1]. pos(x) is the bit length of a non-negative integer
(pos(0) = 0, pos(1) = 1, pos(2^16) = 17). shift(x, k) is x << -k for k <= 0
and rnd(x, k) for k > 0. All other arithmetic is exact.

The reference model (``model/nannygai_model.py``) implements every step
below and is the bit-exact reference.

Channel and Gram matrix
~~~~~~~~~~~~~~~~~~~~~~~

H[i][k] is the channel of layer i (0 to 3) at port k = 8P + a, with I and Q
in Q1.15. The lanes compute conj(a) x b for a 16-bit complex a and an 18-bit
complex b:

* I = aI bI + aQ bQ
* Q = aI bQ - aQ bI

and accumulate in 40 bits per component. The Gram pass sets a = H[j][k] and
b = H[i][k] (sign-extended) and sums over the 24 ports, so that
G[i][j] = sum over k of H[i][k] conj(H[j][k]), for the ten entries with
i <= j, with the LSB at 2^-30. The sums need at most 37 bits, so they are
exact. Diagonal entries are real; their Q sums are zero.

sigma^2 is an unsigned 32-bit value with its LSB at 2^-26. It is added to
each diagonal as sigma^2 << 4.

Hand-off to the inverter
~~~~~~~~~~~~~~~~~~~~~~~~

``ngi_gram`` converts G to block-floating form, 18-bit I/Q mantissas m with
one exponent E, so that an entry's value is m x 2^E.

* dmax and dmin are the largest and smallest diagonals (as integers at
  2^-30), p = pos(dmax) and pmin = pos(dmin).
* The pre-scale s_pre = (61 - p - pmin) >> 1 (arithmetic shift) scales G by the
  power of two nearest 1/sqrt(dmax x dmin), so that the entries of G and of
  its inverse both span the condition number and not its square.
* u = p - 17. Every component becomes sat_18(shift(v, u)), which puts dmax
  in [2^16, 2^17).
* E0 = p - 47 + s_pre. The value of an entry is then G x 2^s_pre, and the
  inverter's scale s starts at s_pre.

The inverter works on the upper triangle: four real diagonals D[i] and six
complex entries A[i][j] with i < j. A lower entry reads as the conjugate of
its mirror. If dmax is zero every mantissa is zero and the first pivot fails.
Note that a sigma^2 below the mantissa LSB of the hand-off is lost (for
example sigma^2 = 1 at a diagonal of 2^28), so two equal layers with such a
sigma^2 still fail.

Gauss-Jordan inversion
~~~~~~~~~~~~~~~~~~~~~~

The inverter applies the sweep operator to each index once, in pivot order.
Sweeping index k of a Hermitian matrix a with pivot d = a[k][k] gives
-1/d at (k, k), a[k][j]/d in row k and column k, and
a[i][j] - a[i][k] a[k][j]/d elsewhere. The result stays Hermitian, and after
all four sweeps it is -G^-1. In mantissa terms, for each of the four pivots:

1. Pivot search. k is the unswept index with the largest D[k], the lowest
   index on a tie. The subband has failed, and the inversion stops, if
   D[k] <= 0 or if D[k] is below its pivot floor. The margin
   m = pos(D[k]) + E - E0 - (s - s_pre) is the pivot's size in bits above the
   hand-off LSB, and the floor is f[k] = 4 when the diagonal held 4 or 5 bits
   at the hand-off (h[k] = pos of its hand-off mantissa), else f[k] = 5. The
   pivot fails when m < f[k].
2. Reciprocal. d = D[k], n = 17 - pos(d) (0 to 16), dn = d << n and
   q = (floor(2^34 / dn) + 1) >> 1, which is 2^33 / dn rounded, in
   [2^16, 2^17]. The reciprocal 1/d is q x 2^(n - E - 33).
3. Row normalization. For each j /= k, with a_kj the entry read at (k, j),
   each component of R[j] = rnd(a_kj x q, 17). R has the grid 2^(n - 16) and
   stays within 18 bits. One reciprocal q is broadcast to all six products.
4. Elimination. For i < j, both /= k:
   X[i][j] = (A[i][j] << (16 - n)) - a_ik x R[j] (a complex product).
   For each diagonal i /= k:
   X[i][i] = (D[i] << (16 - n)) - Re(a_ik x R[i]).
   Both have the grid 2^(E + n - 16). a_ik is the entry read at (i, k) before
   this pivot.
5. New entries before renormalization: D[k] = -q on the grid
   2^(n - E - 33); row k (j > k) holds R[j] and column k (i < k) holds
   conj(R[i]), on the grid 2^(n - 16); every other entry holds X.
6. Rebalancing. With k now counted as swept, an entry (i, j) belongs to the
   swept group when i and j are both swept, to the open group when neither
   is, and to the mixed group otherwise. D[k] is therefore swept, and so are
   the entries of row and column k at an index swept before this pivot.
   Tswept and Topen are the largest pos(abs(v)) + grid(v) over the nonzero
   components v of the swept and the open group, and
   t = (Tswept - Topen) >> 1, an arithmetic shift, so the halving rounds
   down. The grid of every open component is raised by t and the grid of
   every swept component is lowered by t. Mixed components keep their grid,
   and no mantissa changes. When no open component is nonzero (always at
   the fourth pivot) t = 0. The scale s becomes s + t.
7. Renormalization. E' = max over all nonzero components v of
   (pos(abs(v)) + grid(v)) - 17, with the grids after rebalancing. Each
   component becomes sat_18(shift(v, E' - grid(v))), and E' becomes the
   new E.

Multiplying G by 2^t multiplies the open block of a partial sweep by 2^t and
its swept block by 2^-t, and leaves the mixed entries as they are. After
rebalancing the array is thus the partial sweep of G x 2^s for the new s,
and the step changes which bits the mantissas keep, not what they stand for.
The swept block grows toward the reciprocals of the small eigenvalues of G
while the open block shrinks toward them. For correlated layers the two end
up about the square of the condition number apart, and under one exponent
the open block, which holds the remaining pivots, would keep only a few
bits. After rebalancing the tops of the two groups are level, or the swept
top is one higher when Tswept - Topen is odd.

The pivot floor guards the other side of the step. A Schur complement that
is only rounding noise of a few hand-off LSBs rounds to zero without
rebalancing, but rebalancing can raise it to a full mantissa. Such a pivot
would give a wrong inverse that nothing flags, so it fails. The margin
counts in units of G x 2^s_pre, in which the hand-off LSB is 2^E0, and the
first pivot always keeps 17 bits.

The floor judges a pivot by the bits that its diagonal has lost since the
hand-off, h[k] - m, as well as by its size. A diagonal that held 4 or 5 bits
at the hand-off passes at 4 bits, so it may have lost one bit. A pivot of 4
bits whose diagonal held 6 bits or more has lost at least two bits to
cancellation and fails, as does every pivot below 4 bits. A diagonal of 3
bits or fewer at the hand-off keeps the floor of 5. Its value is too coarse
to trust, and rounding can raise it to 4 bits. The floor derives from the
accuracy study (accuracy notes, Pivot floor). A weak layer about 36 to 42 dB
below the strongest, with sigma^2 below it, now passes where release 1.2
failed it (design review, G5). Release 1.2 used f[k] = 5 for every diagonal.

In hardware each diagonal has a flag, set when the inverter loads the
hand-off if bits 16 to 5 of its mantissa are clear and bit 4 or 3 is set.
The registered floor mask holds bit b (0 to 17) set when b + 1 + E - E0 -
(s - s_pre) >= 5. A diagonal with its flag reads the mask one bit up (bit
b + 1 for its mantissa bit b), so the pivot search needs no added cycle.

After the fourth pivot the inverse is unloaded as the negation of the array,
each component saturated to [-(2^17 - 1), 2^17 - 1] so that negation and
conjugation stay exact. Its exponent for the weight pass is
Einv = E + s, which folds the pre-scale and every t back in. Exponents and
the scale are held in 12 bits and never leave that range for any input. The
widths of the entries bound t to [-58, 32] at each pivot and s to
[-124, 111]. After a failure the inverse and its exponent are don't-care.

The row normalization uses the broadcast-operand structure of the
precompute-reuse nibble multiplier (A Logic-Reuse Approach to Nibble-based
Multiplier Design for Low Power Vector Computing, section II.B): the nibble
multiples of q are formed once per pivot and shared by all six products. The
integer products are those of a plain multiplier, so results stay bit-exact.

Weights
~~~~~~~

The full inverse M[i][l] is read from the unloaded upper triangle (diagonal
with Q = 0, lower entries as conjugates). The weight pass sets a = H[i][k]
and b = M[i][l] and sums over i = 0 to 3, giving the raw weight
w[k][l] = sum over i of conj(H[i][k]) M[i][l], exact in 40 bits, with the
value w x 2^(Einv - 15).

Phase alignment
~~~~~~~~~~~~~~~

Each point's offset theta is a 12-bit angle, 4096 steps a turn. Cosine and
sine come from a 16-iteration CORDIC:

* the quadrant is theta[11:10], and z = theta[9:0] << 8, in units of
  2 pi / 2^20;
* x = 159188 (the CORDIC gain compensation, 0.607253 x 2^18), y = 0;
* for i = 0 to 15: if z >= 0, x, y, z become x - (y >> i), y + (x >> i),
  z - alpha[i], else x + (y >> i), y - (x >> i), z + alpha[i], with
  arithmetic shifts;
* alpha = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326,
  163, 81, 41, 20, 10, 5 (atan(2^-i) in units of 2 pi / 2^20, rounded);
* c0 = sat_16(rnd(x, 3)) and s0 = sat_16(rnd(y, 3));
* by quadrant 0, 1, 2, 3, (c, s) is (c0, s0), (-s0, c0), (-c0, -s0),
  (s0, -c0).

The residual angle after 16 iterations leaves an error of up to 1.6 LSB, so
theta = 0 gives (32767, -1). x reaches 262146 and needs 20 signed bits.

Each raw weight of the point is rotated by e^(j theta):

* rI = rnd(wI c - wQ s, 15)
* rQ = rnd(wI s + wQ c, 15)

The rotated weights keep the exponent Einv - 15 and need at most 38 bits.

Output rounding
~~~~~~~~~~~~~~~

For each point and subband, mx is the largest abs(rI) or abs(rQ) of the
point's 32 rotated weights, and sh = pos(mx) - 15. Each output component is
sat_16(shift(r, sh)), so the largest lies in [2^14, 2^15) (only a value
rounded up to 2^15 saturates). ``wtP_exp`` = sat_8(Einv + sh), and a weight's
value is its Q1.15 mantissa x 2^wtP_exp. If mx is zero every output is zero
and ``wtP_exp`` is 0.

Failed subbands
~~~~~~~~~~~~~~~

A subband fails when a pivot is not positive or falls below the pivot
floor, or when any of its three channel slots carries a framing error. All
96 of its weights are written as zero, ``wtP_exp`` is 0 and ``wtP_err`` is
set on its slot on all three streams. The register counters count each
failed subband once. A subband with a framing error counts as failed by
framing only, because its channel words can be overwritten during its pass
by a burst that is taken at once.

Unit interfaces
---------------

The units meet at the interfaces below. All are on ``clk``. "rst" is the
core reset from the third stage of its synchronizer, active high.

Job hand-off (``ngi_sched`` to ``ngi_fetch``): ``job_valid``, ``job_ready``,
``job_slot[3:0]``, ``job_sigma2[31:0]``, ``job_phase0..2[11:0]`` and
``job_err`` (a framing error on any of the three channel slots). A job moves
on a cycle with both valid and ready.

Channel slot release (``ngi_fetch`` to ``ngi_sched`` and each
``ngi_ingest``): ``rel_valid`` for one cycle with ``rel_slot[3:0]`` once the
weight pass has read the slot in all three banks. The slot becomes empty and
unclaimed.

Channel bank read (``ngi_fetch``): ``chrd_en[2:0]`` (one bank a cycle) and
``chrd_addr[7:0]``; the data is on ``chrd_data0..2`` in the next cycle. A
read has priority: the ingest's write request to that bank is refused in that
cycle (``wr_grant`` low) and retried.

Gram results (``ngi_lane`` to ``ngi_gram``): the ten entries as 40-bit I and
Q, indexed 0 to 3 for the diagonals (0,0), (1,1), (2,2), (3,3) and 4 to 9 for
(0,1), (0,2), (0,3), (1,2), (1,3), (2,3), with ``sigma2``.

Inverter load (``ngi_gram`` to ``ngi_gj``): ``gjin_valid``, ``gjin_ready``,
the ten 18-bit mantissa pairs in the same order (diagonal Q ignored),
``gjin_exp`` (E0, 12 bits) and ``gjin_scale`` (s, 8 bits).

Inverse (``ngi_gj`` to ``ngi_fetch`` and ``ngi_lane``): ``inv_valid``,
``inv_release`` (pulse: the weight pass is done with it), the ten unloaded
entries as 18-bit pairs in the same order, ``inv_exp`` (Einv, 12 bits) and
``inv_fail``. The inverter holds two inverses, so it can compute the next
while the weight pass reads the current one.

Weights (``ngi_lane`` to ``ngi_align``): each lane presents
``w_valid``, ``w_index[6:0]`` (o = 4k + l) and 40-bit I and Q for one cycle;
several lanes may present in the same cycle and the aligner takes them all.
The weight pass is started with ``wp_start`` carrying the slot, the three
phases, ``inv_exp`` and the failed flag; the fetch starts a weight pass only
while ``align_ready`` is high.

Weight bank write (``ngi_align``): ``wtwr_en[2:0]``, ``wtwr_addr[7:0]``,
``wtwr_data[63:0]``. It always wins over the readout's read.

Completed slot (``ngi_align`` to ``ngi_readout`` P): ``done_valid`` with
``done_slot``, ``done_exp[7:0]`` and ``done_err``, after the slot's 16th
word is written.

Weight slot release (``ngi_readout`` P to ``ngi_sched``): ``free_valid``
with ``free_slot`` after the slot's last beat is sent.

Schedule
--------

A subband is two lane passes and one inversion.

* Gram pass. For each of the 24 ports the fetch reads two words and the
  lanes accumulate the ten entries of G: 24 x ceil(10 / L) cycles, 120 at two
  lanes and 96 at three.
* Inversion. At most 16 cycles a pivot, 64 in all, plus at most 8 for load
  and unload.
* Weight pass. Output o = 4k + l goes to lane o mod L, and each output takes
  four cycles in one accumulator: 4 x ceil(96 / L) cycles, 192 at two lanes
  and 128 at three.

The lanes alternate the Gram pass of subband n+1 with the weight pass of
subband n, so the inversion of n+1 runs beside the weight pass of n. At two
lanes a subband takes 120 + 192 cycles plus at most 8 of pass turnaround, 320
cycles against the required 384. At three lanes it takes 232.

Clocks and resets
-----------------

``clk`` (1.0 GHz) drives everything but the register port's own flops.
``reg_clk`` (250 MHz, asynchronous to ``clk``) drives the register port's
capture registers, its acknowledge synchronizer and its read data register.
Both clocks run at 100 MHz in scan shift.

Each reset is synchronized in its own domain by three flops. Only the second
stage reads the first. The ready and acknowledge flops are cleared from the
second and third stages, and the logic is reset from the third, so no port
accepts a transfer in the cycle in which the logic enters reset or while it
is held there. Flops use synchronous reset, and every clock gate's enable
includes its domain's reset ahead of the enable register, so that a gated
register sees a clock edge during reset.

===================  ===================================  =========================
Reset                Minimum length                       What it clears
===================  ===================================  =========================
``rst_n``            8 ``clk`` cycles                     the core domain: slot
                                                          states, jobs, datapath,
                                                          counters
``reg_rst_n``        8 ``reg_clk`` cycles                 the register port and the
                                                          core half of its crossing
===================  ===================================  =========================

Eight cycles cover the three synchronizer stages, the clock gate enable
register and the deepest reset path. The parameter table has no reset and
keeps its contents over both resets.

A core reset alone drops every job, beat and descriptor in flight. A
sender is not reset with the block, so it finishes a burst that the reset
cut off. The first burst on each channel stream after a core reset is
framed as usual, except that an early last ends it without marking a slot
or counting an error, because it is taken as the rest of such a burst. A first burst after a
reset that really ends early therefore fills nothing. Ports
show ready low from the second synchronizer stage until the reset ends. A
register access in flight is delayed, never split: the core half of the
crossing is reset by ``reg_rst_n`` synchronized into ``clk``, and it performs
an access only while the core is out of reset. A register port reset alone
clears ``reg_ack`` and abandons the access in flight. A write that the core
half had already performed stays written. The host must drop ``reg_req``
while ``reg_rst_n`` is low, because a request still high after the reset is
taken as a new access.

Test
----

Every flop is a scan flop. Chains are stitched by placement: seven chains on
``clk`` and one on ``reg_clk``, so no chain changes clock and no lockup latch
is needed. No chain ends on a synchronizer's first stage. Clock gates are the
kit's integrated gates with their test enable on ``scan_en``. The scan ports
stand in the RTL with outputs tied low and are rewired by the flow.

Power
-----

* Two levels of clock gating. Each unit has one gate near the clock root,
  and the row and stage gates sit below it. At idle the unit gates close.
* Each multiplier's operand registers load only when the unit has work.
* Each SRAM bank has a gate of its own on the root clock inside
  ``ngi_sram``, opened by the bank's chip enable or the core reset. The macro
  draws clock power on every edge, so a bank that is not accessed sees
  neither an edge nor chip enable.
* Gate enables are computed from registered state a cycle ahead. No input
  port reaches a gate enable through logic. A bank's chip enable is
  therefore formed from the requesting units' registers, never from a port.
* RVT is the default; LVT where a path needs it; SLVT on at most 25% of
  cells.
