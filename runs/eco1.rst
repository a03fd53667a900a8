ECO 1: pivot floor by bits lost
===============================

ECO 1 changes the inverter's pivot floor on release 1.2's routed database
(run full-11, commit 6971b7e) without rebuilding the block, and gives
release 1.3. Run eco1 is ``make eco1``, ``make eco1-views`` and the ECO's
``signoff run`` and own checks on a copy of full-11's build, at
THREADS=4 to 6, ROUTE_THREADS=8 and six sign-off jobs. Release 1.2's stages
were not rerun, and their database is byte for byte full-11's.

Cause
-----

Release 1.2 fails a pivot below 5 bits above the hand-off LSB. A subband
with a layer about 36 dB or more below the strongest, and sigma^2 below it,
therefore fails although nothing cancelled, because the weak diagonal holds
fewer than 5 bits at the hand-off itself (design review, G5). Four
orthogonal paths at 32767, 30000, 28000 and 300 with sigma^2 = 0 are the
listed case.

Change
------

A diagonal that held 4 or 5 bits at the hand-off gets a floor of 4 bits,
and every other diagonal keeps 5 (specification, Gauss-Jordan inversion,
step 1). A first proposal, a floor of 3 bits for a pivot that lost under
2 bits, was reviewed from the requirements, the specification and the rule
alone and failed on two high findings (design review, E1 and E2): it let
subbands through with output errors of 1.9e-1 to 3.7e-1. The adopted floor
adds subbands with errors up to 2.0e-1 in the weak-path families and
7.3e-2 in the random classes, where release 1.2 passes up to 1.1e-1
(accuracy notes).

In ``ngi_gj`` each diagonal gets a flag, written at the hand-off load from
bits 16 to 3 of its mantissa, and the pivot search reads the registered
floor mask one bit up for a flagged diagonal. ``ngi_gj_exponent`` widens
that mask from 17 to 18 bits. That is five new scan flops on the unit gate
of the inverter, and no added cycle. The patch ``eco/pivot_floor.patch``
carries the RTL, the model and its selftest, the accuracy study, the
generator and eight new corner records (58 to 65), so ``make`` still builds
release 1.2 from the frozen sources.

Steps
-----

``make eco-src`` copies the sources under ``build/eco1/src``, applies the
patch, checks that the patched generator writes the patched vectors again
and runs the model's selftest. ``make eco-synth`` synthesizes the patched
RTL with release 1.2's script. ``flow/eco_cones.py`` then compares the two
netlists. Every register that a new register reaches through logic has
changed, and the patch is the logic behind those registers, cut where the
frozen netlist already drives a net with the same gates::

   ECO_CONES new registers 5, changed endpoints 27, cone cells 849, cone inputs 342, of which 215 frozen nets

``flow/eco1.tcl`` works on release 1.2's ``final.odb``. It adds the patch,
rewires the changed registers, removes the gates left without a load, places
each new cell at the mean of the cells it connects to and legalizes it with
every start cell locked. The new registers join the leaf net of the nearest
register under the same clock gate and are stitched into chain 2. Slew,
setup and hold are then repaired on placement parasitics, setup only below
the frozen design's own worst slack at that estimate::

   ECO1 frozen, placement parasitics: setup WNS 17.8 ps TNS 0.0 ps, hold WNS 0.2 ps TNS 0.0 ps
   ECO1 854 cells added, of which 5 registers and 0 tie cells, 22 register inputs rewired
   ECO1 80 cells removed as dead logic, 0 of them new
   ECO1 legalization: largest move of a new cell 2.8 um
   ECO1 5 registers stitched into chain 2 after u_gj.diagonal_msb\[1\]...value\[0\]_reg
   ECO1 patched, placement parasitics: setup WNS -482.2 ps TNS -7644.1 ps, hold WNS 0.2 ps TNS 0.0 ps
   [INFO RSZ-0038] Inserted 66 buffers in 34 nets.
   [INFO RSZ-0051] Resized 163 instances: 31 up, 0 up match, 0 down, 132 VT
   ECO1 after repair, placement parasitics: setup WNS 1.4 ps TNS 0.0 ps, hold WNS 0.2 ps TNS 0.0 ps
   ECO1 1007 cells new or resized, 9 start cells moved
   ECO1 1392 nets to route
   ECO1 router violations: 0

