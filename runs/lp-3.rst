Run lp-3
========

Lp-3 is the first build of release 1.5's flow on the current sources
(release 1.4.1's function), made by ``make lp-signoff`` in a clone of
commit fefec90 with ``build/`` a link to an empty folder, at the default
``THREADS=6 ROUTE_THREADS=8``. It is the ``nannygai-lp`` half of a clean
``make signoff``, run beside full-16 in a folder of its own. The stages up
to the ECO stage ran once. The slew stage and the threshold recovery then
ran on later commits, whose changes came from this build (below), and
``make lp-signoff`` continued from the ECO stage's database each time.
One try of the slew stage was killed by the kernel's out-of-memory killer
at 18.2 GB, while two other routes ran beside it on the 47 GB machine.

Flow figures
------------

==================================  ==================  ==================
Stage                               Setup WNS / TNS     Hold buffers
                                    (ps, SS)
==================================  ==================  ==================
Placement                           -4.4 / -39.7
Tree (placement parasitics)         -1.0 / -1.0         786
Global route                        -17.6 / -573.3      1,880
Detailed route                      0 violations
ECO, extracted, before / after      -8.9 / +0.6
==================================  ==================  ==================

Lp-2 read -12.2 / -221.7 ps and 1,921 hold buffers at global routing, on
release 1.3's function.

Hold after the ECO stage
------------------------

The ECO stage's hold repair could not mend an output register's input
from ``wt2_ready``, whose capture clock comes through ``u_readout2``'s
unit gate and five delay buffers::

   ECO before, extracted: setup WNS -8.9 ps TNS -62.6 ps, hold WNS -15.7 ps TNS -21.3 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   ECO after, extracted: setup WNS 0.6 ps TNS 0.0 ps, hold WNS -16.5 ps TNS -21.6 ps

The path at FF read -17.0 ps of hold with 73.6 ps of setup at SS. Release
1.5's flow ran its threshold recovery on the ECO stage's database, and the
recovery's check stops on any hold miss, so the build could not reach
sign-off. The recovery now runs after the slew stage, which puts a hold
buffer ahead of each such endpoint (commit 74281a7). Its first run stopped
on signal 11 while it listed three endpoints (commit 3c4971e mends it)::

   SLEW 3 endpoints under 0 ps of hold: {wt2_valid_reg/D -16.959 73.619} {{u_readout2.skid_count[0]_reg/D} -3.395 46.195} {{u_readout0.skid_count[0]_reg/D} -2.537 45.373}
   SLEW router violations: 0
   SLEW after: setup WNS -0.6 ps, hold WNS -4.3 ps
   SLEW after: wt2_valid_reg/D hold -4.3 ps, setup 39.9 ps

One HB1xp67 gave ``wt2_valid_reg/D`` 12.7 ps, and it stays 4.3 ps short.
The recovery's check then failed on that miss, which the database held
before any swap. It now fails only where the swaps make setup or hold worse
than the margin or the figure before them (commit ef19167), and the miss
goes to sign-off.

Threshold recovery
------------------

The recovery then ran on the slew stage's database and stopped in its
check, since the swaps took setup 0.4 ps below the figure before them::

   RECOVER before: setup WNS 0.6 ps, hold WNS -2.7 ps, leakage 1.2193 mW (default activity)
   RECOVER 10477 cells with at least 30.0 ps of setup slack
   RECOVER pass 2: 0 taken back, 7256 kept
   RECOVER after: setup WNS 0.2 ps, hold WNS -2.7 ps, leakage 1.1177 mW (default activity)
   Error: vt_check.tcl, 29 threshold recovery left setup WNS at 0.197 ps and hold WNS at -2.687 ps (setup 0.614 ps and hold -2.687 ps before)

The slew stage's session read -0.6 ps of setup and -4.3 ps of hold after
its route and extraction, and the recovery's fresh session read +0.6 and
-2.7 ps on the same database and SPEF. The cause of the difference was not
traced.

Open
----

``nannygai-lp`` has no sign-off from this build, so ``make signoff`` fails
on that level. Its database misses hold at ``wt2_valid_reg/D`` by 2.7 to
4.3 ps, and its setup slack before the recovery is under 1 ps, where
lp-2's sign-off read +8.9 ps. A hold buffer sized to the miss, or a recovery that
leaves the cells near the worst setup paths alone, was not tried. The
committed views of ``views/lp/`` are lp-2's, of release 1.3's function,
so ``rebuilt`` would also fail on this build's models. The stages took
11 minutes for placement, 11 for the tree, 48 for global routing, 26 for
detailed routing, 31 for the ECO stage and 28 for the slew stage.
