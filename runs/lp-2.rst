Run lp-2
========

Lp-2 is the second full build of release 1.5, of commit 0e0723e. It ran in
``build/nannygai_lp``, a link to an empty folder at its start, as
``make lp-place``, ``make lp-gds``, ``make -j2 lp-views`` (all at
``THREADS=6 ROUTE_THREADS=8``), then ``signoff run signoff/nannygai_lp.toml
-j 7 --record`` beside the own checks (``make lp-CHECK THREADS=4``) and
three DRC seeds. The five views of ``views/lp`` were copied from the build
before the sign-off run, so ``rebuilt`` compares the views that this run
wrote. The CTS stage ran twice before this one on the same placement and
was stopped at global routing each time (first tries below). The stages
ran from 19:00 to 00:23 beside a rebuild of release 1.3, which shared the
cores (detailed routing 56 minutes, the ECO's full route 61 minutes).

Clock tree
----------

The tree step printed::

   CTS 15 delay chains of 31 buffers moved below their gate
   CTS 7 delay buffers trimmed from moved chains
   CTS 125 leaf buffers moved to their sinks
   CTS 61 leaf buffers cloned
   CTS 8 gates tapped higher for their port registers
   CTS 788 port registers, 104 taps made for those more than 20 ps from the mean

The clock tree report on the tree stage's database (placement estimate,
scan chain ends apart) read the port registers from -18.7 to +28.8 ps
around the mean at SS, a mean insertion of 484.7 ps and a spread of
173.9 ps.

First tries. The first try had the port register step alone and left
``u_readout2``'s output registers at +64.5 ps, because their gate itself
was late and the taps may not go above a gate. The second let a gate with
port registers take its clock higher in its branch, but judged each gate
by its port registers alone: ``u_ingest2``'s unit gate was about to move
94 ps earlier, all 261 registers with it, for one port register. Both were
stopped at global routing. The step now judges a gate by all its registers
and skips gates that drive other gates.

That skip reads only a gate's direct sinks. The unit gates of
``u_readout1`` and ``u_readout2`` drive their row gates through buffers,
so they passed as leaf gates and were retapped (34.6 and 44.7 ps earlier)
together with their output gates (34.2 and 44.9 ps earlier). The output
registers moved by both, and the port register taps then brought them back
to the mean. This is a weakness of the step, not of the design, and it is
open.

Flow figures
------------

==================================  ==================  ==================
Stage                               Setup WNS / TNS     Hold buffers
                                    (ps, SS)
==================================  ==================  ==================
Placement                           -4.6 / -84.8
Tree (placement parasitics)                             968
Global route                        -12.2 / -221.7      1,921
Detailed route                      0 violations
ECO, extracted, before / after      -23.0 / 8.5         1,922 (final)
Threshold recovery                  8.9 (both sides)
==================================  ==================  ==================

The ECO stage fixed setup with 20 threshold swaps and 2 new or resized
cells, and hold ended at +3.9 ps across SS and FF in its own timing.
Threshold recovery kept 6,956 of 10,504 candidate swaps, with setup WNS
8.9 ps and hold WNS 3.9 ps before and after, and leakage at the tool's
default activity fell from 1.225 to 1.126 mW. The abstract equals release
1.3's byte for byte::

   ABSTRACT box 208.224 x 187.920 um, notch from x 124.848 y 103.140 kept free, 18 M8 and 0 M9 obstructions

Sign-off
--------

``signoff run signoff/nannygai_lp.toml -j 7 --record`` failed one check:

.. code-block:: text

   FAIL  electrical   6 of 11 items passed, 1628 s
           fail slew/func/SS: 26 pins over; worst _164056_/A2 0.3294 ns (at most 0.32), _164053_/A2 0.3293 ns (at most 0.32)
           fail slew/func/FF: 30 pins over; worst _164056_/A2 0.3408 ns (at most 0.32), _164053_/A2 0.3407 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 1640 s
   PASS  rebuilt      6 of 6 items passed, 6 s

All 26 pins at SS lie on ``net14969``, which ``place14969`` (a BUFx10
from placement repair) drives into 79 loads. The ECO stage's own check on
its extraction found no slew violator (``ECO slew and capacitance
violators: none``), so its limit has no margin for the difference to
sign-off's extraction. The net is not on the clock tree, and threshold
recovery did not swap its driver. The sign-off's own timing session at
SS, loaded again with the driver swapped in place, read 321.7 ps with an
SLVT BUFx10 and 321.6 ps with a BUFx12f against 329.4 ps, so the wire sets
the slew and a swap that keeps the routing cannot fix it. The fix is a
scripted ECO on the routed database that splits the net's far loads onto
a buffer of their own, and a margin on the ECO stage's slew check for
later builds. Neither has run.

The five worst setup and hold endpoints of each mode and corner are in
``runs/lp/worst_endpoints.txt``. Setup is worst at SS on the ``wt1_ready``
port paths (+8.9 ps), hold at FF on the ``u_chbank2`` write data from
``u_ingest2`` (+5.9 ps) and at SS on a scan entry (+21.1 ps).

