Trial netlist and first placement
=================================

Synthesis of the full RTL (commit a10730d) with the flow's script, RVT and
LVT cells at SS, flops mapped to the kit's scan flop and clock gates to its
ICG:

==========  ========  ================  ======
``LANES``   Cells     Area (um2)        Flops
==========  ========  ================  ======
2           75,102    15,443 (with SRAMs)  12,815
3           87,313    17,217 (with SRAMs)  not counted
==========  ========  ================  ======

Both counts are far above the planned 51,000 cells. Two lanes come nearer,
so ``LANES`` stays at 2, and the planned size is corrected to the measured
one rather than cutting function. The largest units are the inverter
(about 20,000 cells after its 16-cycle pivot budget forced four elimination
multipliers and two row lanes), the aligner (about 14,000) and the two lanes
(about 6,500 each). 12,815 flops against the plan's 9,900 come mostly from
the aligner's staging and lane queues and the inverter's array and output
buffer.

The floorplan sized the L at 54% of cells, taps and macros: a bounding box of
197.856 x 179.280 um with the notch from x = 118.800 um and y = 99.360 um,
29,154 um2 of L (floorplan and its derivation in the floorplan notes).

First placement (trial-place-1)
-------------------------------

Timing-driven global placement, repair_design and repair_timing with RVT and
LVT cells took 904 s on 4 threads and 2.4 GB. The flow's report:

.. code-block:: text

   wns max -240.5
   tns max -170935.0
   Cells 81276, 11925.4 um2 (taps and macros apart)
   Utilization of the L 55.7% (16235.8 um2 of 29153.5 um2)
   Vt R   74154 cells  91.2%
   Vt L    7122 cells   8.8%
   Vt SL      0 cells   0.0%

Failing endpoints by unit, worst slack in ps (placement parasitics):

=============  =========  ======
Unit           Endpoints  Worst
=============  =========  ======
``u_gram``     122        -240
``u_gj``       1,050      -229
``u_align``    562        -204
lanes          743        -184
``u_sched``    74         -158
``u_ingest0``  16         -69
``u_chbank0``  64         -43
``u_regs``     257        -28
=============  =========  ======

The worst paths are single-cycle stages with 25 to 30 gate levels: the
hand-off conversion in ``ngi_gram`` (sigma^2 add, shift, round and saturate
in one cycle), the inverter's cycle decode feeding the leading-one search of
the renormalization, the CORDIC iteration and rounding in the aligner, and
the Booth stage of the lanes. The repair kept to RVT and LVT and left 8.8%
LVT, so the SLVT budget (25%) is unused.

Fixes for the next run: the deep stages are split in the RTL, and placement
may use SLVT cells.

Second and third placement (trial-place-2, trial-place-3)
---------------------------------------------------------

The deep stages were split in the RTL (commit 42a8c73):

* ``ngi_gram``: the lane read, the sigma^2 and rounding add and the shift
  each have their own stage. The hand-off takes five cycles longer, hidden
  behind the other lane pass.
* ``ngi_lane``: the accumulator operand is read a stage early with
  forwarding, so the single-cycle loop is a 40-bit add and one AND-OR. The
  Booth tree stops at four rows.
* ``ngi_gj``: the leading-one search runs on the OR of the magnitudes, the
  pivot search is one-hot, the divider does one radix-16 step a cycle and
  the renormalization operands are staged. Still 16 cycles a pivot.
* ``ngi_align``: the 54-bit add, the rounding increment and the magnitude
  length are split, and the CORDIC computes both directions before the
  select.
* ``ngi_sched``, ``ngi_ingest``, ``ngi_regs``: decisions from values
  registered a cycle early, counters carried by byte.

Every bench run passed before and after with the same outputs, and the
workload stays at 312 cycles a subband. Synthesis now maps with
``map -B 0.9`` and sizing (``flow/abc.script``), and placement may use
SLVT cells. trial-place-2 used the floorplan of commit 4034a50;
trial-place-3 only moved the notch edge onto the half-row grid (commit
8de4100) and is the database behind the figures in the README.

==================  ============  =============  =============
Figure              trial-place-1 trial-place-2  trial-place-3
==================  ============  =============  =============
WNS (ps)            -240.5        -0.5           -2.0
TNS (ps)            -170,935      -1.0           -2.0
Cells               81,276        89,075         89,011
Flops               12,815        14,394         14,394
L utilization       55.7%         53.7%          53.7%
LVT / SLVT          8.8% / 0%     13.7% / 0.3%   13.8% / 0.0%
Place time          904 s (4 t)   765 s (8 t)    476 s (4 t)
==================  ============  =============  =============

The one failing endpoint of trial-place-3 is an inverter elimination
engine's carry-save register (``u_gj.engine[1].u_engine.sum_q[23]``,
-2.0 ps), well inside the 50 ps allowed at this stage. The figures use
placement parasitics and ideal clocks. Clock tree, routing and hold have not
been run. Note that the extra pipeline stages and the sizing script raised
the cell count from 75,102 to 90,314 at synthesis.

The CI flow (global placement without timing repair, commit 8de4100) took
six minutes with the function checks beside it, and ``signoff run --early``
passed lock, placement (taps), sdc, constrained and exceptions on its
database.

Fourth placement (trial-place-4)
--------------------------------

The same RTL with the flow of commit ec75f07 (untimed fallback in global
placement, chain list per run, threshold mix in the floorplan check) closed
placement at SS with ideal clocks and placement parasitics: WNS 0.0 ps,
TNS 0.0 ps, 90,394 cells (12,926 um2 without taps and macros), 53.8% of the
L (208.224 x 187.920 um box), RVT 83.9%, LVT 16.1%, SLVT 6 cells. The worst
slack with ``scan_en`` free is +0.5 ps on a bounded ``scan_en`` path; with
``scan_en`` at 0 it is +2.5 ps in an inverter elimination engine. Excerpts
are in ``runs/trial-place-4``. These figures rest on the SRAM's typical-only
view and are estimates.
