First full pass to GDS and sign-off
===================================

RTL of commit f0f2d30, flow of commit 30174ad, built by make from the
floorplan on: placement, clock tree and global route on four threads,
detailed routing on eight, then the rename ECO, fillers, GDS and the views.
``signoff run signoff/nannygai.toml -j 8 --record`` ran on the result, and
the own checks on the same final database. Excerpts are in ``full-1/``.

Flow
----

=================================  =========================================
Stage                              Result
=================================  =========================================
Floorplan                          upright banks (design review item P1),
                                   L utilization 53.9%
Placement                          WNS 0.0 ps at SS (ideal clocks), 90,199
                                   cells, RVT 84.0%, LVT 15.9%, SLVT 0.1%
Clock tree (fresh session)         setup met; hold -6.7 ps at SS (one SI
                                   path) and -1.3 ps at FF; 2,099 tree
                                   buffers, 159 delay buffers, 3,803 hold
                                   buffers; clk mean 500.6 ps at SS, banks
                                   440 to 473 ps
Global route (fresh session)       WNS -7.9 ps, TNS -32 ps at SS, hold met;
                                   4,073 hold buffers; no overflow (M2
                                   51.4%, M3 53.1%)
Detailed route                     0 violations after 7 iterations (22,041
                                   after the first), 1,524 s, 16.0 GB
ECO                                24 names changed, nothing moved
Final                              57.2% of the L (fillers apart), RVT
                                   82.9%, LVT 16.7%, SLVT 0.4%
=================================  =========================================

The first detailed routing ran for 29 minutes and was lost, because filler
placement with RVT fillers alone stopped on LVT neighbours (DPL-0050) before
the database was written. The route stage now writes its database first and
the fillers of every flavour go in at the final stage.

Sign-off
--------

A first sign-off run on the database before the ECO found 32 nets without
parasitics. The scan port buffers and their nets had names with plain
brackets (``scan_out_buffer[7]``), which the SPEF escapes and then cannot
match. Power and the drop analysis stopped on the same mismatch, and the
missing wire delay made hold at ``scan_in[5]`` read -65 ps. The ECO stage
renames them. The second run, on the renamed database, gave:

==============================  =============================================
Check                           Result (second and third runs)
==============================  =============================================
lock, design, size, bench,      pass
coverage, mutants, goals
gatesim, rtl, equiv,            pass (each failed only on its outdated
structure, crossings            pending row, now removed)
placement, macros, grid,        pass, as above; 0 router violations,
routing, antenna, parasitics    617,401 um of wire, 999,003 vias
drc, lvs                        pass, as above; the deck ran on 80 of 399
                                windows, 0 judged markers (37,456 in 15
                                rules that stock blocks also break)
power, ir                       pass, as above; 45.25 mW at SS with 29.0 mW
                                for the six SRAMs at 2 mW each plus their
                                view (estimate); drop 1.20% (7.5 mV)
corners, electrical, sdc,       pass, as above
constrained, exceptions
slack                           open: setup -4.7 ps at SS in func (3
                                endpoints); hold -9.2 ps at FF (16), -3.9 ps
                                at TT (2), -2.2 ps at SS (1); setup at TT
                                +127 ps, at FF +202 ps; shift setup +74 ps
clocks                          open: port register spread 89.7 ps at SS
                                (141 of 707 over 50 ps) and 63.5 ps at TT
                                (7 over); clock pin slew 76.7 ps at TT (18
                                of 14,394 pins over 60 ps)
record                          figures written to runs/signoff.csv
==============================  =============================================

The verdict of the second run was SIGNOFF FAIL only because the pending
list still held rows for checks that now pass. A third run on the same
database, with those rows removed, ended::

   SIGNOFF OPEN nannygai (not signed off): 27 passed; open: slack, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults

Its record check found every figure within 2% of runs/signoff.csv. The
excerpt in full-1/ is from this third run.

Setup misses on three endpoints by 10.8 ps in all, from ``wt2_ready``
through one gate to the enables of the readout's skid clock gates. Those
gates are clocked 85 to 105 ps ahead of the mean, so the 550 ps budget of
the weight stream leaves less than a cycle's worth at their enables. The
five worst hold misses at FF end in the register table, the worst on a
shift path from an aligner flop into an SI pin. Hold repair at FF in the
flow left them a few picoseconds short once extracted.

The port register spread comes from the ungated registers of the ingest and
bank write paths, which the tree builder balances behind delay buffers. The
retap step of ``flow/cts.tcl`` judged its moves by arrivals that were not
updated after each edit, kept none, and left these registers late. The
clock pin slew misses are two ingest leaf clusters of about 30 flops.

Own checks
----------

==========================  ===============================================
Check                       Result
==========================  ===============================================
``make check-final``        every item passed: L, notch empty of cells,
                            rows, pins, supply, wires and vias, pins, banks,
                            taps, layers, chains, SLVT share
``make check-scan``         8 chains (7 x 2,044 on clk, 86 on reg_clk)
                            flushed bit for bit, netlist order equals the
                            list
``make check-clock-tree``   PASS at SS and FF (figures in full-1/)
``make check-power``        idle 8.8%, quarter load 26.7% of full load
``make check-four-state``   PASS, fault cases fail
==========================  ===============================================

Power, from the windowed activity of the final netlist with the SPEF at SS,
standard cells only:

=========  ========  =========  ========  ======  ======
Run        Internal  Switching  Leakage   Cells   Clock
=========  ========  =========  ========  ======  ======
full       9.702     6.058      0.486     16.246  4.813
quarter    2.368     1.444      0.525     4.337   1.656
idle       0.514     0.285      0.637     1.436   0.902
=========  ========  =========  ========  ======  ======

Figures in mW. The SRAMs read 16.9 mW in every run from their typical view
and are left out. The activity was recorded on the netlist of a copy of the
global route database with fillers, whose netlist is byte for byte that of the
final database before the rename ECO (``final.v`` compared). The eight
renamed scan nets are the only ones whose names differ. The power run read
it against the renamed ``final.odb`` and its SPEF.

RTL freeze
----------

The RTL is frozen at commit f0f2d30, the RTL of this run. No RTL file has
changed since that commit. From here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit message. Coverage
(98.8% of lines, 96.9% of branches) and the mutants (29 of 30, 20 of 20 in
control) were measured on it by this sign-off run.

Next
----

An ECO stage for the last setup and hold misses (delay cells on the 16 hold
paths, and the ``wtP_ready`` gate enables), the retap of port registers
with a fresh parasitic estimate after each move, a clock slew bound for the
leaf clusters, and the tree builder's 1,271 balancing loads, which drive
nothing, to be dropped (``-dont_use_dummy_load``).
