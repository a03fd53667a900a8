Clock tree plan (cts-1 to cts-8, trial-2)
=========================================

Run full-1 built its tree with the tree builder's stock clustering and
dummy loads and patched banks and port registers after it. We read its
paths before changing anything. The median register path at SS held 15
cells: the clock port's BUFx4 charging a 100 um trunk (52 to 59 ps), three
root levels, two RVT x2 gates with up to 137 ps of slew on their outputs,
and five delay buffers. The delay buffers balance every branch to the
slowest one, which in full-1 was the ingest2 unit gate (an RVT x2 driving
17.5 fF, 89 ps) followed by a leaf of bank write registers stretched along
the bank's pin edge (101.7 ps of slew at the flops). The ungated registers
hung behind chains of twelve BUFx12 (22 ps each).

Each change below was tried on full-1's placed database with the tree alone
(no repair) and measured by ``scripts/clock_tree_report.tcl`` at SS with
placement parasitics. Only then did the plan go into ``flow/cts.tcl``.

=======  ====================================================  ====================  ======  =====  =====  ======
Run      Change                                                clk insertion (ps)    Spread  Tree   Delay  Dummy
                                                               min / mean / max      (ps)    bufs   bufs   loads
=======  ====================================================  ====================  ======  =====  =====  ======
cts-0    full-1's settings                                     461 / 538 / 635       174     2,099  159    1,278
cts-1    gates at sink centroids, 20 sinks within 20 um,       452 / 522 / 609       156     1,959  154    0
         level balancing, no dummy loads
cts-2    cts-1 without moving the gates                        449 / 522 / 610       161     1,968  153    0
cts-3    cts-1 with LVT gates, x5 unit gates                   414 / 495 / 587       173     1,959  141    0
cts-4    cts-3 with a BUFx16f root at the pin                  420 / 490 / 584       164     1,957  153    0
cts-5    cts-4 with ``-repair_clock_nets``                     420 / 490 / 584       164     1,957  153    0
cts-7    cts-4 with ``-delay_buffer_derate 0.5``               420 / 490 / 584       164     1,957  153    0
cts-8    cts-5 with 30 sinks within 15 um                      413 / 493 / 584       171     1,937  156    0
=======  ====================================================  ====================  ======  =====  =====  ======

(cts-6 was not run.) The two tree builder options of cts-5 and cts-7 changed
nothing on this design. Moving the gates gave little alone, because the tree
builder splits each gated net into a tree for its gates and one for its
flops and starts both at their own centroids. The LVT x5 unit gates and the
root buffer at the pin took 48 ps off the mean. In cts-4 every port register
lay within -16.6 to +39.3 ps of the mean without any move after the build,
but the bank write leaf still showed 111.1 ps of slew at SS.

Run trial-2
-----------

Trial-2 is the flow with the plan in place on the RTL with bank gates and
the readout change, from synthesis to detailed routing, in a build folder of
its own. Its tree adds the leaf cloning and the bank gates to cts-4, and its
chains keep each gate's flops together.

=====================================  ==========  ==========
Figure at SS, placement parasitics     full-1      trial-2
=====================================  ==========  ==========
clk insertion min / mean / max (ps)    445 / 519   457 / 485
                                       / 611       / 539
clk register spread (ps)               165         81
port registers against the mean (ps)   to +89.7    -14.7 to
                                       (SPEF)      +37.1
worst register clock pin slew (ps)     82 (SPEF)   72.3
bank clock pin slew (ps)               -           118.7
hold buffers after the tree            3,803       995
hold buffers after global route        4,073       1,889
dummy loads                            1,271       0
setup WNS after global route (ps)      -7.9        -12.2
=====================================  ==========  ==========

Full-1's figures in the first column come from its own reports; the two
marked SPEF are the sign-off extraction of the final database, the others
placement or global-route estimates like trial-2's. Hold buffers are the
HB4 delay cells named ``hold*`` in the database.

What trial-2 showed and what followed:

* The mean insertion is 485 ps, not the 350 ps that we aimed at. The median
  path still holds four delay buffers (about 95 ps), which balance it to
  the slowest gated branch, and a trunk of 60 ps from the root buffer to the
  tree's centre. Without the delay buffers the path would be about 390 ps.
  We did not find a setting that shortens the slowest branch further.
* A bank's clock pin loads its gate with 25 fF, and an x2 gate gave 118.7 ps
  of slew there. The bank gates are now x5.
* The bank taps estimated 75 ps for the buffer and the gate and 0.2 ps per
  um of distance. The banks came out 0 to 22 ps after the register mean
  instead of 50 ps ahead of it, because the wire from the chosen tap ran 60
  to 120 um. The estimate now counts 0.7 ps per um, which fits the measured
  147 ps over 100 um.
* 804 of the 1,889 hold buffers sit in front of the banks' isolation
  buffers, and 400 end on SI pins. The late bank clocks account for the
  first group.
* A chain can now end far from the west edge, and the BUFx2 that drove its
  scan output wire broke the slew limit (338 ps against 320). The scan port
  buffers are now BUFx4.

Attempts on the insertion aim (cts-9 to cts-11)
-----------------------------------------------

