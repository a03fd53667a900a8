Run full-18
===========

Full-18 is the ``nannygai`` half of a clean
``make -k -j2 signoff SIGNOFF_ARGS=--record`` in a fresh clone at commit
422474b, with ``build/`` a link to an empty folder, at the default
``THREADS=6 ROUTE_THREADS=8``. The commit's only change to the flow against
full-17's is a setting of global routing that the base level leaves off
(``GRT_KEEP_BUFFERS=0``), which is now part of that stage's stamp. Its
other half is run lp-5 (``runs/lp-5.rst``), stopped by hand at detailed
routing, after which run lp-6 built the power recovery level in another
clone beside it. The checkout did not move during the run.

Repeat of full-17
-----------------

Every flow figure and log line that full-17's record quotes came out the
same, stage by stage:

==================================  ==================  ==================
Stage                               Setup WNS / TNS     Hold buffers
                                    (ps, SS)
==================================  ==================  ==================
Placement                           -7.2 / -146.9
Tree                                -0.7 / -0.7         739
Global route                        -0.2 / -0.2         1,776
Detailed route                      0 violations
ECO, extracted, before / after      +0.7 / +5.0
Slew stage, first / second route    +8.0 / +9.5
Setup stage                         +8.5
==================================  ==================  ==================

::

   ECO after, extracted: setup WNS 5.0 ps TNS 0.0 ps, hold WNS -1.8 ps TNS -1.8 ps
   ECO after, extracted: port registers from -29.2 to +54.0 ps of the clk mean 471.5 ps at SS
   SLEW after: 2 nets over 300 ps: net20092 308.18 _078540_ 301.51
   SLEW after the second round: setup WNS 9.5 ps, hold WNS 7.6 ps
   SETUP port registers after the branch swaps, from -30.2 to +38.4 ps
   SETUP after threshold swaps: setup WNS 8.5 ps, hold WNS 7.8 ps

The place stage's DEF equals the power recovery level's of the same run
byte for byte.

The stages took 5 minutes for synthesis, 24 for placement, 14 for the
tree, 68 for global routing, 61 for detailed routing, 68 for the ECO stage,
134 for the slew stage's two rounds and 4 for the setup stage. Global
routing ran beside two other builds on 15 cores and the later stages beside
one, so these times are longer than full-17's at the same thread counts.

Views
-----

``make views`` wrote the abstract and the SS and FF models equal, byte for
byte, to the committed files of ``views/`` (release 1.4.2, from full-17),
so a clean build of this commit gives the committed views again.

Sign-off
--------

``signoff run signoff/nannygai.toml --record`` ran against the committed
views and the locked limits. When this record was written it had passed 25
checks, ``lock``, ``rebuilt``, ``slack``, ``clocks``, ``electrical``,
``ir`` and ``routing`` among them, and failed none, with DRC, antennas,
the mutants and the record still running; its verdict is therefore not
recorded here (``runs/full-18/signoff_excerpt.txt`` holds the lines read).

Own checks
----------

The own checks of the level ran on this build, beside the sign-off run, in
a loop of their own with the same targets as ``make signoff``'s:

==============================  ==========================================
Check                           Full-18
==============================  ==========================================
Floorplan                       L utilization 54.8% at the floorplan, 57.9%
                                after placement; SLVT 1.1%, LVT 12.6%,
                                RVT 86.3%
Gating share                    99.10%
Four-state                      passes
Scan                            8 chains (7 x 2,126 to 2,127 on clk, 86 on
                                reg_clk) flushed bit for bit
Clock tree at SS                clk insertion 462.1 / 503.9 / 576.5 ps,
                                spread 114.3 ps
==============================  ==========================================
Power, standard cells at SS     15.643 mW full (clock network 4.117),
                                idle 9.9%, quarter 27.3%
Liberty check                   passes at SS and FF
==============================  ==========================================

Every own check passed, with full-17's figures.
