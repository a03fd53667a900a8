Clock tree and global route trial
=================================

``flow/cts.tcl`` and ``flow/grt.tcl`` ran once each on a copy of the
trial-place-3 database (commit 8de4100), outside make. They are not yet
stages of the Makefile. Tree: 614 s and 2.4 GB on 8 threads. Global route:
63 s.

The tree was built on ``clk`` and ``reg_clk`` with ``set_wire_rc -clock
-layer M5``, LVT buffers, the SRAM clock pins freed during the build and hung
on a leaf of the register tree after it. Setup was repaired at SS and hold at
FF (slow and fast scenes in one session), then the design was globally routed
on M2 to M7.

================================  ==================  ==================
Figure                            After the tree      After global route
================================  ==================  ==================
Setup WNS, scan_en free (ps)      -232.3              -237.3
Setup TNS, scan_en free (ns)      -397                -430
Setup WNS, scan_en at 0 (ps)      -152.6              -190.3
Setup TNS, scan_en at 0 (ns)      -11.8               -29.9
Hold WNS at SS and FF (ps)        0.0                 not timed
Hold buffers                      4,845               
Global route overflow                                 0 on every layer
================================  ==================  ==================

=========  ======  ==================  ===================  =====
Clock      Corner  Latency range (ps)  Mean at registers    Skew
=========  ======  ==================  ===================  =====
``clk``    SS      400 to 665          462                  265
``clk``    FF      222 to 417          264                  195
reg_clk    SS      149 to 177          164                  28
reg_clk    FF      85 to 100           93                   15
=========  ======  ==================  ===================  =====

Routing use was 53% on M2 and M3, 28% on M4 and 16% or less above, with
782,581 um of wire.

Diagnosis
---------

* The 109 ungated flops on ``clk`` are few and scattered, so the tree
  builder put about 300 ps of delay buffers ahead of them to balance them
  against the gated subtrees. They arrive late, and the SRAMs hung on those
  leaves later still (582 to 665 ps at SS, up to 200 ps after the register
  mean).
* Hold buffers for the late SRAM inputs sit on shared nets and slow setup
  paths (198 ps on ``u_wtbank0`` write enable to a readout counter).
* With the tree built, the re-sourced input delays carry the reference
  latency, and ``set_max_delay -ignore_clock_latency`` on ``rst_n``,
  ``reg_rst_n`` and ``scan_en`` still counts it. Most of the worst
  endpoints with ``scan_en`` free are such bounded paths into SE pins.
* ``repair_timing -setup`` lowered WNS from -417 to -236 ps but grew TNS;
  the cause was not found.
* Four scan output buffers exceed the 320 ps slew limit.
* The kit's FF RVT SIMPLE library lacks some XOR, XNOR and half-adder arcs
  (56 STA-1111 warnings), so hold through those cells is not fully timed at
  FF.

Next run
--------

Put the ungated flops behind an always-on gate or tap the SRAM clocks at the
register mean, repair SRAM hold at the SRAM pins alone, bound the reset and
scan enable ports without the reference latency, buffer the ``scan_en``
fanout in placement, and add the two stages to the Makefile. Detailed
routing, extraction and a signoff run were not done.