README targets against full-13
------------------------------

Release 1.3's figures are run eco1's, which full-13 repeated. Release 1.5's
own targets are in the README's table of them.

=============================  ===================================  ===================================
README target                  Release 1.3 (full-13)                Release 1.5 (lp-2)
=============================  ===================================  ===================================
Setup WNS, func SS / TT / FF   +5.1 / +127.2 / +176.4 ps            +8.9 / +108.9 / +159.7 ps
Setup WNS, shift SS            +56.8 ps                             +26.0 ps
Hold WNS, SS / TT / FF         +29.9 / +19.6 / +7.9 ps              +21.1 / +19.8 / +5.9 ps
Port register skew (SS)        47.8 ps                              35.4 ps
Clock pin slew (TT)            46.8 ps                              45.3 ps
Slew and capacitance           no pin over                          26 pins of one net over (failed)
RTL and equivalence            every register proved                every register proved
Scan shift                     8 chains flushed                     8 chains flushed
Throughput                     312 cycles                           312 cycles
Outline                        208.224 x 187.920 um                 equal (abstract byte for byte)
Utilization of the L           54.4% floorplan, 57.6% final         54.4% floorplan, 56.9% placed
Size                           92,168 synthesized                   92,168 synthesized
SLVT share                     1.5% (LVT 12.3%)                     1.0% (LVT 6.6%)
Clock gating                   99.10%                               99.10%
Power, full load               15.97 mW (clock 4.32)                14.65 mW (clock 3.20)
Power, idle                    1.60 mW, 10.0%                       1.21 mW, 8.2%
Power, quarter load            4.37 mW, 27.4%                       3.82 mW, 26.1%
Static IR drop                 0.68%                                0.76% (VDD), 0.72% (VSS)
Clock insertion (mean)         510 ps                               459.6 ps
Register spread                149.9 ps                             166.2 ps
Hold buffers                   1,778                                1,922
Tree cells, dummy loads        2,085 + 182 buffers, 0 loads         2,274 buffers, 0 loads
Four-state reset               passed                               passed
Layers                         M1 to M7, nothing in the notch       M1 to M7, nothing in the notch
Routing, DRC, LVS              0 violations, DRC passed, LVS passed 0 violations, DRC passed, LVS passed
Timing views                   within 1.1 ps (SS), 0.5 ps (FF)      passed, within 5 ps
Coverage                       98.97% lines, 96.90% branches        98.97% lines, 96.90% branches
Mutants                        27 of 30, 19 of 20                   27 of 30, 19 of 20
Sign-off                       SIGNOFF PASS                         SIGNOFF FAIL (electrical)
=============================  ===================================  ===================================

Power breakdown before and after
--------------------------------

``make lp-power-breakdown`` split run lp-2's power as
``runs/lp-breakdown.rst`` split release 1.3's (same bench windows, SS,
sign-off SPEF). The full tables are ``runs/lp/breakdown_release13.txt``
and ``runs/lp/breakdown_release15.txt``. In mW:

==================================  ==============  ==============  ==============
Part                                Full load       Quarter load    Idle
                                    1.3 / 1.5       1.3 / 1.5       1.3 / 1.5
==================================  ==============  ==============  ==============
Tree above the gates                0.706 / 0.555   0.706 / 0.555   0.706 / 0.555
Clock gates                         0.132 / 0.131   0.040 / 0.040   0.018 / 0.018
Tree between the gate levels        0.520 / 0.393   0.096 / 0.071   0.011 / 0.007
Tree below the gates                2.947 / 2.111   0.686 / 0.470   0.159 / 0.089
``clk`` network (sum of the above)  4.306 / 3.191   1.527 / 1.137   0.894 / 0.669
Registers, clock pins               2.644 / 2.618   0.589 / 0.584   0.110 / 0.110
Registers, data                     2.098 / 2.030   0.580 / 0.524   0.158 / 0.108
Hold buffers                        0.061 / 0.051   0.013 / 0.011   0.001 / 0.001
Leakage, all standard cells         0.597 / 0.396   0.637 / 0.420   0.751 / 0.512
Standard cells                      15.967 / 14.648 4.371 / 3.818   1.601 / 1.207
==================================  ==============  ==============  ==============

The smaller tree cells took 0.84 mW off the tree below the gates at full
load, and the tree above and between the gates lost 0.28 mW. Moving the
chains below their gates took the ungated tree from 0.706 to 0.555 mW,
which is most of the idle gain in the network (0.894 to 0.669 mW).
Threshold recovery and the smaller tree took leakage from 0.75 to 0.51 mW
at idle (SLVT 0.21 to 0.12 mW). The registers' clock pins are the
registers' own and did not move. ``report_power``'s Clock group, the
figure of the target, reads 3.199 mW at full load.

Own checks
----------

Every own check passed but the clock tree's chain limit:

