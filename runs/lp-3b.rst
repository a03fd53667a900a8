Run lp-3b
=========

Lp-3b is release 1.5's flow continued from run lp-3's ECO database
(``7_eco.odb``, built at commit fefec90 at ``THREADS=6 ROUTE_THREADS=8``),
by ``make lp-signoff`` in a clone with a copy of lp-3's build folder. The
slew and setup stages ran at commit 3abe3ac, and the threshold recovery,
the final stage, the views and the sign-off at commit e18a712. It tried the
two remedies that lp-3's record names. Its placement still has detailed
placement's mirror optimization, which later commits take out of the flow,
so this layout is not the one that the current checkout builds.

Slew stage
----------

The hold buffer is now sized to the miss. The stage's own timing, with
the new net unrouted, read each size in turn and kept the first with
2 ps of hold or more::

   SLEW hold buffer slew_hold_0_buffer (HB2xp67_ASAP7_75t_R) ahead of wt2_valid_reg/D: hold -17.0 ps, setup 73.6 ps; hold/setup with each size: HB1xp67_ASAP7_75t_R -4.8/43.3, HB2xp67_ASAP7_75t_R 4.0/19.8
   SLEW hold buffer slew_hold_1_buffer (HB1xp67_ASAP7_75t_R) ahead of u_readout2.skid_count[0]_reg/D: hold -3.4 ps, setup 46.2 ps; hold/setup with each size: HB1xp67_ASAP7_75t_R 8.5/18.5
   SLEW hold buffer slew_hold_2_buffer (HB1xp67_ASAP7_75t_R) ahead of u_readout0.skid_count[0]_reg/D: hold -2.5 ps, setup 45.4 ps; hold/setup with each size: HB1xp67_ASAP7_75t_R 9.4/17.6
   SLEW after: setup WNS -0.4 ps, hold WNS 4.3 ps
   SLEW after: wt2_valid_reg/D hold 4.3 ps, setup 16.7 ps

Lp-3's HB1xp67 had left the same endpoint at -4.3 ps after the route, as
the estimate read. No net was over 300 ps after the route, so there was
no second round.

Setup stage and threshold recovery
----------------------------------

The setup stage now runs before the recovery. It made five threshold swaps
and took setup WNS from -1.4 to +5.1 ps on the slew stage's extraction.
No port register was more than 40 ps late (-31.9 to +34.9 ps around the
mean of 452.3 ps at SS).

The recovery's check failed twice before it passed:

=======================================  ============  ==============  =============
Recovery (commit)                        Swaps kept    Setup WNS       Leakage (mW,
                                                       before / after  default
                                                       (ps)            activity)
=======================================  ============  ==============  =============
Drivers guarded (3abe3ac)                6,329         +5.1 / +4.8     1.2199 / 1.1435
Drivers and clock net guarded (trial)    6,351         +5.1 / +4.8     1.2199 / 1.1528
Neighbours guarded (e18a712)             5,010         +5.1 / +5.1     1.2199 / 1.1668
=======================================  ============  ==============  =============

In the first two tries no swapped cell lay on the worst path, which ends
at ``u_gj.u_divider.pivot_shift_q[2]_reg/D``. Reported before and after
the swaps in sessions of their own, the path gained 0.44 ps at ``_131948_``
and 0.37 ps of required time at the register: the output slew of
``_131945_`` (NOR2) rose from 44.04 to 46.18 ps and that of ``_135233_``
(AO21) from 22.78 to 23.81 ps, since the timer takes a cell's output slew
as the worst over its inputs, and swapped cells fed their other inputs.
The third try also leaves alone each cell whose logic within two levels
after it has less than 15 ps at its outputs, and its check passed with
hold at +4.8 ps before and after.

Sign-off
--------

``signoff run signoff/nannygai_lp.toml`` ended SIGNOFF FAIL with 27 checks
passed and two failed. ``lock`` had nothing to compare in the clone, whose
folder has no locked files beside it.

* ``clocks``: one clock pin over the slew limit,
  ``inv_fail_reg/CLK`` at 70.0 ps at TT against 60 ps. The register sits
  about 50 um from its leaf buffer
  (``clkbuf_1_1__f_u_gj.gate_clk[10]``, 12 loads, 107 um of wire), as it
  did on the ECO stage's database, so the slew stage's route did not cause
  it.
* ``rebuilt``: ``views/lp/`` holds run lp-2's views of release 1.3's
  function, which differ from this build's in 2,432 entries of the SS
  model.

Every other check passed (``runs/lp-3b/signoff_excerpt.txt``):

======================================  =====================================
Figure                                  Lp-3b
======================================  =====================================
Setup WNS, func SS / TT / FF            +5.6 / +118.0 / +174.6 ps
Setup WNS, shift SS / FF                +78.6 / +429.4 ps
Hold WNS, SS / TT / FF                  +17.7 / +23.4 / +9.4 ps
Port register skew                      35.0 ps at SS
Clock pin slew                          70.0 ps at TT (failed)
``power_mw``                            29.48
Clock network power                     3.15 mW
IR drop                                 0.67%
DRC                                     0 violations, 37,971 stock markers
Mutants                                 27 of 30 and 20 of 20
======================================  =====================================

Own checks
----------

The floorplan check (57.4% utilization of the L after placement, SLVT on
1.0% of cells, RVT 91.2%, LVT 7.8%), the gating share (99.10%), the
four-state run, the scan flush and the Liberty check passed. The clock
tree check failed on release 1.5's delay-chain limit, as every build of
this tree has: ``clk`` has a chain of 18 delay buffers against two. The
power check and the power breakdown stopped in ``read_vcd`` with
``stoll``: OpenSTA takes a word that starts with ``#`` for a time step,
and the windowed dump gave the real variable ``to_ns`` the identifier
``#s)``. With ``scripts/power_ratios.py`` giving such identifiers new
ones, both ran on the same dumps and the power check passed:

==============================  ==========================================
Window                          Standard cells at SS (clock network)
==============================  ==========================================
Full load                       14.581 mW (3.148 mW)
Quarter load                    3.832 mW, 26.3% of full (limit 40%)
Idle                            1.238 mW, 8.5% of full (limit 15%)
==============================  ==========================================

Open
----

The layout of this run is not the current flow's, since the mirror
optimization has since left detailed placement. Whether a clock pin of the
power recovery's tree stays under 60 ps at TT is decided by the next clean
build.
