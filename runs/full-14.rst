Run full-14
===========

Full-14 is release 1.4's build, of commit d195252: the sources with ECO 1's
pivot floor and the mended framing rules, built anew in release 1.3's
outline by ``make views`` at ``THREADS=6 ROUTE_THREADS=8`` in
``build/nannygai``, a link to an empty folder at its start. The stages up
to detailed routing ran once from commit e8a7b51, whose stage inputs are
those of d195252. The ECO stage ran three times and a slew stage was added
after it (below). ``make signoff THREADS=6 SIGNOFF_CORES=8
SIGNOFF_ARGS=--record`` then ran the sign-off and the own checks on the
views committed in d195252. Synthesis to detailed routing took 53 minutes
(detailed routing 24 minutes), the last ECO stage about 25 minutes beside
another, and the slew stage 25 minutes.

ECO stage
---------

The ECO stage's slew repair now works to 300 ps against the 320 ps limit,
for the difference that run lp-2 showed between the flow's extraction and
sign-off's. Its first try stopped on ``scan_out[1]``::

   Error: eco.tcl, 172 ECO: net scan_out[1] is over its limit with no split between near and far loads

The design-wide 300 ps limit also reaches the ports, which have no limit
of their own (``scan_out[1]`` read 453.9 ps there). The stage now skips
ports. Its second try found two wide nets over 300 ps, ``net16732``, a
BUFx10 from placement repair with 57 loads over 29 x 24 um (339.6 ps, on
the ``tbl_cluster`` select with +246.9 ps of setup slack), and the scan
enable branch ``net18800``, a BUFx24 of 97 loads. The far-load split of
full-9 put 54 of the 57 loads behind one BUFx4 at the driver. That try was
stopped at its route, but the stop missed the router process, which ran
to its end beside the third try. Its result confirmed the fault: 46 pins
over 320 ps behind the BUFx4, up to 397.6 ps, and setup at -6.7 ps.

The third try, of commit ccb690e, splits a net with more than eight far
loads into groups of at most 16 by halving its loads across the longer
side, each group behind a BUFx6f at its centre::

   ECO net net16732: 57 loads split into 4 groups, each behind a BUFx6f
   ECO net net18800: 97 loads split into 8 groups, each behind a BUFx6f
   ECO router violations: 0
   ECO after, extracted: setup WNS 1.3 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
   ECO after, extracted: 27 pins over the 320 ps slew limit {wt1_data[61]_reg/SE 334.39} ...

The full route moved another scan enable branch, ``net18880`` (a BUFx24
of 93 loads over 15.5 x 12.4 um), from under 300 ps to 334.4 ps. A
sign-off run on a copy of that build (``build/nannygai_diag``) failed only
``electrical`` on that net (27 pins at SS up to 334.4 ps, 28 at TT, 43 at
FF up to 356.2 ps), besides ``rebuilt`` and ``record``, which needed the
views committed. Its setup and hold passed at every corner.

Slew stage
----------

``flow/eco_slew.tcl`` runs on the ECO stage's routed database and its
extraction. It splits each net over 300 ps in the same way, routes again
and extracts::

   SLEW before: setup WNS 1.3 ps, hold WNS 7.2 ps
   SLEW 1 nets over 300 ps: net18880 334.39
   SLEW net net18880: 93 loads split into 8 groups, each behind a BUFx6f
   SLEW router violations: 0
   SLEW after: setup WNS 2.0 ps, hold WNS 5.7 ps
   SLEW after: 0 nets over 320 ps:

Its database is the final stage's input. The abstract equals release
1.3's byte for byte::

   ABSTRACT box 208.224 x 187.920 um, notch from x 124.848 y 103.140 kept free, 18 M8 and 0 M9 obstructions

Flow figures
------------

==================================  ==================  ==================
Stage                               Setup WNS / TNS     Hold buffers
                                    (ps, SS)
==================================  ==================  ==================
Placement                           -4.1 / -41.4
Tree (placement parasitics)                             854
Global route                        -12.4 / -302.2      1,778
Detailed route                      0 violations
ECO, extracted, before / after      -1.2 / +1.3         1,779
Slew stage, extracted               +2.0
==================================  ==================  ==================