.. code-block:: text

   PASS  SLVT on at most 25% of cells: RVT 92.4%, LVT 6.6%, SLVT 1.0%
   PASS gating share 99.10% (floor 92.0%)
     nominal: FOUR_STATE PASS
   PASS scan shift final: 8 chains (2110+2110+2110+2111+2110+2110+2111+86 flops) flushed bit for bit, netlist order equals the list
   FAIL clk has a chain of 16 delay buffers, more than 2
   PASS  idle / full        8.2%  standard cells (limit 15%)
   PASS  quarter / full    26.1%  standard cells (limit 40%)
   LIBERTY CHECK PASS   (SS and FF, tolerance 5.0 ps)

The four-state run's fault cases (one-cycle reset, forced unknown ready)
failed as they must. The clock tree check stopped at SS on the chain
limit, so its FF half did not run. At SS on the SPEF it read:

.. code-block:: text

   clk      registers   14772 late      391.5    459.6    557.6    166.2
   clk      registers    58.3  u_align.pass_exp[5]_reg/CLK
   clk delay buffers: 229, longest chain 16 (ending at delaybuf_235_clk)
   clk         696    427.8    -29.6    +35.4     (port registers, scan chain ends apart)

The longest chain is the tree builder's, in front of the ungated
registers, and the chain trims touch only chains moved below a gate. The
hold buffers rose from 1,778 to 1,922, because the register spread rose
from 149.9 to 166.2 ps.

Clock network pictures
----------------------

``runs/lp/clock_network_release13.png`` is release 1.3's network, drawn
from a rebuild of release 1.3 by ``make gds eco1`` at commit 5f029cb
(``THREADS=6 ROUTE_THREADS=8``), whose tree counts equal release 1.3's
(2,085 tree, 182 delay and 1,778 hold buffers). ``runs/lp/clock_network.png``
is lp-2's. Both are drawn by ``scripts/clock_units.py`` and
``scripts/clock_png.py`` as driver-to-sink stars, not routed wires.

==========================  ===========  ============
Figure                      Release 1.3  Release 1.5
==========================  ===========  ============
Buffers above the gates     92           98
Buffers below the gates     2,163        2,176
Gates, first / second level 24 / 229     24 / 229
Star wire above the gates   4.37 mm      4.89 mm
Star wire below the gates   149.2 mm     141.5 mm
==========================  ===========  ============

The cell count hardly changed, so the saving in the breakdown above comes
from the smaller cells and from the chains moved below their gates. The placement and layout pictures
are ``runs/lp/placement.png`` and ``runs/lp/layout.png``.

Port registers
--------------

The sign-off ``clocks`` check passed at every corner:

.. code-block:: text

   port_skew/func/SS/clk  0.035382 ns (at most 0.05), u_ingest2.valid_seen_reg/CLK at 0.4632, mean 0.4278; 0 of 707 port registers over
   port_skew/func/TT/clk  0.024562 ns (at most 0.05), u_ingest2.valid_seen_reg/CLK at 0.3366, mean 0.312; 0 of 707 port registers over
   port_skew/func/FF/clk  0.021583 ns (at most 0.05), wt2_data[15]_reg/CLK at 0.2254, mean 0.2469; 0 of 707 port registers over
   slew/func/TT           45.262 ps (at most 60), u_align.pass_exp[5]_reg/CLK; 0 of 14858 pins over

The port skew is 35.4 ps at SS against release 1.3's 47.8 ps, inside
release 1.5's 45 ps. ``u_ingest2.valid_seen_reg`` is a port register that
the taps left alone, since its leaf was within 20 ps of the mean in the
placement estimate. The 20 ps trigger and the estimate's offset from the
SPEF set the remaining skew.

DRC coverage
------------

The sign-off draw and seeds 1 to 3 (``signoff run
signoff/nannygai_lp.toml --only drc --seed N``, each with its own
``--out``) passed with no violation, with 34,968 to 40,069 markers in the
15 stock rules that are not judged. Windows were identified by the centre
of the cell outlines (layer 1/0) in each window's GDS on the 21 x 19 grid,
as for release 1.3. One window of each of seeds 1 and 3 held no cell
outline and was not identified.

=====================  =======  ===========  ===========
Draw                   Windows  New windows  Windows so
                       (ident.)              far
=====================  =======  ===========  ===========
sign-off run           80       80           80
``--seed 1``           79       56           136
``--seed 2``           80       42           178
``--seed 3``           79       31           209
=====================  =======  ===========  ===========

Seeds 4 to 6 were started beside the sign-off run, overloaded the machine
(a load of 53 on 15 cores) and were stopped unfinished, so they count for
nothing. 190 windows of the 399 were not drawn, 64 of them in the notch.

Not run
-------

No clean ``make signoff`` of release 1.5, and no ``--release`` run. The
clock tree check at FF did not run, since the SS half failed first. The
step comment of the gate retaps in ``flow/cts_lp.tcl`` says that a unit
gate never moves, which lp-2 shows to be wrong for the two readout units.
