Run full-9b
===========

Full-9b is run full-9's build (commit 1e989d1) restarted at the ECO stage
with the ECO of commit df45676: ``make signoff THREADS=6 ROUTE_THREADS=8
SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`` in a copy of full-9's build folder,
where make redid the stages whose inputs had changed (ECO, final, GDS,
views), then ``signoff run`` and the own checks. Synthesis to detailed
routing are full-9's. It ran from 18:48 to 19:50. It is not a run in one
piece from a clean checkout; that run is still to be made.

The ECO read the four pins over the slew limit on its extracted parasitics
and put one BUFx4 at the driver for the one load beyond 20 um, then routed
the design again::

   ECO before, extracted: setup WNS -0.2 ps TNS -0.2 ps, hold WNS 5.2 ps TNS 0.0 ps
   ECO after threshold swaps: setup WNS 5.7 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   ECO net _078922_: 1 loads beyond 20 um moved behind eco_far_0_buffer
   ECO 2 threshold swaps in place, 1 new or resized instances
   ECO router violations: 0
   ECO after, extracted: setup WNS 4.1 ps TNS 0.0 ps, hold WNS 5.4 ps TNS 0.0 ps

Its ``signoff run`` ended SIGNOFF FAIL with 27 checks passed and only
``rebuilt`` failed, since the committed views were full-4's. Its views were
then committed (7477282), and ``signoff run signoff/nannygai.toml --release
-j 6`` from the repository at that commit, with ``build/`` linked to
full-9b's build, ended::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS nannygai: 30 passed; not applicable: frozen, antenna, levels, faults

Excerpts are in ``runs/full-9b/``.

Figures
-------

Extracted, 5% OCV; paths that touch the SRAMs are estimates (typical-only
view). TNS is zero in every row.

======  ======  ==========  ==========
Mode    Corner  Setup WNS   Hold WNS
======  ======  ==========  ==========
func    SS      +3.7 ps     +26.9 ps
func    TT      +109.2 ps   +19.6 ps
func    FF      +165.6 ps   +7.9 ps
shift   SS      +59.1 ps    +26.9 ps
shift   FF      +436.9 ps   +7.9 ps
======  ======  ==========  ==========

=========================================  ==============  ==============
Figure                                     full-1          full-9b
=========================================  ==============  ==============
clk insertion at SS, min / mean / max      445 / 519 /     419 / 509 /
(SPEF, ps)                                 611             575
clk register spread at SS (ps)             165.4           155.6
port registers against the mean (ps)       up to +89.7     -28.3 / +38.3
port skew, sign-off (ps, at most 50)       89.7            47.3
worst clock pin slew, TT (ps, at most 60)  76.7            46.8
tree buffers, delay buffers                2,099 and       2,085 and 182
                                           1,271 loads
hold buffers after the tree                3,803           894
hold buffers after global route / final    4,073 / -       1,778 / 1,778
placed cells                               97,953          97,732
=========================================  ==============  ==============

Own checks on ``final.odb``: floorplan and final (L utilization 54.4% at
the floorplan, 57.4% final; RVT 86.3%, LVT 12.3%, SLVT 1.4%), gating share
99.10%, four-state (the nominal case passes, the short-reset and forced-X
cases fail as they must), scan flush of the eight chains in the order the
tree stage wrote, clock tree at SS and FF, and power ratios all pass. The
Liberty check passes at FF and fails at SS on one port: the early model
gives ``desc_valid`` 6.8 ps more hold slack than flat timing, over the
5 ps tolerance, on a path with about 210 ps of hold slack (``runs/full-9.rst``
has the path).

Power at SS (``make check-power``, bench runs ``workload``, ``quarter`` and
``idle`` with seed 1, sign-off SPEF):

=======  ===============  ========  ==================  ========
Load     Standard cells   Share     With SRAMs          Share
                                    (estimate)
=======  ===============  ========  ==================  ========
full     15.93 mW         -         18.76 mW            -
quarter  4.35 mW          27.3%     5.54 mW             29.5%
idle     1.58 mW          9.9%      2.35 mW             12.5%
=======  ===============  ========  ==================  ========

The clock network takes 4.32 mW of the full-load figure. The sign-off
power check reads 30.83 mW, because it adds 2 mW per SRAM.
