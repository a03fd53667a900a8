Nannygai-PRC verification
=========================

The top-level testbench ``nannygai_tb`` checks the block through its ports
alone. It holds one instance, ``dut``, with its default parameters, and it
reads nothing inside it. Every expected weight comes from the vectors that the
reference model writes into ``tests/cases`` (``random.hex`` with 64 records and
``corners.hex`` with 66). The slot fills that the framing and reset cases
expect agree with ``frame_stream`` in the model. Its self-test holds the
beat sequences of the earlier cases, and we ran it on the stream
sequences of the cases added for bursts taken at once. The bench was written
from the specification and the interface document, not from the RTL.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` (1 ns). ``reg_clk`` runs at
4 ns with its edges 1.37 ns after those of ``clk``, so the two never coincide.
Inputs that the test threads drive change on falling edges, and outputs are
sampled on rising edges.

We drive the block with these parts:

* Three channel drivers send bursts from per-stream lists. Each burst is a
  good one, one of the framing errors below, or a list of up to 48 beats with
  the slot and last of each beat. A driver holds a beat until it moves, and it
  leaves gaps at a rate that the run sets. A test can also stop a driver
  before a chosen beat. Between beats the data, slot and last inputs carry
  random values, except in the runs that measure power.
* The descriptor thread sends descriptors in list order, with random values in
  the reserved bits [31:9]. A case can move a descriptor ahead of another one
  in the list (``send_before``), which also marks the order as chosen. Before
  it sends a descriptor, it makes sure that the cluster holds the record's
  sigma^2 and phases. If the cluster holds something
  else, the thread waits until no descriptor for that cluster sits untaken in
  the holding register, then writes the three table words. A descriptor counts
  as accepted once ``desc_ready`` is high again or a beat of its subband has
  left. The block may keep ``desc_ready`` low until the next valid arrives.
  The framing run can hold back every descriptor for a while.
* The register host runs the four-phase handshake on ``reg_clk``. It raises a
  request only after ``reg_ack`` is low, and never while ``reg_rst_n`` is low.
  A lock keeps the three writes of a cluster together. An acknowledge that
  arrives while a register port reset is on its way in belongs to the
  abandoned access, so the host ignores it.
* The weight side drives each ``wtP_ready`` at a rate that the run sets, with
  stalls of a chosen length.

A cluster may hold the record's phases plus whole quarter turns. A quarter
turn on point P multiplies that point's weights by j exactly, since ``rnd`` is
symmetric about zero. The exponents are unchanged, so the expected beats are
the record's beats with I and Q swapped and negated. The one exception is a
component that saturated at 32767, whose unsaturated value may have been
2^15. Its negation is therefore either -32767 or -32768, and both are
accepted. This lets one record serve several cluster entries. It also lets one
subband be held against two entries that differ in every point.

Checks in every run
-------------------

* Each weight beat is compared bit for bit with the expected data, exponent,
  error flag, slot and last flag. A subband whose framing failed expects zero
  data, exponent 0 and ``wtP_err`` on all three streams. So does a record whose
  pivot fails.
* A beat for a slot with no expected subband fails, as do extra beats and a
  slot that changes within its 16 beats. Subbands for one slot must leave in
  descriptor order.
* The three streams must send the same sequence of subbands.
* Slot interlock: no beat of a subband may appear before the previous subband
  on the same slot has left all three streams.
* Core reset: the channel and descriptor ready outputs must be low at every
  ``clk`` edge from the third edge after the first edge that samples ``rst_n``
  low, up to and including the third edge after the first edge that samples it
  high. The weight valid outputs must be low over the same edges, starting one
  edge later. A gated flop sees the reset one edge late through its
  registered gate enable.
* Register port reset: ``reg_ack`` must be low over the same window, counted
  in ``reg_clk`` edges. Outside resets, ``reg_ack`` may rise only while
  ``reg_req`` is high and fall only while it is low.
* Descriptor order, as an assertion on the bench's own traffic. A descriptor
  that goes ahead of an earlier burst's on any stream is checked against the
  specification's rule. The bench frames that stream from the last core
  reset up to the descriptor's own burst. An earlier burst blocks it when
  the burst waits at its first beat for a slot that still holds a fill, or
  at its mark for a slot that already keeps a refill. The fills that such a
  wait is for block it too. A burst that the framing rules take at once, or
  that finds its slot empty, blocks nothing. A fill counts as held until its
  subband has left all three streams, which is never earlier than its
  release, so the check errs towards failing. A descriptor may go ahead of
  an earlier burst's at all only when a case chose that order.
* A run that stalls fails. This happens when a wait in the test runs past its
  limit, when no port moves for 40,000 cycles while work is outstanding, or
  when simulated time reaches 10^6 clock periods.
* When a run has drained, the status register must read zero. The counters at
  0x002 to 0x007 must then equal the bench's own counts since the last core
  reset.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 30 34 18

   * - Run
     - Drives
     - Checks beyond those of every run
     - Specification rule
   * - ``+test=workload``
     - 64 subbands from ``random.hex``, slots in turn. Each descriptor follows its three bursts, and weight streams are always ready.
     - ``FIGURE subband_cycles N``: cycles between the last weight beats of subbands 16 and 48, divided by 32. Fails if N > 384. Also prints ``workload_start_ns`` and ``workload_end_ns``.
     - Schedule, and the required one subband per 384 cycles
   * - ``+test=quarter``
     - Ten subbands, with one burst set and one descriptor every 1,536 cycles. There is no register traffic in the window.
     - Every beat. Prints the window of eight periods as ``quarter_start_ns`` and ``quarter_end_ns``.
     - Quarter-load activity for power
   * - ``+test=idle``
     - Four clusters programmed, then 10,000 cycles without traffic, with inputs held.
     - Every output except ``scan_out`` holds its value, and no weight valid rises. Counters stay zero. Prints ``idle_start_ns`` and ``idle_end_ns``.
     - Power (idle)
   * - ``+test=random +seed=1`` and ``+seed=2``
     - 96 subbands, 15% of them from ``corners.hex``, with random slots, clusters and quarter turns. Gap and ready rates change every 500 to 2,500 cycles, and single weight streams stall for 300 to 3,000 cycles. Descriptors go before and after their bursts. ID, status and counters are read throughout.
     - Every beat. A counter read during traffic lies between the subbands delivered before the request and those sent by the acknowledge. Status bit 0 agrees with bits [4:2].
     - Streams, descriptor, weight streams, counters
   * - ``+test=backpressure +seed=7``
     - 64 subbands in slot order at full input rate. Each weight stream is stalled in turn for 3,000 cycles.
     - Each other stream sends at least 32 beats while one is stalled.
     - Weight streams (a stalled stream blocks the others only through the interlock)
   * - ``+test=slotreuse``
     - Three rounds with one weight stream stalled. Each round sends descriptors for slots S, S, S, S+1, S back to back, with different records and clusters. Then six subbands on one slot, unstalled.
     - After 3,000 cycles the first subband has left the other streams and no beat of the second has appeared. Status reads 0x2, with one descriptor held and no subband in flight. Each subband carries its own weights.
     - Descriptor, and where requests meet (two descriptors for one slot)
   * - ``+test=numeric``
     - Every ``corners.hex`` record, first as written, then with random quarter turns. Records 41 to 57 drive the row-normalization magnitudes through every bit length from 0 to 17 at some pivot.
     - Every beat, and the count of pivot failures at 0x003. Fails if the file holds no pivot failure.
     - Numerics, failed subbands
   * - ``+test=framing``
     - Each case has its errors on one stream and good bursts on the other two. Six cases run first on a mix of streams, then every case on stream 0, 1 and 2 in turn, on slots that move with the stream. Early last on beat 9 and on beat 0, each followed by a good burst for the same slot. Last on beat k and on beat 15 of one burst of 16 beats on consecutive cycles, followed by three good bursts for the slot (k = 11, 2, 14 on stream 0, 7, 12, 0 on stream 1 and 5, 9, 1 on stream 2). Two short bursts of 6 and 10 beats for one slot, 40 cycles apart. An early last on beat 9 followed by a short burst of 3 beats for the same slot, or of the 6 completing beats for another slot. A missing last followed by a good burst for another slot, a good burst for the same slot, or a short burst for another slot. Bursts of 20, 17 and 29 beats, and of 36, 33 and 47 beats, with the last on their final beat. A slot change on beat 7 to a full slot up to beat 15, a change to a third slot with beat 15 on the full slot, a change and return, a change on beat 5 ended by a last on beat 9 followed by the 6 beats of its rest, and a wrong slot on beat 15 alone, followed by three good bursts for that slot. Errors on two streams of one subband. Then cases on stream 0 with slots 3 and 4 empty, in which slot 4's descriptor goes ahead of slot 3's. A burst for slot 3 of 16 beats on consecutive cycles with the last on beat k and on beat 15 (k = 0 to 14), or of 16 + m beats with the last on the final beat (m = 1 to 15) or of 33, 40 and 47 beats, is followed by a good burst for slot 4 on every stream. A good burst for slot 3 after an early last goes ahead of slot 4's burst on stream 0 only, and early lasts on all three streams are each followed by a good burst for slot 3. A burst of 20 beats for slot 3 follows an early last. With descriptors in order, a good burst for slot 3 follows a failed refill, and a missing last is sent on a ``corners.hex`` record whose pivot fails.
     - A burst with an error fails the subband of its first beat's slot, with zero weights, exponent 0 and ``wtP_err`` on all three streams. Every other subband carries its own weights, since the good subbands of a case use records whose weights differ. The rest of a burst after an early last, the end of a long burst and the beats after a slot change fill nothing, and a burst of 33 to 47 beats fills its slot twice, both failed. In the cases on a full slot, descriptors are held until the stream has sent the burst after the slot change, which must happen within 3,000 cycles, and the full slot's subband is correct. In the cases with slot 4's descriptor first, the burst after the error is taken at once, so slot 4's subband carries its own weights and slot 3's fails. A good burst for slot 3 after an error carries its own weights once the failed subband has left, and a burst of 20 or 33 to 47 beats fails a second subband on slot 3. A subband with a framing error and a pivot failure counts at 0x004 only. Counters 0x004 to 0x007 are checked after each case.
     - Framing, failed subbands
   * - ``+test=regs``
     - Reset values, the whole table, staging through 0x010 and 0x011 and through another cluster's words, and writes to unlisted and read-only addresses. Then 40 subbands, every third on a cluster that a second thread stages with junk and recommits between two entries while they are in flight.
     - Read-back of every word. Unlisted addresses read zero, and a write to a read-only or unlisted address changes nothing. A subband on the changing cluster matches one whole entry, never a mix. If the entry was committed before the descriptor was sent, only that entry is accepted. Both entries must be used.
     - Registers, and where requests meet (commit against acceptance, staging against a descriptor in flight)
   * - ``+test=resets +seed=3``
     - Core reset alone (8 cycles) three times from random traffic, then mid-burst, mid-subband and mid-readout. Register port reset alone (8 ``reg_clk`` cycles) three times during traffic, and both together twice. Core reset inside a burst for slot 5 that the sender finishes after the reset, first on stream 1 after beat 0, then on each stream after beat 0, after a later beat, inside a pause of 120 cycles, and with the next beat presented as the reset starts and held across it. The subband is then sent again, and two more follow on slot 5. On each stream, a core reset followed by a burst of 5 beats on another slot and one of 4 beats ahead of a good burst. Core reset at each of 36 ``clk`` offsets into a read and a write, and register port reset at each of 40 offsets. Bursts and a descriptor wait across the end of each core reset from traffic, a register access waits across the end of each core reset in the offset loops, and the next access follows each register port reset in its first cycle.
     - Ready and acknowledge windows. New traffic is correct after every reset, and the counters restart from zero. The rest of a burst cut by a reset fills nothing and counts no framing error, so the three subbands after it carry their own weights. The first short burst after a reset fills nothing, and the second fails its subband. The table survives both resets, and traffic across a register port reset alone is untouched. An access across a core reset completes with the right data, and the staged words survive it. An access cut by a register port reset leaves the old value or the new one, and the staged words read zero after it. The next access returns its own data, and a repeated access would show in the read-back.
     - Clocks and resets, and where requests meet (core reset during a register access, register port reset during an access)

The runs are deterministic for a given ``+seed`` (1 when absent). The bench
uses its own random generators, so a simulator's seeding of ``$urandom`` does
not change them.

Readings of the specification
-----------------------------

Where the documents leave a choice open, the bench accepts either outcome or
avoids the case:

* Across a reset, the bench drops its valid inputs at once. It presents new
  traffic from the fifth edge, when every ready is known to be low. Only in
  the cases of a burst cut by a reset does the sender finish its burst.
* A burst that is taken as the end of an earlier one marks nothing, so it is
  not counted as a framing error. Nor is a first burst after a reset that
  ends early.
* The same slot, in the rules for the burst after an error, is the slot of
  the earlier burst's first beat. A burst that ends early without an error,
  such as the first one after a reset, leaves nothing for the next burst to
  complete.
* The long bursts of the bench are long by 1 to 15 or 17 to 31 beats. A
  burst long by exactly 16 or 32 beats, whose further 16 beats end with a
  last on their beat 15 and so fill the slot as a correct burst, is not
  driven.
* A slot change that runs to beat 15 without a last, which the
  specification takes as a missing last, is not driven.
* A subband with a framing error is counted at 0x004 alone, even when its
  pivot fails too. One case drives both, with a missing last on a record
  whose pivot fails, so that all 16 words of the record are sent. The
  counter check holds whether or not the block writes them.
* Subband order across different slots is not checked against descriptor
  order. The specification ties it only to the order in which the aligner
  completes slots.
* Counter 0x002 is taken to count failed subbands too, since their zero
  weights are written to all three banks.

What the bench does not check
-----------------------------

* Weights for sigma^2 or channel values outside the vectors. A cluster entry
  varies from its record only by quarter turns of the phases.
* The entry race changes sigma^2 only because ``corners.hex`` holds two
  records with the same channel and different sigma^2. Without such a pair,
  it changes phases only, and it prints a note.
* The cycle at which ready rises, after a reset or after valid. Nor is the
  rate of one descriptor every two cycles checked, or the order of slots
  between subbands, or the status register during traffic beyond the
  agreement of its fields.
* That no access is performed twice is seen only where it would change a
  value that is read back.
* Counter wrap at 2^32, scan, and ``scan_out``.
* Framing beyond the listed cases. No run draws random beat sequences.
* Bursts taken at once under gaps or stalls. Those cases run at full input
  rate with the weight streams always ready.
* Clock gating and toggle activity. The idle run checks that the outputs
  stay still, not the activity inside the block.
* ``reg_clk`` keeps one phase to ``clk`` in every run. The offsets in the
  reset run step the resets, not the clock phase.

Surviving mutants
-----------------

The sign-off command's mutant draw (run full-4) left five survivors. The
framing case with its last beat on a full slot was added for 111
(``u_ingest2.head`` held at 0 in the full-slot lookup), which a run with the
case then caught.

The mutant draw of 2026-12-23 on commit 57215c2 (``--only bench,mutants``, the
default seed) caught 27 of 30 mutants over all modules and 19 of 20 in
control logic. It left the same four: 9, 18 and 27 over all modules and 112
in control logic, and a repeat gave the same. The eleven runs took 9.5 and
7.9 s together, and the bench check with its build 34 and 32 s. No check
was added for the four, because no test from the specification that the
sign-off command runs can fail any of them. For 9 and 27 no input can, and
18 and 112 change only what happens inside the block.

The draw of run full-14 (release 1.4, the default seed) caught 27 of 30
mutants over all modules and 20 of 20 in control logic, with two more
proved equivalent. It left 9, 18 and 27, described below. The draws of run
full-15 (release 1.4.1), of run full-17 (release 1.4.2) and of
``--only lock,design,bench,mutants,coverage`` on their sources caught the
same counts and left 9, 18 and 28, where 28 is the mutant that the earlier
draw numbered 27. No mutant of these draws fell in the refill
logic of ``ngi_ingest``, whose lines and branches the bench covers.

A bench check on signals inside the block cannot be used. The sign-off
design check fails a bench that reaches inside ``dut``, and gatesim runs the
same bench on netlists. The mutant runs build every bench, the design's and
any ``[[extra_bench]]``, against one flattened netlist whose inner nets have
no names. A reference such as ``dut.u_sched.unit_en`` does not build there:
Verilator stops with "Can't find definition of 'u_sched'" on this draw's
netlist. A check of the inverse that ``ngi_gj`` hands to the weight pass
would not catch 9 or 27 either, for the reasons below.

* 9 holds bit 2 at 1 in the open group's leading-one search
  (``ngi_gj_msb.v`` line 13, ``u_gj.u_exponent.group[0]``). When no
  eliminated open entry has a bit above bit 1, the search reports bit 2 and
  a nonzero group. At the fourth pivot the open group is always empty, so t
  becomes (Tswept - 3) >> 1 instead of 0. This lowers E by t and raises s
  by t, and leaves the mantissas and Einv = E + s as they were. The inverse
  handed to the weight pass is therefore unchanged. At pivots 1 to 3 such a
  top leaves the next pivot below the pivot floor, so the subband fails with
  or without the mutant.
* 27 (28 in run full-15's draw) holds one select of the swept group's search at 1 (``ngi_gj_msb.v``
  line 36, ``group[1]``). When the eliminated swept entries have their top
  at bit 24 or 25 on the grid E + n - 16, the search reports bit 26. Tswept
  then changes only if the pivot -q, which lies at pos(q) - 2E - 17 on that
  grid, and the row entries at swept indices lie at bit 26 or below. That
  needs E >= -13 at the second, third or fourth pivot. Pivoting on the
  largest diagonal keeps the partial sweep of a Gram matrix small there.
  The mixed entries are at most 4, and the largest swept and open values
  multiply to at most 6, which holds E at -14 or below. No channel and
  sigma^2 can therefore trigger 27.

  A copy of the reference model with the RTL's group tops, the pivot and
  row entries kept apart from the eliminated entries, ran both changes on
  140,000 subbands. They came from the generator's four families and from
  nearly equal layers, rank-deficient layers and Kahan-type channels built
  for the largest E. Mutant 9 acted before the fourth pivot in 1,713
  subbands, all of which fail anyway. It changed no pivot failure, inverse,
  Einv or weight. Mutant 27 never acted, and the highest E before a passing
  pivot after the first was -15. From arbitrary Hermitian mantissas, which
  no Gram matrix gives, 27 acted in 3 of 20,000 inversions. An earlier
  copy had run 300,000 subbands after run full-4 with the same outcome.
* 18 holds ``u_sched.ready_q`` at 1 in the scheduler's unit gate enable
  (``ngi_sched.v`` line 133), so that gate never closes. The
  specification's power section says that the unit gates close at idle, and
  this mutant breaks that rule, but only inside the block. At the ports a
  descriptor that waits for its slot is accepted one cycle earlier, and
  every later beat moves with it, with the same data. The documents fix no
  such latency. Only the idle power figure can show the open gate.
* 112 holds ``u_ingest1.dropping`` at 1 as the select of the stall term
  (``ngi_ingest.v`` line 274). Outside dropping, the term then asks for a
  last beat on another full slot instead of a first beat on a full slot, so
  the unit gate stays open while a first beat waits for its slot. The other
  case it adds, a burst that closes on another full slot, changes nothing.
  A beat reaches the head either by landing, which opens the gate, or when
  the beat ahead of it leaves, whose own stall term is low. It is processed
  in that cycle or while a write keeps the gate open. After run full-4 the
  port traces of all eleven runs were found equal to those of the RTL, also
  with the last framing case moved to a slot change on beat 15. The
  documents say only that the unit gates close at idle, and a stream with a
  beat waiting for its slot is not idle. No rule fixes this gate.

Running
-------

The bench is built with Verilator from the repository root and run once for
each set of plusargs, with ``+period_ns=1`` added:

.. code-block:: text

   verilator --binary --timing -Wno-fatal --top-module nannygai_tb \
       tb/nannygai_tb.sv tb/fakeram_256x64.v rtl/*.v
   obj_dir/Vnannygai_tb +test=random +seed=1 +period_ns=1

A run passes when its last line is ``BENCH PASS``. Every failed check prints a
line that starts with ``BENCH FAIL``, and the run stops after 20 of them.
``+random_hex=`` and ``+corners_hex=`` select other vector files, and
``+subbands=`` changes the length of the workload and random runs.
``+case=`` runs one group of cases of the framing or reset run, for example
``+test=framing +case=early_last_inside`` or
``+test=resets +case=reset_in_burst``. The group names are those passed to
``case_on`` in the bench. ``+case_value=`` runs one k of
``early_last_desc_first`` or one m of ``long_burst_desc_first``.

With an optimised Verilator build (``-O3``), the eleven runs above take
about 9 s together on the RTL, one after another. The longest, the framing
and reset runs, take about 2.5 s each, and the build about 3 minutes on 4
threads. The bench has no parameter of its own, so it always builds the
block with two lanes, and Verilator refuses ``-GLANES=3`` on its top. A
copy of the bench with ``dut`` set to three lanes, built outside the
repository from the bench and RTL of the current release, passed the
framing, workload (224 cycles a subband) and random runs at seed 1.

ECO 1
-----

Release 1.3 ran the same bench, unchanged in its checks, on the patched
RTL with the patched vectors (ECO 1's configuration at commit 6dd1dbd).
The generator appends eight corner records (58 to 65) on both sides of the
pivot floor at the second, third and fourth pivot, the G5 case among them,
and the current vectors carry them. Release 1.2's RTL fails the numeric run on these vectors at
record 58 (``got ... err 1, expected ... exp 7 err 0``), and the patched RTL
passes every run, the pivot budget assertion included. Coverage and
mutants of the ECO configuration gave the same figures as release 1.2
(run eco1).

Framing rules of release 1.4
----------------------------

The framing and reset cases follow the framing rules of release 1.4. The
ingest of release 1.3 (``rtl/ngi_ingest.v`` of commit 68d836b) was run with the
same bench in a copy of the tree, each case alone with ``+case=``. It fails
the four cases that the new rules were written for:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Earlier ingest
   * - Last on beats 11 and 15 of one burst on stream 0 (slot 3)
     - The next subband fails, and the two after it leave with weights of other bursts and ``wtP_err`` low. A copy of the bench with the last on beat 2 or on beat 12 in the first case failed in the same way.
   * - Missing last before a good burst for the same slot on stream 0 (slot 11)
     - Hang: the second descriptor for slot 11 is never accepted.
   * - Core reset after beat 0 of a burst on stream 1 (slot 5), the rest sent after the reset
     - The subband sent again fails, the two after it leave with weights of other bursts and ``wtP_err`` low, and 0x006 reads 1.
   * - Beat 15 alone on slot 10 in a burst for slot 5 on stream 0
     - The first subband for slot 10 fails, and the other two leave with weights of other bursts and ``wtP_err`` low.

Run whole, the framing run on the earlier ingest first fails in the missing
last of the mixed cases, and the reset run first fails in the core reset
after beat 0 on stream 1. The current ingest passes every run.

Bursts taken at once
--------------------

The specification takes a burst at once when it can be the rest of a
burst that ended at an early last or a missing last, even on the slot that
the error marked. A mark that it makes is kept as a refill until the failed
subband's release. With the ingest of release 1.4 such a burst waited for
that release. If the descriptor of a later burst came first, it sat in the
holding register waiting for its slot, the stream waited behind the rest of
the earlier burst, and the block hung. Two framing groups drive this on
stream 0, with slot 4's descriptor ahead of slot 3's.

We built the bench once against ``rtl/`` and once against ``rtl/`` with
``ngi_ingest.v`` and ``ngi_align.v`` of release 1.4, and ran each k and
each m alone with ``+case_value=``:

.. list-table::
   :header-rows: 1
   :widths: 26 34 26 14

   * - Group
     - Burst for slot 3 on stream 0
     - Release 1.4 ingest and aligner
     - Current RTL
   * - ``early_last_desc_first``
     - 16 beats, last on beat k and on beat 15 (k = 0 to 14)
     - Hang in all 15
     - Pass in all 15
   * - ``long_burst_desc_first``
     - 16 + m beats, last on the final beat (m = 1 to 15)
     - Hang in all 15
     - Pass in all 15

Each hang reads as below for k = 0, with stream 0 inside the rest of slot
3's burst, every ready low and slot 4's descriptor held:

.. code-block:: text

   state: ch_valid 001 ch_ready 000 desc_valid 1 desc_ready 0 wt_valid 000 wt_ready 111, ...
   BENCH FAIL 21552.500 ns: hang: a last on beats 0 and 15 for slot 3, slot 4's
   descriptor first did not drain within 20000 cycles

Run whole, the framing run on the earlier RTL passes every earlier case and
first hangs there. The groups ``refill_every_stream``, ``refill_failed`` and
``long_burst_twice_desc_first`` also hang on it. ``refill_same_slot`` and
``refill_waits`` pass, since there no descriptor waits for a burst behind
the rest. ``framing_and_pivot`` fails with ``register 0x003 reads
0x00000001, expected 0x00000000``, because the earlier aligner counted both
causes. The current RTL passes every group and all eleven runs.

Before this change the order check asked every earlier burst on a stream to
have its descriptor first, which these cases break. We checked the new
check with temporary cases, since removed:

* Good bursts X and Y for slot 3 and Z for slot 4 on every stream, with
  descriptors X, Z, Y. Y waits for X's release at its first beat. The check
  failed with ``bench traffic breaks the descriptor order rule: subband 5
  (slot 4) sent before subband 4 (slot 3), which blocks its burst on stream
  0``, once for each stream. The block did not hang, since X's descriptor
  had gone, but the rule forbids the order.
* The same bursts with descriptors Z, X, Y. The check named X on each
  stream, and the block hung.
* An early last on slot 3, a good refill, a second good burst for slot 3 and
  a burst for slot 4, with slot 4's descriptor ahead of the refill's. The
  check named the refill on stream 0, and the block hung.

The case with a last on beats 6 and 15, with slot 4's descriptor moved but
the order not marked as chosen, failed with ``bench sent subband 4 (slot 4) ahead of subband 3,
whose burst is earlier on stream 0, in an order that no case chose``.

In the same temporary way we delayed the rest of a burst after a last on
beat 6, the end of a burst of 20 beats, and the last beat of a good burst
kept as a refill, by 0 to 799 cycles in steps of one, each followed by two
good bursts for the slot. A case starts to take longer at a delay of 513 to
520 cycles, where the delayed beat comes after the failed subband's
release, so each sweep crosses it. All 2,400 cases passed. The sweeps are
not part of the bench.

Netlist checks
--------------

Four scripts of our own check what the sign-off command does not. Each one
was run once on a damaged input and failed there.

Four-state run after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/four_state.py`` runs the synthesized netlist in Icarus with
four-state values, to show that no control output is unknown after reset.
The kit's RVT cell models are used as shipped. LVT cells get renamed copies
once their Liberty functions match the RVT twin. Every flop, clock gate latch
and SRAM output starts at X. Both clocks run, ``scan_en`` is low and the
inputs sit at idle (valid and request low, data zero, ``wtP_ready`` high).
``rst_n`` is low for 8 ``clk`` edges and ``reg_rst_n`` for 8 ``reg_clk``
edges, the minimum lengths. From the fourth edge after each reset is first
sampled high, and for 300 ``clk`` cycles, the ready, valid, ``wtP_slot``,
``wtP_exp``, ``wtP_err``, ``wtP_last`` and ``reg_ack`` outputs must be 0 or
1. The same holds for the reset synchronizers, slot and claim flags,
scheduler and readout counts, hand-off valids, unit enables, counters, every
clock gate's enable and output, and the SRAM chip and write enables.
``wtP_data`` and ``reg_rdata`` come from registers without reset and are
only reported, as is ``scan_out``. ``make check-four-state`` takes about
30 s and also runs a one-cycle core reset and a ``ch0_ready`` flop forced to
X, both of which must fail. ``make ci`` runs it.

* The run is zero-delay and gate-level pessimistic. A register behind a gate
  whose enable depends on that register can hold X where silicon settles.
  The banks' clocks are gated and stay off at idle, so the SRAM model's
  outputs keep their initial X. ``wtP_data`` and ``reg_rdata`` are then
  unknown in every sample, which the run reports and does not fail, since
  both come from registers without reset.
* Only idle inputs, one ``reg_clk`` phase and the netlist before placement
  are simulated. A reset of 2 to 7 cycles also passes, so the run does not
  confirm the 8-cycle minimum.

Netlist simulation and scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/gatesim.py`` writes the netlist of a database with OpenROAD and
builds it with Verilator, with ``tb/fakeram_256x64.v`` and one model for
each standard cell in use, written at run time from the kit's slow-corner
Liberty. The scan flop (``SDFHx1``, with only ``QN``) stores the inverted D
or SI, and the clock gate is a latch open while CLK is low. The simulation
has no delays. We use it to record activity for the power figures and to
flush the scan chains. The bench's own pass on the final netlist is the
sign-off command's.

``scripts/scan_shift.py`` checks every chain of a database against the chain
list that the tree stage writes after it orders the chains again
(``4_cts_chains.txt``). It first follows each
chain in the netlist from ``scan_in[N]`` to ``scan_out[N]`` through SI and QN
pins, buffers and inverters, and compares the flops with the list in order.
Then ``tb/scan_shift_tb.sv`` holds ``scan_en`` high and both resets
asserted, and shifts all eight chains together at 100 MHz on both clocks,
for as many shifts as the longest chain has flops plus 130. Each chain gets
its own walking one, walking zero, alternating run and random bits. Every
stage inverts, so the expected output is the input delayed by the listed
length, inverted when that length plus the inverters on the path is odd.
The check fails on any difference in order, length or value, and when a
clock's edge count differs from the number of shifts. On the placed
database it failed at stage 100 with two flops of chain 3 swapped in the
list, and on both the walk and the flush with chain 5 one flop short. Only
shift is simulated, not the capture cycle.

Power ratios and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_ratios.py`` measures the idle and quarter-load targets on
the final netlist. ``+test=workload``, ``+test=quarter`` and ``+test=idle``
run on the netlist with a VCD of ``dut``, and each dump is cut to the window
that its run prints (``workload_start_ns`` to ``workload_end_ns``, and the
quarter and idle pairs). The window file beside each dump also holds the
bench's line with the test and its seed. The dump records nets, so each net
is declared again under the names of its pins before ``read_vcd`` reads it.
One OpenROAD session reads the database and the SPEF once and the three
dumps in turn, at SS with the functional SDC.

Every figure is given on two bases. The standard-cell figure is the sum of
the sequential, combinational and clock groups (internal, switching and
leakage), and it alone decides the specification's ratios: idle at most 15%
and quarter load at most 40% of full load. The total adds the six banks'
power from the same ``report_power`` run and is marked as an estimate, since
the SRAM view is typical only. For each run the script also prints the
activity behind the figure: the bench run and its seed, the window, and by
unit the flops and their mean toggle rate and the clock gates and the share
of cycles each passes an edge.

The script fails when a window or its seed line is missing, when a dump does
not cover its window, when its clock is more than 1% off the SDC period,
when fewer than 95% of the pins are annotated, when a flop or gate output is
missing from a dump, or when the activity that ``report_power`` used on a
gate output or an SRAM pin differs from the dump's by more than 1%. Without
a SPEF it runs only with ``--estimate``, and its figures are then marked as
estimates. Glitches are not counted, since the simulation has no delays.
Given the idle dump as the full-load one, it failed as it should.

``scripts/clock_tree_report.tcl`` reads one corner a session with propagated
clocks. For ``clk`` and ``reg_clk`` it gives the insertion delay at the
registers and at the six SRAM clock pins, the spread and
``report_clock_skew``, the worst clock pin slew, the tree cells by Vt, and
the offset of each port register from the mean arrival. It fails when a
clock is not propagated, a register has no arrival or a clock has no tree
buffer. On the placed database, without a tree, it failed as it should.