Only the 1,392 nets with a changed pin lost their wires. The detailed
router reached 0 violations in its fifth pass, in 9 minutes, and moved some
neighbouring wires on the way, so sign-off counts 1,684 rerouted nets. The base flow's last stages followed unchanged: ``flow/eco.tcl``
extracted the routed database and swapped thresholds on its setup misses,
and ``flow/final.tcl`` put the fillers back::

   ECO before, extracted: setup WNS -69.2 ps TNS -1339.1 ps, hold WNS 4.7 ps TNS 0.0 ps
   ECO after threshold swaps: setup WNS 5.1 ps TNS 0.0 ps, hold WNS 4.7 ps TNS 0.0 ps
   ECO slew and capacitance violators: none
   ECO SWAP 47 threshold swaps applied
   ECO after, extracted: setup WNS 5.1 ps TNS 0.0 ps, hold WNS 4.7 ps TNS 0.0 ps

The ECO stage took 18 minutes, the extracted repair 6 and the views about
10. ``runs/eco1.png`` marks the added cells (red), the resized or moved ones
(orange), the removed ones (blue) and the rerouted nets.

.. image:: eco1.png
   :width: 450

A first run of the stage (with the first proposal's RTL) and a slew margin
of 10% in the repair left pins at up to 351 ps against the 320 ps limit
once extracted, on register outputs that had gained the patch's loads, and
the base flow's slew fix then stopped on a bracketed pin name. A margin of 25% cleared them.
Before that, repair on global-route parasitics stopped on the routed
database (RSZ-0074, GRT-0703), so repair works on placement parasitics.

Sign-off
--------

The first sign-off run of the ECO's build ended SIGNOFF FAIL with 28 checks passed. ``power``
and ``ir`` could not run, because the configuration named the workload by
its plusargs and not by the run's name, and ``record`` had no row yet. With
the run's name in ``[power]``, ``signoff run
signoff/nannygai_eco1.toml -j 6 --record`` ended::

   PASS  frozen       7 of 7 items passed, 295 s
   PASS  slack        30 of 30 items passed, 379 s
   PASS  power        4 of 4 items passed, 742 s
   PASS  clocks       13 of 13 items passed, 1040 s
   PASS  ir           2 of 2 items passed, 1153 s
   PASS  gatesim      22 of 22 items passed, 1310 s
   PASS  drc          3 of 3 items passed, 1542 s
   PASS  mutants      2 of 2 items passed, 1670 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS nannygai-eco1: 30 passed; not applicable: antenna, levels, faults, record

``equiv`` and ``rtl`` proved the ECO's netlist against the patched RTL and
its synthesis. ``gatesim`` ran every bench run on the ECO's netlist, so the
G5 case (corner record 58) passes there. Every own check passed on the ECO's
database: floorplan and final, gating share (99.10%), four-state (3 cases,
the two fault cases failing as they must), the scan flush of all eight
chains, the clock tree at SS and FF, the three power figures and the
Liberty check. ``runs/eco1/`` holds the excerpts.

``signoff run signoff/nannygai_eco1.toml --release -j 6`` from a checkout of
commit 45cf23d, on the same build, ended SIGNOFF PASS with 31 checks
passed, ``lock``, ``rebuilt``, ``frozen`` and ``record`` among them
(``runs/eco1/release_excerpt.txt``).

Frozen figures (sign-off ``frozen``), with the plan's bounds as goals:

==============  =======  =====  ===========================================
Figure          Run      Bound  Reason
==============  =======  =====  ===========================================
cells_added     922      1000   854 patch cells, 66 slew buffers, 2 more
cells_removed   80       100    gates of the old pivot-floor logic
cells_resized   117      200    threshold swaps and upsizing by repair
cells_moved     9        20     resized cells shifted by at most 0.81 um
nets_rerouted   1684     2000   every net with a changed pin
==============  =======  =====  ===========================================

Ports, pins, pin order and the outline are unchanged. The abstract LEF is
byte for byte release 1.2's.

Before and after
----------------

Extracted parasitics and 5% OCV at sign-off, TNS 0 in every row. Power
comes from ``make eco1-check-power`` with the bench's workload, quarter and
idle runs on the ECO's netlist. SRAM figures are estimates (typical-only
view).

