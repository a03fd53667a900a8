Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second reading of the plan found four
more cases. The pivot floor of ECO 1 (release 1.3) was reviewed the same way, from the
requirements, the specification and the proposed rule alone, and the rule
was changed after it (rows E1 to E6). The power recovery plan of release 1.5
was reviewed from the requirements, the specification, the plan and the
power breakdown of release 1.3, before any trial changed the tree (rows L1
to L7). Each finding below held for the plan. The table gives the failing
case, its severity, the fix that the specification now carries and the bench
run or flow run that covers it.

Bench runs are named by their plusargs (``test=framing``). Flow runs are
listed in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A second descriptor for slot 5 is accepted while the first is in
       flight. Its Gram pass reads the first subband's channel and its
       weights can overwrite unread ones.
     - high
     - Channel slots are claimed and weight slots reserved at acceptance. A
       descriptor waits for full, unclaimed channel slots and empty weight
       slots.
     - ``test=slotreuse``
   * - DR2
     - G = diag(1, 2^-9, 2^-9, 2^-9). The shared exponent rounds the
       remaining diagonals to zero after two pivots and the subband fails.
     - high
     - G is pre-scaled by the power of two nearest 1/sqrt(dmax x dmin)
       before the shared exponent is chosen, and the scale is folded into
       the inverse exponent.
     - ``test=numeric``, accuracy study
   * - DR3
     - The core reset enters the logic one cycle after ``chP_ready`` was
       still high, so the sender counts a beat that the reset drops.
     - high
     - Ready and acknowledge flops are cleared from the reset synchronizer's
       second and third stages, one cycle ahead of the logic reset.
     - ``test=resets``
   * - DR4
     - A core reset mid-burst. The restarted ingest writes the tail of the
       burst at the wrong words, or the slot never fills and its descriptor
       blocks every later subband.
     - high
     - A burst with a framing error marks its slot full once, with an error
       bit, and its subband is delivered as failed. The first burst after a
       core reset that ends early is taken as the rest of a burst that the
       reset cut off and marks nothing, so the sender's rest fills no slot.
       A burst after an error that names the same slot is taken at once,
       and a mark that it makes waits as a refill for the slot's release,
       so the rest of a burst with a single error that runs long by fewer
       than 32 beats never waits for the slot that its own burst marked.
     - ``test=framing``, ``test=resets``
   * - DR5
     - One lane places nearest 51,000 cells. A subband then takes 632
       cycles, quarter load carries 41% of full load's work and the carrier
       load needs 785,000 cycles a slot against 500,000.
     - high
     - ``LANES`` is 2 or 3 only.
     - cell count at first synthesis, quarter-load power
   * - DR6
     - With LVT flops and leaf gates only, idle power is 28 to 37% of full
       load against 15%.
     - high
     - RVT by default, one unit gate ahead of each unit's finer gates, at
       most 3% of flops ungated.
     - power figures at full load, quarter load and idle
   * - DR7
     - A core reset clears the acknowledge and read data in the window
       before ``reg_clk`` samples them. The host reads garbage, and the
       access is performed twice.
     - medium
     - The core half of the crossing is reset by ``reg_rst_n`` synchronized
       into ``clk`` and acts only while the core is out of reset. Held fields
       and read data have no reset.
     - ``test=resets``
   * - DR8
     - A slot flag behind a closed clock gate misses the synchronous reset
       and reads full afterwards.
     - medium
     - Each domain's reset is part of every gate enable, ahead of the enable
       register. The minimum reset length counts that cycle.
     - ``test=resets``, four-state simulation after reset
   * - DR9
     - At three lanes the weight pass of one port takes eight cycles, 192 a
       pass.
     - medium
     - Outputs are dealt to lanes in turn across port boundaries, 128 cycles
       a pass at three lanes.
     - ``test=workload`` (``subband_cycles``)
   * - DR10
     - The SRAM's typical view with a 10% derate is about 65 ps optimistic
       at the slow corner.
     - low
     - The SDC derates the SRAM view 1.40 late at SS and 0.75 early at FF.
       SRAM path figures are estimates.
     - timing reports at SS and FF
   * - R2-1
     - Slot 3's burst misses its last beat. Slot 4's good burst is dropped up
       to its last beat and slot 4 never fills, so its descriptor and every
       later one wait forever.
     - high
     - A missing last marks slot 3 failed on beat 15, and the next burst is
       framed as a burst of its own, so slot 4 fills with its own data. A
       next burst for the same slot is taken at once, without waiting for
       slot 3's release, and if it ends early it is taken as the end of a
       burst that ran long and marks nothing. Slot 4's descriptor can
       therefore come before slot 3's.
     - ``test=framing``
   * - R2-2
     - The reset synchronizer's first stage goes metastable and also drives
       the ready clear logic. One ready clears while another accepts a
       beat.
     - medium
     - Three-stage synchronizers. Only stage two reads stage one. Ready and
       acknowledge flops are cleared from stages two and three, the logic
       from stage three.
     - clock-domain crossing check, ``test=resets``
   * - R2-3
     - Descriptors in a different order from the bursts. The first
       descriptor waits for slot 1, whose burst is queued behind a burst for
       a full slot 0 that only a later descriptor frees.
     - medium
     - The specification states the descriptor order rule. The testbench
       asserts it on its own traffic.
     - ``test=random`` (order assertion)
   * - R2-4
     - A descriptor is accepted between the writes of a cluster's phase
       offsets and takes a mix of old and new values.
     - medium
     - Written words are staged and committed to the table together on the
       write of the entry's last word. The scheduler copies committed
       entries only.
     - ``test=regs``

