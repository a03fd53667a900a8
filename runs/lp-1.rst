Run lp-1
========

Lp-1 was the first full build of release 1.5: ``make lp-gds THREADS=4
ROUTE_THREADS=8`` with the flow files of commit c8569e3 (the BUFx6f tree
with the chains moved below their gate, threshold recovery after the ECO
stage), in a build folder of its own. Its make recipe for threshold
recovery did not yet time the swapped database in a fresh session
(``flow/vt_check.tcl``), and that check was not run on it. The build
folder was lost with its machine. The figures below are the ones read from
its reports before then, and no later check can be run on it.

What it gave
------------

Detailed routing ended with no violation. The ECO stage left a hold WNS
of -7.3 ps at FF, and threshold recovery kept 7,086 swaps. The sign-off
command ended ``SIGNOFF FAIL nannygai-lp: 26 passed`` with four items
failed:

* ``slack``: hold in ``func`` and ``shift`` at FF, -2.6 ps from the
  ``wt2_ready`` port to ``u_readout2.skid_count[1]_reg``.
* ``clocks``: port register skew 97.6 ps at SS (75.4 at TT, 62.9 at FF)
  against the 50 ps limit, the worst at ``u_chbank2.wdata[41]_reg``, and 52
  of 707 port registers over the limit at SS.
* ``rebuilt``: no views of release 1.5 were committed yet.
* ``record``: runs/signoff.csv had no row for the configuration.

The power goal passed: ``power_mw`` 29.47 against 29.9 (release 1.3:
30.87). Setup WNS at SS was +10.4 ps.

Own checks
----------

==============================  =============  ===============
Figure (SS, SPEF)               Release 1.3    Lp-1
==============================  =============  ===============
clk network, full load (mW)     4.32           3.13
Full load, standard cells (mW)  15.97          14.57
Idle (mW, share of full)        1.60 (10.0%)   1.16 (8.0%)
Quarter (mW, share of full)     4.37 (27.4%)   3.77 (25.9%)
Mean clk insertion (ps)         510            479.7
Register spread (ps)            149.9          185.8
Longest delay-buffer chain      6              16
Port register skew (ps)         47.8           97.6
Gating share                    99.1%          99.1%
==============================  =============  ===============

The floorplan, scan and gating checks passed. The clock tree check failed
on the delay-chain limit of two cells.

Diagnosis
---------

The smaller tree moved the power figures where the plan put them, but it
left two groups of port registers far from the register mean. The
``u_chbank2`` write data leaf hung on a branch whose delay chain the tree
builder had sized for other registers, and the ``u_readout2`` skid
registers sat 60.7 ps late on one leaf of a branch whose mean was near the
register mean. The late skid register also lost the hold margin of its
input port at FF.

Fix
---

``flow/cts_lp.tcl`` gained three steps after the tree is built (run lp-2):
moved chains are trimmed where their registers sit late, a late port
register moves to another leaf of its gate within 30 um, and a leaf more
than 40 ps after the mean takes its clock one level higher in the same
gate's tree. The leaf step's slew trigger went from 45 to 40 ps, since lp-1's
BUFx6f leaves reached 65.5 ps at SS on the SPEF.