Two more changes to the tree were tried on full-4's placed database, each
with the tree alone (the plan's steps up to the SRAM inputs, no repair),
and measured by ``scripts/clock_tree_report.tcl`` at SS with placement
parasitics. Cts-9 repeats the plan as a baseline on that database. The
clock network's power comes from ``report_power`` at SS on the same
databases with the tool's default activity, so it compares the two trees
and is not a figure of the design.

=======  =========================================  ====================  ======  =======  ==========
Run      Change                                     clk insertion (ps)    Spread  Port     Clock
                                                    min / mean / max      (ps)    regs     network
                                                    (late)                        (ps)     (mW)
=======  =========================================  ====================  ======  =======  ==========
cts-9    the plan (flow of ed1430b)                 469 / 515 / 585       116     -19.3    5.92
                                                                                  / +31.6
cts-10   cts-9 with SLVT tree buffers, root         400 / 438 / 503       102     -15.7    8.83
         buffer and gates                                                         / +23.2
cts-11   cts-9 with ``-no_insertion_delay``         210 / 450 / 588       378     -222.1   -
                                                                                  / +131.1
=======  =========================================  ====================  ======  =======  ==========

* The SLVT tree took 77 ps off the mean and still missed 350 ps. Its
  leakage at SS rose from 0.14 to 0.88 mW and its internal power from 4.23
  to 6.39 mW. The ungated part of that runs at idle too, so we kept the LVT
  tree.
* Without insertion delay the tree builder no longer pads the ungated
  branches to the gated ones. The registers then spread over 378 ps, against
  the aim of 100 ps, and port registers moved up to 222 ps from the mean.
* Together with the plan's own steps (cts-1 to cts-8), these are three
  different approaches, and none reached the aim. The mean stays at the
  plan's figure, with its cause in the trial-2 notes above: the gated
  branches are two gates deep, and the delay buffers balance every branch to
  the slowest of them.

Leaf slew after full-4 (cts-12)
-------------------------------

Full-4 failed the clock pin slew limit at TT on 11 pins of one bank write
leaf of ``u_ingest2`` (80.8 ps against 60). The tree stage had split the
leaf once, from 159.3 ps at SS, and the kept half still read 119.6 ps,
because its buffer stood at x = 108 um while its sinks lay between 108 and
182 um. The split now moves the kept buffer to its sinks' centroid, repeats
up to three times, and takes leaves of two sinks or more. On full-4's placed
database with the tree alone (placement estimate, SS):

=======================================  ===================  ===================
Figure                                   cts-9 (plan)         cts-12
=======================================  ===================  ===================
worst register clock pin slew            119.6 ps             61.6 ps
clk insertion min / mean / max (late)    469 / 515 / 585 ps   469 / 515 / 573 ps
clk register spread                      115.9 ps             103.5 ps
leaf buffers split                       16                   16
=======================================  ===================  ===================

The change has not yet been through a full run.

Scan order after the tree (cts-13)
----------------------------------

Full-4 put 886 of its 2,051 hold buffers after global routing in front of
SI pins, 832 of them added at global routing, where hold is repaired with
a 20 ps margin. A comparison of every SI pin's hold slack at FF between
full-4's global-route estimate and its routed SPEF showed why the margin
stays: among the pins under 30 ps at global route the SPEF read up to
14.8 ps less (median 1.9 ps less). The cause of the need is the order: a
chain follows a serpentine through each gate's flops, so consecutive flops
often sit on different leaves, and the capturing leaf is clocked later
than the launching one on about half of those joins.

``flow/scan_reorder.tcl`` orders each chain again in the tree stage, once
the leaves are known and before hold repair (floorplan notes, Scan
chains). It was run on full-7's placed database, with the tree stage and
global routing of the flow at 8d15142 plus the new step, in a build folder
of its own, and compared with full-7's own stages (placement estimate after
the tree, global-route estimate after global routing):

=============================================  ==========  ==========
Figure                                         full-7      cts-13
=============================================  ==========  ==========
shift joins captured later than launched       3,383       204
flop-to-flop distance along the chains (um)    109,264     81,360
hold buffers after the tree                    884         888
hold buffers after global route                2,148       1,816
  of them in front of SI pins (from the tree)  875         465
setup WNS after global route, scan_en at 0     -10.8 ps    -12.4 ps
=============================================  ==========  ==========

After the change 307 of the 13,214 joins between flops of one leaf still
have a hold buffer; these are the pins whose slack lies just under the
margin. The worst setup paths at global route are in ``u_gj`` in both
builds and the scan order does not enter them, since the functional view
holds ``scan_en`` at 0.

Leaf buffers moved to their sinks (cts-14)
------------------------------------------

Full-7 failed the clock pin slew limit at TT on one leaf whose buffer stood
35 um from its 14 flops (``runs/full-7.rst``). The leaf step now works on
any leaf above 45 ps at SS in the estimate, moving a buffer that stands
more than 10 um from its sinks' centroid and cloning the leaf otherwise
(floorplan notes, Clock tree). Run on full-7's placed database with the
scan order of cts-13, the tree stage and global routing of 1e989d1 at 4
threads, against full-7's own stages:

=============================================  ==========  ==========
Figure                                         full-7      cts-14
=============================================  ==========  ==========
leaf buffers moved / cloned                    - / 11      38 / 12
leaf buffers over 20 um from their sinks'      123         98
  centroid (all 1,578 leaves)
clk register mean at SS, placement (ps)        488.5       488.7
port registers against the mean (ps)           -29.8 /     -30.2 /
                                               +24.3       +23.9
hold buffers after the tree                    884         894
hold buffers after global route                2,148       1,778
setup WNS after global route, scan_en at 0     -10.8 ps    -9.7 ps
=============================================  ==========  ==========

Leaves that stay far from their sinks are those under 45 ps in the
estimate, such as ``clkbuf_4_3_0_u_ingest1.unit_clk_regs`` at 55 um. The
port register figures come from ``scripts/clock_tree_report.tcl`` on the
tree stage's database with placement parasitics. The slew itself can
only be judged on the routed SPEF, which the next full run gives.
