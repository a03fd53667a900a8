Own checks on the trial netlist
===============================

Two of the project's own checks ran on the database of trial-place-3
(commit 8de4100), and each was also run once on a damaged input to see it
fail.

Floorplan and scan
------------------

``scripts/check_floorplan.py`` (``make check-floorplan``) passed every item
on ``3_place.odb``: the L outline with the notch at the top right
(206.928 x 187.920 um, notch 0.401 W x 0.451 H), utilization of the L of
53.8% at the floorplan and 53.7% after placement, nothing inside the notch
(instances, rows, pins, power, wires, vias), routing obstructions over it on
M1 to M9, pins on their edges, SRAM orientation with pins facing the logic,
flush edges and 10 um channels, taps in every row, no signal on M8 or M9,
and eight scan chains (seven of 2,044 flops on ``clk``, one of 86 on
``reg_clk``) with no chain ending on a synchronizer's first stage.

With one cell moved into the notch (a copy of the database edited in
OpenROAD), it failed and exited with status 1:

.. code-block:: text

   FAIL  placed: every instance inside the L: 1 outside: _086312_
   1 of the items above failed

Clock gating share
------------------

``scripts/gating_share.py`` (``make check-gating``) on the synthesized
netlist of trial-place-3:

.. code-block:: text

   flops 14394, clock gates 249, behind a gate 14276 (99.18%)
   gate levels above each flop: 0: 118, 1: 1441, 2: 12835
   PASS gating share 99.18% (floor 92.0%)

The 118 ungated flops are the unit gates' enable registers, the port
registers that must see every edge and the synchronizers. On a copy with
every flop's clock tied straight to ``clk`` it reported 0.00% and exited
with status 1. This is a structural count before the clock tree. The
gating that the power targets need is judged by the power figures, which
have not been measured yet.

CI run
------

``make ci`` on commit b8f2c95 (run ci-final) took 347 s on this machine:
synthesis 111 s, global placement for CI 135 s, both checks above, and
beside them ``signoff run --only lock,design,bench,mutants,coverage``
(lines 98.8%, branches 97.0%, mutants 29 of 30 and 20 of 20 in control, the
workload at 312 cycles a subband), then ``signoff run --early`` on the CI
database (lock, taps, sdc, constrained and exceptions pass). The one
surviving mutant holds ``u_sched``'s unit clock gate open, which changes
power and nothing at the ports, and no port-level test can see it.

Power breakdown and delay chains
--------------------------------

``scripts/power_breakdown.tcl`` checks that its parts add up to
report_power's standard-cell total. With ``BREAKDOWN_DAMAGE=1`` it drops
the hold buffers from the sum. On run eco1's database and SPEF, idle
window only, it failed and exited with status 1:

.. code-block:: text

   Error: power_breakdown.tcl, 304 idle: the parts sum to 1.600261 mW, report_power gives 1.601243 mW

``scripts/clock_tree_report.tcl`` fails a delay-buffer chain longer than
``MAX_DELAY_CHAIN``. On release 1.3's tree rebuilt by trial cts-15
(placement estimate), with the limit at 2:

.. code-block:: text

   FAIL clk has a chain of 13 delay buffers, more than 2
   CLOCK TREE FAIL at SS (1 problems)