==================================  ====================  ====================
Figure                              full-11               eco1
==================================  ====================  ====================
setup WNS func SS / TT / FF         +3.7 / +109.2 /       +5.1 / +127.2 /
                                    +165.6 ps             +176.4 ps
hold WNS func SS / TT / FF          +26.9 / +19.6 /       +29.9 / +19.6 /
                                    +7.9 ps               +7.9 ps
setup WNS shift SS / FF             +59.1 / +436.9 ps     +56.8 / +436.9 ps
hold WNS shift SS / FF              +26.9 / +7.9 ps       +29.9 / +7.9 ps
port skew at SS (limit 50)          47.3 ps               47.8 ps
clock pin slew at TT (limit 60)     46.8 ps               46.8 ps
clk insertion min / mean / max, SS  419.2 / 508.9 /       427.1 / 510.4 /
                                    574.8 ps              577.0 ps
clk register spread, SS             155.6 ps              149.9 ps
placed cells (fillers, taps apart)  97,732                98,574
synthesized cells                   91,823                92,168
utilization of the L, final         57.4%                 57.6%
Vt mix RVT / LVT / SLVT             86.3 / 12.3 / 1.4%    86.2 / 12.3 / 1.5%
gating share                        99.10%                99.10%
power full load, cells / with SRAM  15.93 / 18.76 mW      15.97 / 18.80 mW
power quarter load                  4.35 mW (27.3%)       4.37 mW (27.4%)
power idle                          1.58 mW (9.9%)        1.60 mW (10.0%)
quarter / idle with SRAMs           29.5% / 12.5%         29.6% / 12.6%
IR drop                             0.68%                 0.68%
mutants caught, all / control       27 of 30 / 19 of 20   27 of 30 / 19 of 20
coverage, lines / branches          98.97% / 96.89%       98.97% / 96.90%
==================================  ====================  ====================

The mean insertion rose by 1.5 ps, from the new leaf loads and the resized
registers (Port registers and clock tree, below).

Worst paths
-----------

``runs/eco1/worst_paths.txt`` lists the five worst endpoints of each mode
and check at the binding corner, from the sign-off reports and a rerun of
the same sessions that splits out the wire delays. The key lines, in ps:

.. code-block:: text

   func  setup SS  +5.1   u_gj.diagonal_msb[1]...value[0]_reg -> u_gj.gate_enable_q[0]_reg
                          24 cells, 20 of them eco1* with 704 of the 946
   func  hold  FF  +7.9   wt1_ready -> u_readout1.skid_count[0]_reg, data path 57.7
   shift setup SS  +56.8  u_regs.held_addr[3]_reg -> u_regs.read_data[22]_reg, 505 of 908 in five buffers
   port skew SS    -47.8  u_gj.unit[1].u_renorm.sign_reg (end of scan chain 2), +38.2 u_ingest1.entry1_data[*]

* Func setup (+5.1 to +6.5 ps) is a new list, and the ECO's cells set it.
  All five paths run from one ``diagonal_msb`` register through 20 eco1*
  cells to ``u_gj.gate_enable_q[0]``, ``[1]``, ``[9]``, ``[8]`` and ``[4]``,
  which kept +47.0 to +52.8 ps in full-11. full-11's worst, ``wt0_data[*]``
  and the row-scale lanes, now have +47.6 and +41.5 ps after the ECO's
  threshold swaps. We would swap or upsize the slowest ECO stages
  (``eco1135282`` and ``eco1140558``, 54 and 50 ps) and split the ten loads
  of ``eco1140678``, which put 28 to 30 ps of wire ahead of each last NAND.
