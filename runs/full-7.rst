Run full-7
==========

Full-7 is ``make signoff THREADS=6 ROUTE_THREADS=8 SIGNOFF_CORES=6
SIGNOFF_ARGS=--record`` in one piece, from a fresh clone of commit 8d15142
with ``build/`` an empty link. Against full-4 it adds the leaf split that
moves the kept buffer (cts-12) and synthesis that keeps don't-care flops
(``-keepdc``). The flow took 13:30 to 15:05 and the sign-off run and own
checks about 40 minutes more. Runs full-5 and full-6 (a3bdc0e and 6574e5d)
died with the machine before routing and left nothing.

The verdict is SIGNOFF FAIL (excerpt in ``runs/full-7/signoff_excerpt.txt``)::

   FAIL  rebuilt      1 of 5 items passed
   FAIL  lvs          6 of 7 items passed
           fail opens: 76 of 98786 nets open: wt1_ready (input271/A on M1 ... does not reach port wt1_ready), ...
   FAIL  parasitics   0 of 3 items passed
   FAIL  slack        28 of 30 items passed
           fail hold/func/FF: -0.002526 ns (at least 0), inv_data[199]_reg/QN to u_fetch.conjugate_q[73]_reg/D
   FAIL  rtl          7 of 8 items passed
           fail pending/registers: nothing fails under the pending row nannygai:rtl:registers: remove the row
   OPEN  clocks       12 of 13 items passed
           fail slew/func/TT: 70.225 ps (at most 60), u_ingest2.entry1_data[42]_reg/CLK; 14 of 14853 pins over
   FAIL  routing      5 of 6 items passed
   SIGNOFF FAIL nannygai (not signed off): 21 passed; failed: rtl, routing, lvs, parasitics, slack, rebuilt; open: clocks

Causes
------

* **Open nets (routing, lvs, parasitics, slack).** The ECO closed setup by
  30 threshold swaps and added no cell, so it did not route again. It had
  started incremental global routing on the routed database, and ending it
  dropped the detailed wires of every net on a swapped cell: 76 nets of
  ``7_eco.odb`` had no wire, against none in ``6_route.odb``. The ECO's own
  extraction read them without parasitics and reported hold at +6.1 ps.
  The one hold miss at sign-off came from those nets: on the same netlist
  with every net routed (the fixed ECO below, run on full-7's routed
  database), ``u_fetch.conjugate_q[73]_reg/D`` has +22.9 ps of hold at FF
  with both corners loaded and +24.9 ps with FF alone. Fix (1e989d1): the
  swaps are written out and applied in a session of their own to the
  routed database as it was read, and ``flow/extract.tcl`` stops on any net
  with a driver and a load but no wire. That check failed as it must on
  full-7's ``7_eco.odb`` ("76 nets without wires").
* **rtl.** The check passed: synthesis with ``-keepdc`` pairs every register.
  Its pending row was left in and so failed the check. The row is removed.
* **Clock pin slew at TT.** The leaf ``clkbuf_3_6_0_u_ingest2.entry1_clk``
  stood at (173.6, 57.8) um and drove 14 flops at (179 to 187, 92 to 95) um,
  60.7 um of wire. The placement estimate read 54.6 ps at SS, under the
  65 ps at which the tree stage splits a leaf; the SPEF read 74.1 ps at SS
  and sign-off 70.2 ps at TT. Over the 194 clock pins above 45 ps in both,
  the SPEF read 0.73 to 1.36 times the estimate (median 0.96). Fix
  (1e989d1): a leaf above 45 ps at SS in the estimate moves its buffer to
  its sinks' centroid when it stands more than 10 um away, and is cloned
  otherwise. On full-7's placed database this moved 38 leaf buffers and
  cloned 12.
* **rebuilt.** The committed views are full-4's, and the flow changed.

Figures
-------

Extracted, 5% OCV; paths that touch the SRAMs are estimates. The hold
figures at FF rest on the 76 unrouted nets and are not figures of the
design.

======  ======  ==========  ==========
Mode    Corner  Setup WNS   Hold WNS
======  ======  ==========  ==========
func    SS      +5.0 ps     +28.1 ps
func    TT      +121.1 ps   +11.3 ps
func    FF      +180.3 ps   -2.5 ps
shift   SS      +59.5 ps    +28.1 ps
shift   FF      +441.6 ps   -2.5 ps
======  ======  ==========  ==========

=========================================  ==============  ==============
Figure                                     full-4          full-7
=========================================  ==============  ==============
placed cells                               96,727          98,095
clk insertion at SS, min / mean / max      467 / 511 /     415 / 510 /
(SPEF, ps)                                 570             578
clk register spread at SS (ps)             103.1           163.1
port registers against the mean (ps)       -13.1 / +38.8   -30.9 / +33.2
hold buffers after global route            2,051           2,148
power ratios (standard cells)              26.8% / 9.2%    27.3% / 9.9%
=========================================  ==============  ==============

The register spread grew from 103 to 163 ps. Per unit, the mean arrival of
``u_gj``'s registers lies 35 ps ahead of the register mean and
``u_align``'s 36 ps behind it, and within units the latest registers of
the readouts and ``u_gj`` lie 63 to 82 ps behind their unit's mean. The
placement estimate after the tree shows the same pattern (``u_gj`` -31,
``u_align`` +41 ps), so it comes from the tree builder's balance of the
gated branches and not from routing. With every unit's mean aligned the
spread would still be about 160 ps, so a delay on the early unit gates
alone would not reach the aim; this was measured and not tried.