The ECO stage met setup by 4 threshold swaps (+5.2 ps before its route),
and its hold repair added one buffer.

Sign-off
--------

``signoff run signoff/nannygai.toml -j 8 --record`` ended
``SIGNOFF PASS nannygai: 29 passed; not applicable: frozen, antenna,
levels, faults, record`` (``runs/full-14/signoff_excerpt.txt``). The
items that set the margins:

.. code-block:: text

   setup/func/SS     0.001993 ns, u_gj.diagonal_msb[2]...high_index_reg/QN to u_gj.u_divider.pivot_shift_q[2]_reg/D
   hold/func/FF      0.008017 ns, u_ingest1.entry1_data[4]_reg/QN to u_chbank1.wdata[4]_reg/D
   port_skew/func/SS/clk  0.045041 ns (at most 0.05), u_ingest1.entry0_data[4]_reg/CLK at 0.522, mean 0.4769
   slew/func/FF      0 pins over; worst place18001/A 0.3051 ns (at most 0.32)
   rebuilt           6 of 6 items passed (the abstract against release 1.3's among them)

The run wrote the configuration's figures to ``runs/signoff.csv``. Once
they were committed (0899e88), ``signoff run signoff/nannygai.toml
--release`` on the same build ended ``SIGNOFF PASS nannygai: 30 passed``,
with ``lock``, ``rebuilt`` and ``record`` (22 of 22 figures equal) among
them (``runs/full-14/release_excerpt.txt``). A clean clone of 0899e88 with
an empty HOME and an empty build link passed ``.ci/run``.

README targets against full-13
------------------------------

Release 1.3's figures are run eco1's, which full-13 repeated.

=============================  ===================================  ===================================
README target                  Release 1.3 (eco1, full-13)          Release 1.4 (full-14)
=============================  ===================================  ===================================
Setup WNS, func SS / TT / FF   +5.1 / +127.2 / +176.4 ps            +2.0 / +122.8 / +176.3 ps
Setup WNS, shift SS / FF       +56.8 / +436.9 ps                    +47.1 / +408.4 ps
Hold WNS, SS / TT / FF         +29.9 / +19.6 / +7.9 ps              +29.3 / +17.8 / +8.0 ps
Port register skew (SS)        47.8 ps                              45.0 ps
Clock pin slew (TT)            46.8 ps                              47.2 ps
Slew and capacitance           no pin over                          no pin over (worst 305.1 ps at FF)
RTL and equivalence            every register proved                every register proved
Scan shift                     8 chains flushed                     8 chains flushed
Throughput                     312 cycles                           312 cycles
Outline                        208.224 x 187.920 um                 equal (abstract byte for byte)
Utilization of the L           54.4% floorplan, 57.6% final         54.4% floorplan, 57.3% final
Size                           98,574 placed, 92,168 synthesized    97,618 placed, 92,084 synthesized
SLVT share                     1.5% (LVT 12.3%)                     1.2% (LVT 12.4%)
Clock gating                   99.10%                               99.10%
Power, full load               15.97 mW (clock 4.32)                15.69 mW (clock 4.18)
Power, idle                    1.60 mW, 10.0%                       1.50 mW, 9.6%
Power, quarter load            4.37 mW, 27.4%                       4.25 mW, 27.1%
Sign-off ``power_mw``          30.83                                30.59
Static IR drop                 0.68%                                0.62% (VDD), 0.66% (VSS)
Clock insertion (mean)         510 ps                               509.2 ps (455.1 to 579.2)
Register spread                149.9 ps                             124.0 ps
Hold buffers                   1,778                                1,779
Tree cells, dummy loads        2,085 + 182 buffers, 0 loads         2,106 + 162 buffers, 0 loads
Four-state reset               passed                               passed
Layers                         M1 to M7, nothing in the notch       M1 to M7, nothing in the notch
Routing, DRC, LVS              0 violations, DRC passed, LVS passed 0 violations, DRC passed, LVS passed
DRC stock markers (not judged) 39,617                               38,380
Timing views                   within 1.1 ps (SS), 0.5 ps (FF)      within 1.0 ps (SS), 0.9 ps (FF)
Coverage                       98.97% lines, 96.90% branches        98.98% lines, 96.90% branches
Mutants                        27 of 30, 19 of 20                   27 of 30, 20 of 20
Sign-off                       SIGNOFF PASS                         SIGNOFF PASS
=============================  ===================================  ===================================

The release 1.3 figures of power and IR drop are standard cells at SS with
the sign-off SPEF, as here. SRAM totals are estimates (typical-only SRAM
view): 18.52, 5.44 and 2.28 mW at full load, quarter load and idle
(release 1.3: 18.80, 5.57 and 2.38).

Own checks
----------

``make signoff`` ran every own check after the sign-off, and each passed:

.. code-block:: text

   PASS  utilization of the L at placement (reported): 57.3% = (14048 cells + 117 taps + 4213 macros) / 32061 um2 of the L
   PASS  SLVT on at most 25% of cells: RVT 86.5%, LVT 12.4%, SLVT 1.2%
   PASS gating share 99.10% (floor 92.0%)
   FOUR_STATE case nominal: PASS (expected PASS)
   PASS scan shift final: 8 chains (2112+2113+2113+2113+2113+2113+2113+86 flops) flushed bit for bit, netlist order equals the list
   CLOCK TREE PASS at SS
   CLOCK TREE PASS at FF
   PASS  idle / full        9.6%  standard cells (limit 15%)
   PASS  quarter / full    27.1%  standard cells (limit 40%)
   LIBERTY CHECK PASS

The four-state run's fault cases (one-cycle reset, forced unknown ready)
failed as they must. The clock tree at SS on the SPEF::

   clk      registers   14790 late      455.1    509.2    579.2    124.0
   clk delay buffers: 160, longest chain 12 (ending at delaybuf_159_clk)

Repeat build
------------

``make views THREADS=6 ROUTE_THREADS=8`` in a fresh clone of 0899e88, with
an empty build link, ran from 12:27 to 14:24 beside the release run and the
DRC seeds. Every stage's database from synthesis to ``7_eco.odb``,
``7_slew.odb`` and ``final.odb``, ``final.def``, the netlist and all six
Liberty models and the abstract are byte for byte full-14's, so the ECO
stage's result does not depend on the stopped try that ran beside it. The
SPEF differs only in its date line and the GDS only in its time stamps
(the records apart from BGNLIB and BGNSTR are equal). The repeat ran no
sign-off.

DRC coverage
------------

The sign-off DRC draws 80 of the die's 399 windows of about 10 um. Seeds 1
to 8 ran as ``signoff run signoff/nannygai.toml --only drc --seed N -j 4``,
each with its own ``--out``, one after another beside the other runs.
Windows were identified, as for releases 1.3 and 1.5, by the centre of the
cell outlines (layer 1/0) in each window's GDS on the 21 x 19 grid. Two
windows of one draw that fall on one grid place count once.

=====================  ===========  ===========  ===========  =============  ==========
Draw                   Windows      New windows  Windows so   Stock markers  Violations
                       (ident.)                  far          (not judged)
=====================  ===========  ===========  ===========  =============  ==========
sign-off run (record)  80           80           80           38,380         0
``--seed 1``           79           55           135          40,630         0
``--seed 2``           80           41           176          38,208         0
``--seed 3``           79           29           205          35,801         0
``--seed 4``           80           17           222          38,253         0
``--seed 5``           79           14           236          38,947         0
``--seed 6``           80           19           255          36,666         0
``--seed 7``           80           5            260          39,313         0
``--seed 8``           78           8            268          37,156         0
=====================  ===========  ===========  ===========  =============  ==========

Every draw passed, with no marker in a judged rule. The nine draws covered
268 distinct windows of the 399. 64 windows lie in the notch, where nothing
is drawn, and 67 others were not drawn and not checked. Release 1.3's
twenty draws reached 297.

The port models moved on every group (``runs/full-14/port_models_SS.txt``
and ``runs/full-14/port_models_FF.txt``, integration notes). ``make
pictures`` drew ``runs/placement.png``, ``runs/layout.png`` and
``runs/clock_network.png`` from the final database.

Not run
-------

No ``make signoff`` of release 1.4 in one piece from a fresh clone: the
stages of full-14 ran in the working tree with the ECO stage restarted and
the slew stage added, and the repeat build above stopped at the views. The
own checks ran once, in ``make signoff``.