* Hold at FF (+7.9 to +10.0 ps, func and shift alike) keeps full-11's five
  endpoints and stages, with no ECO cell. The new registers' worst hold is
  +13.0 ps, on the scan hop into ``u_gj.floor_mask[17]_reg``. The swaps cut
  the ``wt0_ready`` hold path from +15.8 to +11.7 ps. full-11's remedies
  still apply, one buffer ahead of ``skid_count[0]`` within its 31.6 and
  49.3 ps of setup slack and hold buffers on the ``u_chbank2.wdata`` pins.
* Shift setup (+56.8 ps) keeps full-11's endpoints, 1.6 to 2.6 ps lower, and
  holds no ECO cell. A balanced tree in place of the five buffers behind
  ``held_addr[3]`` is still the step to try, though the path is not close.
* Port skew (47.8 ps against 50) is 0.5 ps worse and is set by the same
  chain end. The new registers sit 16 to 18 ps before the mean and are not
  port registers. Choosing chain ends near the mean arrival remains the fix,
  and it would leave ``u_ingest1``'s +38.2 ps as the worst.

DRC coverage
------------

The sign-off DRC draws 80 of the die's 399 windows of about 10 um, and
``--seed`` draws others. Each further seed ran as ``signoff run
signoff/nannygai_eco1.toml --only drc --seed N`` with its own ``--out``
folder. Windows were identified by the centre of their cell shapes on the
21 x 19 grid.

=====================  =======  ===========  ===========  =============  ==========
Draw                   Windows  New windows  Windows so   Stock markers  Violations
                                             far          (not judged)
=====================  =======  ===========  ===========  =============  ==========
sign-off run (record)  80       80           80           39,617         0
``--seed 1``           80       58           138          40,657         0
``--seed 2``           80       41           179          39,407         0
``--seed 3``           80       27           206          36,112         0
``--seed 4``           80       18           224          37,680         0
``--seed 5``           80       17           241          39,817         0
``--seed 6``           80       18           259          37,109         0
``--seed 7``           80       5            264          39,416         0
``--seed 8``           80       8            272          37,546         0
``--seed 9``           80       5            277          36,681         0
``--seed 10``          80       3            280          37,598         0
``--seed 11``          80       6            286          38,393         0
``--seed 12``          80       2            288          39,110         0
``--seed 13``          80       3            291          37,868         0
``--seed 14``          80       2            293          37,746         0
``--seed 15``          80       0            293          35,240         0
``--seed 16``          80       1            294          40,606         0
``--seed 17``          80       0            294          40,222         0
``--seed 18``          80       3            297          37,363         0
``--seed 19``          80       0            297          39,066         0
=====================  =======  ===========  ===========  =============  ==========

Every draw passed, with no marker in a judged rule. The twenty draws
together covered 297 distinct windows of the 399 (two windows of seeds 5
and 9 fell on one grid place and count once). 64 windows lie wholly in the
notch, where nothing is drawn. Of the 38 others that no draw reached, 34 lie
over an SRAM, or over an SRAM's top edge and the notch, where the GDS holds
only the empty SRAM cell, the power grid and the wires above it. The other
4 lie over standard cells (one in the middle of the L, one on the top edge
and two on the notch's lower edge). Those 38 windows were not checked. The new windows
a draw added fell from 58 to between 0 and 3 over the last eight seeds, so
further seeds were not run.

Port registers and clock tree
-----------------------------

The ECO added no clock buffer and no delay buffer, and the five new
registers hang on existing leaf nets. The leaf loads changed, so the
arrivals moved a little. The register mean rose from 476.7 to 478.1 ps at
SS, and the earliest port register (``u_gj.unit[1].u_renorm.sign_reg``, the
end of scan chain 2) from 429.4 to 430.3 ps, so its distance from the mean
grew from 47.3 to 47.8 ps against the limit of 50. The latest port
registers (``u_ingest1.entry1_data[*]``) stayed at +38.2 ps. The delay
buffers ahead of ``u_readout0``'s unit gate (``delaybuf_135`` to
``delaybuf_139``) and on ``u_gj``'s launch side (``delaybuf_123`` to
``delaybuf_128``) are unchanged.

