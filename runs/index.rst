Runs
====

One row a run, newest last. WNS and TNS are setup at SS in ``func``. They come
from the flow's own report (placement parasitics and ideal clocks up to
placement, propagated clocks from the clock tree on), and from the sign-off
run with extracted parasitics where one ran (full-1, full-4, full-7, full-9, full-9b, full-10, full-11, eco1, full-12, full-13, full-14, full-15, full-16, lp-3b, full-17). Hold, overflow and DRC
columns stay empty until the stages that measure them have run. Cells and
cell area of full-1, full-4, full-7, full-9, full-9b, full-10, full-11, eco1, full-12, full-13, full-14, full-15, full-16, lp-3b and full-17 are the final database's (fillers, taps and
macros apart).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - synth-lanes
     - a10730d
     - synthesis
     -
     -
     -
     -
     -
     - 75,102 (LANES=2), 87,313 (LANES=3)
     - 15,443 (LANES=2)
     - trial-netlist.rst
   * - trial-place-1
     - 79c5186
     - placement
     - -240.5
     - -170.9
     -
     -
     -
     - 81,276
     - 11,925
     - trial-netlist.rst
   * - trial-place-2
     - 4034a50
     - placement
     - -0.5
     - -0.001
     -
     -
     -
     - 89,075
     - 12,810
     - trial-netlist.rst
   * - trial-place-3
     - 8de4100
     - placement
     - -2.0
     - -0.002
     -
     -
     -
     - 89,011
     - 12,801
     - trial-netlist.rst
   * - ci-test
     - 8de4100
     - global placement (CI)
     -
     -
     -
     -
     -
     - 85,086
     -
     - trial-netlist.rst
   * - ci-final
     - b8f2c95
     - global placement (CI)
     -
     -
     -
     -
     -
     -
     -
     - own-checks.rst
   * - cts-trial
     - 8de4100
     - global route (outside make)
     - -237.3
     - -430
     - 0.0
     - 0
     -
     -
     -
     - cts-trial.rst
   * - trial-place-4
     - ec75f07
     - placement
     - 0.0
     - 0.0
     -
     -
     -
     - 90,394
     - 12,926
     - trial-netlist.rst
   * - route-attempt-1
     - 24b943c
     - global route; detailed routing stopped in pin access
     - -11.4
     - -0.120
     - 0.0
     - 0
     -
     -
     -
     - route-attempt-1.rst
   * - full-1
     - 30174ad
     - GDS and sign-off (both modes, SS, TT and FF)
     - -4.7
     - -0.011
     - -9.2 (FF)
     - 0
     - 0 (80 of 399 windows)
     - 97,953
     - 13,998
     - full-1.rst
   * - trial-2
     - 3e8c6c7 (RTL 3158ff3)
     - detailed route and ECO; partial sign-off
     - +9.2 (after ECO, extracted)
     - 0.0
     - +9.5
     - 0
     - 0 router violations
     -
     -
     - cts-plan.rst, trial-2.rst
   * - full-2
     - 8e23ccc
     - detailed route; stopped when its machine was shut down
     -
     -
     -
     -
     -
     -
     -
     - (no results kept)
   * - full-3
     - 79a76fa
     - placement; stopped when its machine was shut down
     -
     -
     -
     -
     -
     -
     -
     - (no results kept)
   * - full-4
     - ed1430b
     - GDS and sign-off (both modes, SS, TT and FF), SIGNOFF FAIL (clocks, rtl)
     - +2.4
     - 0.0
     - +7.8 (FF)
     - 0
     - 0 (80 of 399 windows)
     - 96,727
     - 13,906
     - full-4.rst
   * - full-7
     - 8d15142
     - GDS and sign-off (both modes, SS, TT and FF), SIGNOFF FAIL (76 nets left unrouted by the ECO, clock pin slew at TT, a stale pending row, views)
     - +5.0
     - 0.0
     - -2.5 (FF, on an unrouted net)
     - 0
     - 0
     - 98,095
     - 14,102
     - full-7.rst
   * - full-8
     - 91c66fd
     - stopped at global routing once full-7 had shown the ECO fault
     -
     -
     -
     -
     -
     -
     -
     - full-7.rst
   * - cts-13
     - 91c66fd
     - tree stage and global routing on full-7's placed database (scan order after the tree)
     - -12.4 (GRT)
     - -0.293 (GRT)
     -
     - 0
     -
     -
     -
     - cts-plan.rst
   * - cts-14
     - 1e989d1
     - tree stage and global routing on full-7's placed database (leaf buffers moved)
     - -9.7 (GRT)
     - -0.226 (GRT)
     -
     - 0
     -
     -
     -
     - cts-plan.rst
   * - full-9
     - 1e989d1
     - GDS and sign-off (both modes, SS, TT and FF), SIGNOFF FAIL (electrical: one scan join over the slew limit; views)
     - +5.1
     - 0.0
     - +7.6 (FF)
     - 0
     - 0
     - 97,731
     - 14,066
     - full-9.rst
   * - full-9b
     - df45676 (views 7477282)
     - full-9's build restarted at the ECO; sign-off 27 passed, rebuilt failed; ``--release`` with full-9b's views committed: SIGNOFF PASS (30 passed)
     - +3.7
     - 0.0
     - +7.9 (FF)
     - 0
     - 0
     - 97,732
     - 14,066
     - full-9b.rst
   * - full-10
     - 57215c2
     - clean ``make signoff`` in one piece; SIGNOFF PASS (28 passed, lock not applicable in the clone); every figure, quoted log line and view equal to full-9b's; own Liberty check failed at SS (``desc_valid`` hold 6.78 ps)
     - +3.7
     - 0.0
     - +7.9 (FF)
     - 0
     - 0
     - 97,732
     - 14,066
     - full-10.rst
   * - full-11
     - 6971b7e
     - clean ``make signoff`` in one piece; SIGNOFF PASS (28 passed, lock not applicable in the clone) and every own check passed; ``--release`` on its build: SIGNOFF PASS (30 passed)
     - +3.7
     - 0.0
     - +7.9 (FF)
     - 0
     - 0
     - 97,732
     - 14,066
     - full-11.rst
   * - eco1
     - 1e380b7
     - ECO 1 on full-11's final database (``make eco1``, views, sign-off and own checks); SIGNOFF PASS (30 passed) and every own check passed; ``--release`` on its build: SIGNOFF PASS (31 passed)
     - +5.1
     - 0.0
     - +7.9 (FF)
     - 0
     - 0
     - 98,574
     - 14,149
     - eco1.rst
   * - full-12
     - 1e380b7
     - clean ``make signoff`` of both levels, killed during the ECO's scan check and finished by ``make`` in the same tree; SIGNOFF PASS for release 1.2 (28 passed) and ECO 1 (29 passed), lock not applicable in the clone, and every own check passed; both levels equal full-11 and eco1
     - +5.1
     - 0.0
     - +7.9 (FF)
     - 0
     - 0
     - 98,574
     - 14,149
     - full-12.rst
   * - full-13
     - 6dd1dbd
     - clean ``make signoff`` of both levels in one piece; SIGNOFF PASS for release 1.2 (29 passed) and ECO 1 (30 passed), lock among them, and every own check passed; ``--release`` on its build: SIGNOFF PASS for both (30 and 31 passed); both levels equal full-11 and eco1
     - +5.1
     - 0.0
     - +7.9 (FF)
     - 0
     - 0
     - 98,574
     - 14,149
     - full-13.rst
   * - cts-15 to cts-19
     - c8569e3
     - tree alone (flow/cts_lp.tcl) on release 1.2's placed database: release 1.3's tree, BUFx6f trees with BUFx4 or BUFx6f leaves, delay chains moved below their gate
     -
     -
     -
     -
     -
     -
     -
     - lp-trials.rst
   * - cts-20 to cts-23
     - c8569e3
     - tree alone on a placement of the single-gate-level netlist (lp/one_level_gating.patch): release 1.3's tree, BUFx6f and BUFx8 trees
     -
     -
     -
     -
     -
     -
     -
     - lp-trials.rst
   * - vt-1
     - c8569e3
     - threshold recovery (flow/vt_recovery.tcl) on run eco1's final database and SPEF; 6,947 swaps kept, setup WNS 5.2 ps in a fresh session
     -
     -
     -
     -
     -
     -
     -
     - lp-trials.rst
   * - lp-1
     - c8569e3
     - sign-off of release 1.5's first build (BUFx6f tree, chains moved, threshold recovery); SIGNOFF FAIL on port skew (97.6 ps at SS) and hold at FF (-2.6 ps); build lost with its machine
     - +10.4
     -
     - -2.6 (FF)
     -
     - 0
     -
     -
     - lp-1.rst
   * - lp-2
     - 0e0723e
     - sign-off of release 1.5's second build (port register taps, leaf-gate retaps, chain trims); SIGNOFF FAIL on the slew limit (26 pins of one net at SS); setup +8.9 ps at SS, hold +5.9 ps at FF, port skew within 50 ps
     - +8.9
     - 0.0
     - +5.9 (FF)
     -
     - 0
     -
     -
     - lp-2.rst
   * - full-14
     - d195252
     - release 1.4 (mended framing rules), a new build in release 1.3's outline: ECO stage three times (ports in the 300 ps slew list, one far buffer for 54 loads, then grouped splits), slew stage after it; ``make signoff --record``: SIGNOFF PASS (29 passed) and every own check passed; ``--release`` on its build: SIGNOFF PASS (30 passed)
     - +2.0
     - 0.0
     - +8.0 (FF)
     -
     - 0
     - 97,618
     - 14,048
     - full-14.rst
   * - full-15 (first sign-off)
     - f1b4600
     - release 1.4.1 (framing refill) built anew in release 1.3's outline with full-14's ECO and slew stages; sign-off SIGNOFF FAIL on port register skew, 58.3 ps at SS against 50 on ``u_ingest1``'s entry registers; setup +3.9 ps at SS and hold +7.2 ps at FF in that sign-off
     - +3.9
     - 0.0
     - +7.2 (FF)
     -
     - 0
     -
     -
     - full-15.rst
   * - full-15
     - 321188e
     - the same build from the ECO stage on, with the clock gate resize of late port registers and a setup stage of threshold swaps after the slew stage; ``make signoff --record``: SIGNOFF PASS (29 passed) and every own check passed; ``--release`` on its build: SIGNOFF PASS (30 passed)
     - +4.1
     - 0.0
     - +6.0 (FF)
     -
     - 0
     - 99,518
     - 14,220
     - full-15.rst
   * - full-16 (first sign-off)
     - fefec90, 3b35227
     - clean ``make signoff`` of release 1.4.1's design at the default thread counts; sign-off SIGNOFF FAIL on ``rebuilt`` (timing models differ from full-15's) and ``electrical`` (``net20288`` at 335.5 ps at SS after the slew stage's route); setup +5.8 ps at SS, hold +10.4 ps at FF, port skew 47.9 ps
     - +5.8
     - 0.0
     - +10.4 (FF)
     -
     - 0
     - 99,510
     - 14,219
     - full-16.rst
   * - full-16
     - 3c4971e
     - the same build from the slew stage on, with the stage's second round; ``net20288`` split after its first route; sign-off SIGNOFF FAIL on ``rebuilt`` alone (1,133 entries of the SS model differ from full-15's), listed in ``signoff/pending``; every own check passed
     - +6.7
     - 0.0
     - +10.6 (FF)
     -
     - 0
     - 99,518
     - 14,220
     - full-16.rst
   * - lp-3
     - fefec90, ef19167
     - release 1.5's flow on the current sources, the ``nannygai-lp`` half of the same ``make signoff``; stopped in the threshold recovery's check (setup +0.2 ps after the swaps against +0.6 before), with ``wt2_valid_reg/D`` 4.3 ps short of hold after the slew stage; no sign-off
     - -17.6 (global route)
     - -0.573 (global route)
     - -4.3 (FF, slew stage)
     -
     - 0
     -
     -
     - lp-3.rst
   * - lp-3b
     - 3abe3ac, e18a712
     - release 1.5's flow from lp-3's ECO database: the slew stage's HB2xp67 closed ``wt2_valid_reg/D`` (+4.3 ps), the setup stage and the guarded threshold recovery (setup +5.1 ps before and after) ran; sign-off SIGNOFF FAIL on ``clocks`` (``inv_fail_reg/CLK`` 70.0 ps at TT) and ``rebuilt``
     - +5.6
     - 0.0
     - +9.4 (FF)
     -
     - 0
     - 99,745
     - 14,069
     - lp-3b.rst
   * - full-17
     - 33c6a1c, 6ca01bb
     - clean ``make signoff``, no mirror optimization; sign-off SIGNOFF OPEN with ``rebuilt`` open against release 1.4.1's models, then ``rebuilt`` passed with the new models (40ff7c5); release 1.4.2
     - +9.6
     - 0.0
     - +10.0 (FF)
     -
     - 0
     - 99,514
     - 14,219
     - full-17.rst
   * - lp-4
     - 33c6a1c
     - the ``nannygai-lp`` half of the same run; global routing stopped in its setup repair with GRT-0228 (edge usage 65535), the same when run again; no sign-off
     - -6.2 (global route, when it stopped)
     -
     -
     -
     -
     -
     -
     - lp-4.rst
   * - lp-5
     - 422474b
     - the ``nannygai-lp`` half of a clean ``make signoff`` with global routing's setup repair kept from buffer removal; global routing ran through; stopped by hand at detailed routing, since its tree left ``inv_fail_reg/CLK`` at 66.4 ps at TT in the estimate
     - -2.0 (global route)
     - -0.007
     - -12.2 (global route)
     - 0
     -
     -
     -
     - lp-5.rst
   * - lp-6
     - ca4e6ac
     - release 1.5's new tree (geometric leaf halves, BUFx16f where a clock pin reads over 45 ps at SS) from lp-5's placement; ECO stage closed setup and hold on its SPEF, worst clock pin 52.1 ps at TT there; stopped by hand at the slew stage, no sign-off
     - +9.8 (ECO, extracted)
     - 0.0
     - +4.1 (ECO, extracted)
     - 0
     - 0
     -
     -
     - lp-6.rst
