Run lp-6
========

Lp-6 is ``make -k lp-signoff SIGNOFF_ARGS=--record`` at commit ca4e6ac in
a fresh clone, whose release 1.5 tree halves leaf clusters across the
longer side of their sinks' box and makes BUFx16f of any tree buffer whose
register, gate or bank clock pins read over 45 ps at SS
(``runs/lp-5.rst``). Its build folder began with lp-5's synthesis,
floorplan and placement, whose stamps the commit leaves equal, so the tree
stage was the first to run. It ran beside run full-18 and was stopped by
hand when the slew stage began, to leave the cores to full-18. The slew
stage, the recovery, the views, the sign-off and the own checks take about
three hours more.

Tree
----

The leaf step cloned 53 leaves (56 in lp-5) and the new step strengthened
seven buffers::

   CTS clock driver u_wtbank2_u_ram_clock_buffer (BUFx12_ASAP7_75t_L) to BUFx16f, 61.9 ps slew at SS
   CTS clock driver clkbuf_3_6__f_u_ingest2.entry0_clk_clone1_clone2 (BUFx6f_ASAP7_75t_L) to BUFx16f, 70.9 ps slew at SS
   CTS clock driver clkbuf_1_1__f_u_gj.gate_clk\[10\] (BUFx6f_ASAP7_75t_L) to BUFx16f, 85.0 ps slew at SS
   CTS 7 clock drivers strengthened

``u_align.param_clk``'s leaves no longer appear among the pins over the
trigger. The clock pins were timed at TT in sessions of their own, on the
tree stage's database with placement parasitics and on the ECO stage's
database with its extracted SPEF:

=====================================  ===========  ===========  ==============
Worst clock pin at TT                  Lp-5, tree   Lp-6, tree   Lp-6, ECO SPEF
=====================================  ===========  ===========  ==============
``inv_fail_reg/CLK``                   66.4 ps      47.8 ps      52.1 ps
``u_wtbank2.u_icg_bank/CLK``                        54.1 ps      49.3 ps
Worst of all                           66.4 ps      54.1 ps      52.1 ps
=====================================  ===========  ===========  ==============

The same session on run full-18's ECO database read 52.4 ps at
``u_gj.result[7].value_q[17]_reg/CLK``, where sign-off read 54.2 ps on
full-17's final database.

Stages
------

=====================================  ==================================
Figure                                 Lp-6
=====================================  ==================================
Tree, flow report                      setup 0.0, hold 0.0; 2,072 tree
                                       and 250 delay buffers, 858 hold
                                       buffers
Global route, flow report              setup -1.5 ps WNS, -3.3 ps TNS;
                                       hold 0.0; 1,895 hold buffers
Detailed route                         0 violations
ECO stage, extracted, before / after   setup +7.8 / +9.8 ps, hold -4.6 /
                                       +4.1 ps
ECO stage, port registers              -23.0 to +31.8 ps around the mean
                                       of 454.9 ps at SS
ECO stage, slew                        three nets split, 0 pins over the
                                       320 ps limit after the route
=====================================  ==================================

The stages took 26 minutes for the tree, 86 for global routing, 60 for
detailed routing and 72 for the ECO stage, on 6 threads with 8 for
routing, beside full-18's build, which made them slower than lp-4's.

Open
----

The slew and setup stages, the threshold recovery, the views, the sign-off
and the own checks did not run. Hold buffers after global routing
(1,895) are further over release 1.5's budget of 1,778 than lp-3's 1,880,
and the delay-chain limit was not measured.
