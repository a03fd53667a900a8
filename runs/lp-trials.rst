Clock tree trials for release 1.5 (cts-15 to cts-23, vt-1)
==========================================================

Each trial ran ``flow/cts_lp.tcl`` of commit c8569e3 on a placed database
up to the end of the tree (``CTS_TREE_ONLY``, no repair) at 4 threads,
then ``scripts/clock_tree_report.tcl`` at SS and
``scripts/power_breakdown.tcl`` on placement parasitics with run eco1's
full-load and idle windows. A trial's tree is not the simulated one, so its
tree buffers take the activity of the port or gate above them, and the
gates and registers keep their dumped activity. The figures compare trees
with each other and are estimates, not figures of the design. On release
1.3's own tree (cts-15) the estimate read 4.39 and 0.92 mW where the SPEF
of run eco1 reads 4.31 and 0.89 mW.

Cts-15 (release 1.3's own tree, as a baseline) and vt-1 ran while the plan
was under review, and every other trial after it. Cts-15 to cts-19 ran on
release 1.2's placed database (build of full-11).
Cts-20 to cts-23 ran on a placement of their own of the netlist with a
single gate level (``lp/one_level_gating.patch`` on top of ECO 1's patch,
every row and stage gate on the root clock with the unit enable ANDed into
its own). That RTL passed the bench (lock, design and bench of
``nannygai-lp``, 312 cycles a subband), synthesis with 99.10% of flops
behind a gate and the four-state run.

=======  =============================  =================  ======  ============  =====  ===========  ======  =============
Trial    Change                         clk insertion      Spread  Port regs     Tree   Delay bufs   Clock   clk network
                                        min / mean / max   (ps)    (ps)          bufs   (longest     pin     full / idle
                                        (late, ps)                                      chain)       slew    (mW)
=======  =============================  =================  ======  ============  =====  ===========  ======  =============
cts-15   release 1.3's tree             434 / 524 / 595    160.4   -30.0 / +22.2 2,255  180 (13)     77.9    4.39 / 0.92
cts-16   BUFx6f tree, BUFx4 leaves      432 / 567 / 660    228.4   -24.3 / +42.9 2,472  286 (23)     112.2   3.45 / 0.77
cts-17   BUFx6f tree and leaves         404 / 518 / 597    193.3   -26.5 / +48.7 2,338  254 (19)     106.6   3.38 / 0.75
cts-18   cts-16, chains moved           432 / 567 / 670    237.9   -29.9 / +64.8 2,474  286 (23)     112.2   3.35 / 0.68
cts-19   cts-17, chains moved           404 / 522 / 611    207.9   -44.3 / +40.3 2,339  254 (19)     106.6   3.28 / 0.67
cts-20   one level, release 1.3's tree  388 / 454 / 499    111.0   -29.1 / +15.9 2,095  94 (9)       56.1    4.36 / 1.81
cts-21   one level, cts-19's tree       376 / 442 / 518    142.6   -49.4 / +50.0 2,170  159 (13)     89.1    3.46 / 1.50
cts-22   one level, cts-17's tree       376 / 441 / 518    142.6   -48.9 / +50.6 2,170  159 (13)     89.1    3.54 / 1.60
cts-23   one level, BUFx8, chains       407 / 477 / 534    126.9   -26.1 / +16.1 2,106  99 (9)       70.5    3.65 / 1.51
         moved
=======  =============================  =================  ======  ============  =====  ===========  ======  =============

Port registers are given against the mean register arrival, midpoint of
early and late. The clock pin slew is the worst register's at SS in the
estimate, in every trial ``inv_fail_reg``, an ungated register.

What the trials showed:

* The cell size sets most of the network's power. A BUFx12 tree below the
  gates spends its power in the cells' internal power, and BUFx6f cells
  took the network from 4.39 to 3.28 mW at full load (cts-15 against
  cts-19). Both settings use the root buffer type for nearly every tree
  node, and the leaf buffer for the leaves only.
* The smaller cells balance worse. The tree builder adds more delay
  buffers (254 against 180) and the spread grows, so the chain limit and
  the spread aim move further away. BUFx4 leaves saved no more power
  (3.45 against 3.38 mW) and balanced worse still: the leaf step cloned
  123 leaves and the tree builder added 286 delay buffers.
* Moving the chains that serve one gate below it took 25 chains of 51
  buffers off the ungated tree in cts-19. With the smaller cells, idle went
  from 0.92 to 0.67 mW.
* A single gate level shortens every gated path by a gate and the tree
  between the levels. The mean fell by about 70 ps with release 1.3's cells
  (cts-20), the spread to 111 ps and the longest chain to 9. But the 229
  row gates then hang on the ungated tree. Against two levels with the same
  cells the network rose by 0.8 to 0.9 mW at idle (1.50 to 1.81 mW) and
  changed by -0.03 to +0.18 mW at full load. Release 1.5 keeps two levels, and the one-level patch
  stays for these trials alone.
* No trial reached the 350 ps insertion aim, the 100 ps spread or a
  longest chain of two. With the trials of runs/cts-plan.rst this is the
  fourth approach to the two aims.

Threshold recovery (vt-1)
-------------------------

``flow/vt_recovery.tcl`` ran on run eco1's final database with its SPEF
and a 15 ps margin. It swapped the 9,788 SLVT and LVT cells with at least
30 ps of setup slack, away from the tree and the port buffers, and took
back the 2,841 that then sat on a path under 15 ps. The session's own
timing then read a setup WNS of -1,222.8 ps with no path under 0 ps in
``report_checks``. A fresh session that read the same database, applied
the 6,947 kept swaps once and timed it read:

.. code-block:: text

   DEBUG before 5.127898106138673e-12
   DEBUG after 5.178413253759118e-12
   DEBUG tns 0.0

Leakage at the tool's default activity fell from 1.298 to 1.202 mW. The
flow therefore times the swapped database in a session of its own
(``flow/vt_check.tcl``), which also checks hold at FF. Hold was not
measured in this trial.
