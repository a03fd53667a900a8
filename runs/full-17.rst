Run full-17
===========

Full-17 built release 1.4.2 by ``make -k -j2 signoff SIGNOFF_ARGS=--record``
in a fresh clone with ``build/`` a link to an empty folder, at the default
``THREADS=6 ROUTE_THREADS=8``. The run began at commit 33c6a1c at 23:11
UTC. At 00:18, while this level was in detailed routing and the power
recovery level had stopped, the clone's checkout moved to 6ca01bb, which
changed ``scripts/power_ratios.py`` (the power check's dump reader, below)
and added a run record; no input of any stage changed. Its other half, the
power recovery level, is run lp-4 (``runs/lp-4.rst``).

Two clean runs before it were stopped in their early stages. The first, of
3abe3ac, placed the base level with one cell mirrored otherwise than
full-16 had (``u_readout1.g_queue[11].value[12]_reg``, N against FN), and
global routing then inserted 1,771 hold buffers against full-16's 1,770.
The second, of b57db7c, ran OpenROAD with address randomization off, and a
third place stage of the same checkout in another folder still mirrored
that cell otherwise. Commit 33c6a1c took the mirror optimization out of
detailed placement. In full-17 the base level, the power recovery level
and a third place stage with ``OUT_DIR`` in another folder wrote the same
``3_place.def``, byte for byte.

Flow figures
------------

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

Without the mirror optimization detailed placement left 518,511 um of
HPWL, where full-16 had 510,820 um after it, and placement read -7.2 ps
against -4.4 ps. Global routing read -0.2 ps against full-16's -10.1 ps.

The ECO stage resized the two entry gates of ``u_ingest1``, whose port
registers sat up to 63.0 ps after the register mean, and its route left
one hold miss::

   ECO 434 port registers, clk mean 472.8 ps at SS, from -30.1 to +63.0 ps
   ECO port registers after the gate sizes, from -30.1 to +45.7 ps
   ECO after, extracted: setup WNS 5.0 ps TNS 0.0 ps, hold WNS -1.8 ps TNS -1.8 ps
   ECO after, extracted: port registers from -29.2 to +54.0 ps of the clk mean 471.5 ps at SS

The slew stage put a HB1xp67 ahead of that endpoint. Its route took two
nets over 300 ps, which its second round split and routed again::

   SLEW hold buffer slew_hold_0_buffer (HB1xp67_ASAP7_75t_R) ahead of u_readout0.skid_count[1]_reg/D: hold -1.7 ps, setup 81.7 ps; hold/setup with each size: HB1xp67_ASAP7_75t_R 9.9/49.2
   SLEW after: setup WNS 8.0 ps, hold WNS 7.4 ps
   SLEW after: 2 nets over 300 ps: net20092 308.18 _078540_ 301.51
   SLEW after the second round: setup WNS 9.5 ps, hold WNS 7.6 ps
   SLEW after: 0 nets over 320 ps:

The setup stage found the port registers of ``u_ingest1``'s entry gates
up to 52.9 ps late on its own extraction, and swapped three cells of their
branches to SLVT, which left them within 38.4 ps. Setup needed no swap::

   SETUP 434 port registers, clk mean 472.0 ps at SS, from -30.2 to +52.9 ps
   SETUP port registers after the branch swaps, from -30.2 to +38.4 ps
   SETUP after threshold swaps: setup WNS 8.5 ps, hold WNS 7.8 ps

Sign-off
--------

``signoff run signoff/nannygai.toml --record`` ended SIGNOFF OPEN with 28
checks passed, ``lock`` among them, and ``rebuilt`` open: it compared
release 1.4.1's committed models, which differ from this build's in 1,360
entries at SS and 1,374 at FF, while the abstract equals release 1.3's byte
for byte. ``signoff/pending`` listed that miss at the run's commits.
``record`` was not compared, since the run wrote its figures to
``runs/signoff.csv`` (``runs/full-17/signoff_excerpt.txt``).

Commit 40ff7c5 put this build's SS and FF models into ``views/`` and took
the row out of ``signoff/pending``. ``signoff run signoff/nannygai.toml
--only rebuilt`` at that commit, on the same build folder, passed with 6 of
6 items (``runs/full-17/rebuilt_excerpt.txt``).

======================================  =====================================
Figure                                  Full-17 (full-15, release 1.4.1)
======================================  =====================================
Setup WNS, func SS / TT / FF            +9.6 / +117.3 / +171.9 ps (+4.1 / +119.4 / +176.7)
Setup WNS, shift SS / FF                +170.4 / +431.5 ps (+172.5 / +430.6)
Hold WNS, SS / TT / FF                  +34.5 / +23.2 / +10.0 ps (+32.8 / +16.5 / +6.0)
Port register skew, SS / TT / FF        49.5 / 35.6 / 31.2 ps (44.7 at SS)
Clock pin slew at TT                    54.2 ps (55.5)
Worst slew, SS / FF                     294.9 / 308.8 ps (287.3 / 297.3)
``power_mw``                            30.54 (30.52)
IR drop, VDD / VSS                      0.63% / 0.67%
DRC                                     0 violations, 37,970 stock markers
Placed cells                            99,514 (99,518)
Mutants                                 27 of 30 and 20 of 20
======================================  =====================================

The latest port register, ``u_readout0.skid_count[0]_reg``, is outside the
434 registers that the flow's ECO and setup stages measure; it sat 49.5 ps
after the mean against the limit of 50.

Own checks
----------

Every own check of the level passed on this build (``make signoff``'s
loop, after the sign-off run):

==============================  ==========================================
Check                           Full-17
==============================  ==========================================
Floorplan                       L utilization 54.8% at the floorplan, 57.9%
                                after placement; SLVT 1.1%, LVT 12.6%,
                                RVT 86.3%
Gating share                    99.10%
Four-state                      passes; the short-reset and forced-X
                                cases fail as they must
Scan                            8 chains (7 x 2,126 to 2,127 on clk, 86 on
                                reg_clk) flushed bit for bit
Clock tree at SS                clk insertion 462.1 / 503.9 / 576.5 ps,
                                spread 114.3 ps; longest delay chain 13
Power, standard cells at SS     15.643 mW full (clock network 4.117),
                                idle 9.9%, quarter 27.3%
Liberty check                   every port within 1.15 ps at SS and
                                0.56 ps at FF
==============================  ==========================================

``make pictures`` on this build drew ``runs/placement.png``,
``runs/layout.png`` and ``runs/clock_network.png``.

The top-level ``make -k -j2 signoff`` exited with 2, since the power
recovery level's flow stopped in global routing (``runs/lp-4.rst``).

Open
----

Full-17 ran from the current flow and sources but compared release
1.4.1's models; a clean ``make signoff`` of the commit that holds its
models has not run. The stages took 2 minutes for synthesis, 13 for
placement, 7 for the tree, 39 for global routing, 26 for detailed
routing, 32 for the ECO stage, 56 for the slew stage's two rounds and 2
for the setup stage, beside the power recovery level's build.
