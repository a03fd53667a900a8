Run lp-5
========

Lp-5 is the ``nannygai-lp`` half of a clean
``make -k -j2 signoff SIGNOFF_ARGS=--record`` from an empty ``build/`` in
a fresh clone at commit 422474b, whose ``nannygai`` half is run full-18.
That commit runs global routing's setup repair without buffer removal in
this level (``GRT_KEEP_BUFFERS=1``). Lp-5 was stopped by hand when
detailed routing began, because its clock tree was found to miss the clock
pin slew limit (below) and run lp-6 took over the level with a new tree.

Global routing
--------------

The place stage again wrote the base level's DEF byte for byte, and the
tree stage gave the same tree as lp-4's. Global routing then ran through
the repair that stopped lp-4 with GRT-0228::

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -63.526 |   -30483.4 |   -14322.6 |    849 | u_align.read_odd_right\[2\]_reg/D
       1678* |       0 |     792 |       16 |      0 |    27 |    +0.0% |   -0.783 |   -21990.0 |       -1.5 |    849 | u_align.read_odd_right\[2\]_reg/D
   4941.61 s elapsed, 3279488 kB peak

=====================================  ===============  ===============
Global routing                         Lp-4             Lp-5
=====================================  ===============  ===============
Setup repair, last iteration           1688, stopped    1678, done
Setup WNS / TNS after the stage        none             -2.0 ps / -7.4 ps
Hold WNS / TNS after the stage         none             -12.2 ps / -17.2 ps
Hold buffers after the stage           none             1,824
=====================================  ===============  ===============

The figures after the stage are the flow's report on global routing
parasitics. The stage ran 82 minutes beside two other builds on 15 cores.

Clock pin slew
--------------

The tree stage's database was timed at TT on placement parasitics, in a
session of its own, with every register clock pin listed by slew. Lp-3b's
sign-off had failed on ``inv_fail_reg/CLK`` at 70.0 ps at TT against 60.

=====================================  ==============  ==============
Clock pin (TT, placement estimate)     Base level      Lp-5
=====================================  ==============  ==============
``inv_fail_reg/CLK``                   47.6 ps         66.4 ps
``u_align.pass_slot[1]_reg/CLK``       52.8 ps         60.7 ps
``u_ingest2.entry0_slot[0]_reg/CLK``   52.9 ps         59.9 ps
=====================================  ==============  ==============

Two causes were found. The tree builder hung ``inv_fail_reg`` on a net
between buffers, 50 um from a BUFx6f that also drives 11 leaf buffers
(85.0 ps at SS in the estimate), where the leaf step does not look. And
the leaf step had halved the sinks of ``u_align.param_clk``'s leaf by
distance from its buffer, so one clone drove registers about 100 um
apart. On a copy of the database, each buffer whose register, gate or bank
clock pins read over 45 ps at SS was made a BUFx12f in one session and a
BUFx16f in another: ``inv_fail_reg/CLK`` fell to 58.8 and 53.8 ps at SS,
and the clone's pin stayed at 73.9 ps, since its wire sets its slew.
Commit ca4e6ac therefore halves leaves across the longer side of their
sinks' box and makes such buffers BUFx16f (floorplan notes, Power
recovery).

Open
----

The level's route, ECO, slew, setup and recovery stages, its views and
its sign-off did not run in lp-5.