Changes after the plan
----------------------

The physical work changed one point of the plan's floorplan, and a reading
of the first full run (full-1) found the cases F1 to F7. Each was checked
the same way, by a case worked through the design or the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan turns the weight banks and the ch0 bank so that their pin
       edges face the logic above and below them. In a turned bank
       ``rd_out[0]`` lies 24 nm from the VSS bar along M4, and the detailed
       router finds no access point for it (DRT-0073), wherever the bank is
       placed. No turned bank can be routed.
     - high
     - Every bank stands upright with its pins on the west edge. The
       weight banks stand on the bottom edge at the east end of each third,
       with their readout and pins west of them, and ch0 stands in the
       inside corner against the notch.
     - pin access on the floorplan (runs/index.rst), ``make check-floorplan``
   * - F1
     - The clock tree of full-1 was the tree builder's stock settings with
       patches after it: clk insertion 445 to 611 ps at SS (mean 519),
       1,271 dummy loads that drive nothing, 3,803 hold buffers, 89.7 ps
       of port register spread against 50 and 76.7 ps of clock pin slew at
       TT against 60.
     - high
     - A written tree plan (floorplan notes, Clock tree): gates placed at
       their sinks and sized by level, a root buffer at the pin, leaf
       clusters from the sink density, no dummy loads, stretched leaves
       cloned on their parent net, no register moved after the build, and
       scan chains that keep each gate's flops together.
     - runs trial-2, full-4 and full-11 (before and after tables in the
       full-4 and full-9b records, tree stages cts-1 to cts-14). Port
       registers, clock pin slew, dummy loads and hold buffers (1,778
       against 3,803) meet their aims; the insertion and spread aims stay
       open in ``signoff/pending``
   * - F2
     - The banks' clock pins ran free. The view charges 1.345 pJ an edge,
       so the six banks drew 16.9 mW in every run, idle included, more than
       all standard cells at full load.
     - high
     - A gate for each bank inside ``ngi_sram``, opened by the registered
       chip enable or the reset, and the bank clocked from it.
     - all bench runs, power figures on both bases (run full-4: banks
       from 16.92 to 2.84 mW at full load)
   * - F3
     - ``wtP_ready`` reached the readout's skid and output gate enables
       through one gate. Those gates are clocked 85 to 105 ps ahead of the
       mean, so the 550 ps budget left -4.7 ps at SS.
     - medium
     - Gate enables from registered state only. ``wtP_ready`` steers the
       output register's hold mux and flop inputs. No input port reaches a
       gate enable, by a fan-in trace of every enable on the netlist.
     - ``test=backpressure``, all bench runs, run full-4 (weight ready
       paths closed by the ECO)
   * - F4
     - Correlated layers break the weights: a worst relative error of
       3.9e-2 at a correlation of 0.95 and 1.15 at 0.99, from precision
       lost inside the sweep (accuracy notes).
     - high
     - The rebalancing step after each pivot's elimination (specification,
       Gauss-Jordan inversion, step 6), reviewed as G1 to G4 below before
       its RTL.
     - accuracy study, all bench runs (vectors from the new model)
   * - G1
     - All four layers equal (every channel value 12000), sigma^2 = 4096.
       The rebalancing step scales the rounding noise left after the first
       pivot into a valid-looking pivot, and the subband passes with a
       relative error of 2.76 where the old inverter failed it.
     - high
     - A pivot fails when it has fewer than 5 bits above the hand-off LSB
       (pivot floor). No subband of the study's classes comes within
       5 bits.
     - accuracy study (near-singular class), corner vectors on the floor's
       boundary
   * - G2
     - t needs the last elimination result, ready in cycle 13, but the
       diagonals are renormalized with it in cycle 15, so the step as first
       proposed takes 17 cycles a pivot against the required 16.
     - high
     - The reciprocal is fed to the row products in three parts, so the
       first product is ready a cycle earlier and t is formed in cycles 12
       to 14. The pivot stays at 16 cycles.
     - the bench's pivot budget assertion, run full-4
   * - G3
     - Single paths 11585, 23170, 16384, 16384 with sigma^2 = 0 give a
       difference of -1 at the first pivot. Rounding down gives t = -1,
       rounding toward zero t = 0, and the weights differ.
     - medium
     - t is the arithmetic shift of the difference, rounding down, and 0
       when the open group has no nonzero component.
     - random vectors (39 of 122 records differ between the two readings)
   * - G4
     - With the step in place the vector generator's own checks fail and
       three directed corners are lost.
     - medium
     - New trial seeds, the two changed corners re-targeted, and the
       generator stops with an error when a corner misses its target.
     - ``model/gen_cases.py``, ``tests/cases/``
   * - G5
     - Second reading, after the RTL. Four orthogonal single paths with
       amplitudes 32767, 30000, 28000 and 300, sigma^2 = 0: the weakest
       layer is 40.8 dB down and holds 4 bits from the hand-off, so the
       pivot floor of release 1.2 fails a subband that passes without the
       floor with an output error of 8.45e-2 (1.2e-3 was the hand-off's
       own error, quoted here before).
     - medium
     - Release 1.3 (ECO 1): a diagonal of 4 or 5 bits at the hand-off has
       a floor of 4 bits, every other diagonal keeps 5 (specification,
       Gauss-Jordan inversion, step 1), reviewed as E1 to E5 below. Layers
       36 dB apart now pass, and about half of those 40 dB apart.
     - corner records 58 to 65, ``test=numeric`` on the ECO configuration,
       ECO run eco1 (gate-level runs on the ECO netlist), floor study in
       the accuracy notes
   * - G6
     - Second reading. The specification used s0 for both the pre-scale and
       the CORDIC sine and t for both the hand-off shift and the rebalancing
       shift, and did not say whether the floor's LSB counts.
     - low
     - The pre-scale is s_pre and the hand-off shift u. The floor is stated
       as less than 16 hand-off LSBs, which the corner record on the floor's
       boundary checks.
     - ``test=numeric`` (corner vectors)
   * - E1
     - ECO 1 review. Single paths 32767, 30000, 28000 and a weak fourth
       path of 192 or 231, sigma^2 = 0. The first pivot's rebalancing shift
       halves an odd difference, which puts the open group on a grid of two
       hand-off LSBs, and the weak diagonal (5 LSBs) becomes 6. The first
       proposal (a floor of 3 bits for a pivot that lost under 2 bits)
       passes it at 3 or 4 bits with output errors of 2.5e-1 and 1.9e-1,
       where release 1.2 passes at most 1.4e-1 in that family.
     - high
     - The floor drops to 4 bits only, and only for diagonals of 4 or 5
       hand-off bits. The worst error among the subbands that it adds is
       2.0e-1 (weak layer partly on a strong port) and 1.5e-1 (lone weak
       path), stated in the accuracy notes. The lost bit of the open group
       is arithmetic and stays as it is in this ECO.
     - floor study (weak-path families, both parities), corner records 58
       and 60
   * - E2
     - ECO 1 review. A weak path of 144: the diagonal holds 3 LSBs (2 bits)
       at the hand-off and is rounded to 4, so the first proposal passes a
       pivot of 3 bits with an error of 3.7e-1.
     - high
     - A diagonal of 3 bits or fewer at the hand-off keeps the floor of 5.
     - corner record 59 (3 bits rounded up to 4, fails)
   * - E3
     - ECO 1 review. The proposal did not say at which end the floor mask
       grows. At the fourth pivot the offset E - E0 - (s - s_pre) is -13
       (G5), so a mask widened below bit 0 would fail G5.
     - medium
     - The mask holds bits 0 to 17, and a diagonal with the lower floor
       reads bit b + 1 for its mantissa bit b.
     - corner record 58 (G5, fourth pivot)
   * - E4
     - ECO 1 review. The bits lost, h - m, can be -1 (weak path 231), and
       an unsigned difference would wrap.
     - low
     - The specification and the RTL state only the per-diagonal floor,
       so no difference is formed.
     - corner record 59
   * - E5
     - ECO 1 review. The proposal's baseline was low: release 1.2 already
       passes 1.4e-1 in the weak-path family (a pivot of 5 bits after 12
       bits of cancellation), and G5's own error is 8.4e-2.
     - low
     - The accuracy notes compare both floors on the same draws, with the
       weak-path families and the random classes.
     - floor study
   * - E6
     - ECO 1 review, not run. The rebalancing shift at its limits (t of
       -58 and 32) was never reached (t stayed within -15 to 19 over 464
       subbands), and a core reset in the middle of a pivot was reasoned
       from the text only.
     - low
     - The flags are written at every load and the first pivot always has
       17 bits, so a stale flag cannot judge a pivot. No test forces t to
       its limits.
     - ``test=resets`` on the ECO configuration (resets in mid-traffic);
       the limits of t stay unchecked
   * - L1
     - The plan dropped three targets of release 1.5: the 350 ps insertion
       aim, the 100 ps spread and no delay chain over two cells. The chain
       of 13 delay buffers in front of the ungated registers stays.
     - high
     - The single gate level, the only option on record that shortens
       every gated path, was trialled with three tree settings. It took
       about 70 ps off the mean but missed both aims and kept chains of 9
       to 13, so the three items stay open with this fourth approach.
     - trials cts-20 to cts-23 (``runs/lp-trials.rst``)
   * - L2
     - Only the smaller tree cells act on full-load clock power, and their
       claimed 0.6 to 1.0 mW gives 3.32 to 3.72 mW against the 3.45 mW
       target.
     - high
     - The gain was measured before the full run: the BUFx6f tree with the
       chains moved took the network from 4.39 to 3.28 mW at full load in
       the placement estimate.
     - trials cts-15 and cts-19, run lp-1
   * - L3
     - With BUFx4 leaves the leaf step's 45 ps trigger clones many leaves
       (a BUFx4 reads 51 ps at 15 fF), and a cloned leaf saves 30% instead
       of 65%.
     - medium
     - BUFx4 leaves were tried and set aside: 123 leaves cloned, 286 delay
       buffers, a 228 ps spread and 3.45 mW against 3.38 mW with BUFx6f
       leaves. The tree uses BUFx6f throughout.
     - trials cts-16 and cts-17
   * - L4
     - The saving from moving delay chains below their gate was overstated:
       on the traced paths only one buffer fed a single gate.
     - medium
     - Counted from the tree: 25 chains of 51 buffers qualified on release
       1.2's placement, and the network at idle fell by 0.25 mW with the
       smaller cells.
     - trials cts-17 and cts-19
   * - L5
     - The case against a single gate level charged the idle cost of the
       delay buffers that it removes, and weighed idle alone.
     - high
     - Both options were built with the same cells and measured at full
       load and idle. One level cost 0.8 to 0.9 mW more at idle than two
       and saved at most 0.03 mW at full load, because every row gate
       hangs on the ungated tree, so two levels stay.
     - trials cts-19 to cts-23
   * - L6
     - Port register skew (47.8 ps against 45) and the hold buffer budget
       (1,778) had no step in the plan, and smaller leaves slow the port
       registers' branches.
     - medium
     - Run lp-1 missed the port skew limit itself (97.6 ps at SS). The
       tree step then gained chain trims, leaf-gate retaps and port
       register taps (floorplan notes, Power recovery), which run lp-2
       judges. The hold buffers are counted in each run, and a miss is
       listed.
     - run lp-1 (``runs/lp-1.rst``), run lp-2
   * - L7
     - The plan counted 182 delay buffers where the breakdown's ``clk``
       parts hold 180, and compared against 4.31 mW where the target's
       4.32 mW is report_power's Clock group.
     - low
     - The floorplan notes give the breakdown's figures, and the run
       record compares the Clock group with the target.
     - ``runs/lp-breakdown.rst``
   * - F5
     - The floorplan derived W and H from each netlist, so any RTL change
       moved the outline.
     - medium
     - The box and the notch are fixed at full-1's values. The derivation
       stays in the floorplan notes.
     - ``make check-floorplan``, runs full-4 and full-11 (54.4% of the L
       at the floorplan in full-11)
   * - F6
     - The committed layout picture showed routing over everything, so the
       banks, the notch, the pin groups and the units could not be told
       apart.
     - low
     - A placement picture coloured by unit with the banks named and the pin
       groups marked, beside the routed picture, both made by
       ``make pictures``.
     - ``runs/placement.png``, ``runs/layout.png``
   * - F7
     - 97,953 placed cells against the ceiling of 102,000, about 5,000 of
       them dummy loads and hold buffers.
     - medium
     - The tree changes of F1 remove the dummy loads and most hold
       buffers. No function is padded or cut.
     - cell count of run full-11 (97,732 placed, 1,778 of them hold
       buffers; 96,727 in full-4)