Port arcs
---------

The three groups of ports whose models moved were traced in flat timing of
both databases at SS (``scripts/liberty_check.tcl`` with
``LIBERTY_CHECK_SIDE=flat`` and ``REPORT_PORTS``, excerpt in
``runs/eco1/port_arcs.txt``). The clock paths differ by at most 1.4 ps, so
each change lies on the data side.

* ``wt0_ready`` lost setup slack because the extracted repair swapped its
  input buffer ``input270`` from LVT to SLVT.
* ``desc_valid`` kept every cell and every wire of its path. Its hold
  buffer's output net ``net20684`` runs 43 um on M6, and in release 1.2 it
  had 3.4 fF of coupling to the scan hop beside it (``_077413_``, from
  ``u_regs.row[2].word[36]_reg``). The ECO's slew repair split that hop
  with ``wire22124`` and it was rerouted, so the net's extracted
  capacitance fell from 7.85 to 6.67 fF and its setup slack rose by 12 ps.
* ``scan_in[5]`` and ``scan_in[6]`` each gained a wire buffer
  (``wire22173``, ``wire22174``), which cost 33 and 16 ps of setup slack
  and gave 34 and 29 ps of hold. ``scan_in[0]`` and ``scan_in[1]`` moved by
  up to 13 ps through the loads of rerouted neighbours, and the other four
  scan inputs by less than 3 ps.

The repair added 68 cells on 36 nets, 66 by the slew repair and 2 by the
timing repair. 30 of those nets are scan paths with 58 of the cells (28
hops between registers, 20 of them in ``u_regs``'s register file, and two
scan inputs), 3 are nets of the patch and 3 are nets of release 1.2's
logic. Every buffered net met the slew limit in release 1.2's sign-off. On
placement parasitics with the 25% margin the long scan hops read as
violations, so the repair reached well beyond the inverter.

What failed or went unchecked
-----------------------------

* The ECO's slew repair ran with a margin of 25% over the whole design, so
  it also touched nets far from the inverter, where it added buffers and
  upsized registers (the scattered red and orange marks of the picture).
  Of its 68 cells, 58 sit on 30 scan paths (Port arcs). Holding every
  frozen net with ``set_dont_touch`` before the repair would keep a later
  ECO to the patch. Threshold swaps by the base flow's extracted repair,
  with its 5 ps margin, sped up release 1.2's worst paths and moved the
  ``wt0_ready`` model. The rerouted scan hops moved ``desc_valid`` and the
  scan inputs (integration notes).
* The patch is large for an ECO (849 gates), because flat synthesis maps
  the changed cone afresh and only 215 of its nets match the frozen netlist.
  A cut at the floor mask's loads would have needed about 60 gates but is
  not what synthesis of the patched RTL gives.
* DRC ran on 297 of the die's 399 windows over twenty draws, with markers
  in 15 stock rules not judged (DRC coverage above). 38 windows outside the
  notch, 34 of them over SRAMs, were never drawn.
* LVS traced metal and vias to the cells' pins and extracted no device.
* The rebalancing shift at its limits (design review, E6) is not tested.
* This run is not a clean ``make signoff`` of both levels in one piece. It
  worked on a copy of full-11's build. Runs full-12 (commit 1e380b7,
  finished after a restart) and full-13 (commit 6dd1dbd, in one piece)
  built both levels from a clean clone and repeated this run's database,
  views and sign-off figures exactly (``runs/full-12.rst``,
  ``runs/full-13.rst``).
