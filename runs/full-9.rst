Run full-9
==========

Full-9 is ``make signoff THREADS=6 ROUTE_THREADS=8 SIGNOFF_CORES=6
SIGNOFF_ARGS=--record`` in one piece, from a fresh clone of commit 1e989d1
with ``build/`` an empty link. Against full-7 it adds the scan order after
the tree (cts-13), leaf buffers moved to their sinks (cts-14), threshold
swaps applied in a session of their own, the check for unrouted nets before
extraction, and the pending list without the rtl and slew rows. It ran from
15:56 to 18:25. The tree stage and global routing gave the same figures as
the cts-14 trial on full-7's placed database.

The verdict is SIGNOFF FAIL with 26 checks passed (excerpt in
``runs/full-9/signoff_excerpt.txt``)::

   FAIL  rebuilt      1 of 5 items passed
   FAIL  electrical   9 of 11 items passed
           fail slew/func/SS: 4 pins over; worst u_regs.row[23].word[24]_reg/SI 0.3432 ns (at most 0.32), _124430_/A2 0.3406 ns (at most 0.32)
           fail slew/shift/SS: 4 pins over; ...
   SIGNOFF FAIL nannygai (not signed off): 26 passed; failed: electrical, rebuilt

``rtl``, ``clocks``, ``routing``, ``lvs``, ``parasitics`` and ``slack`` pass.
The worst clock pin slew is 46.1 ps against 60.

Causes
------

* **electrical.** The four pins sit on one net: the QN of
  ``u_regs.row[25].word[4]_reg`` (SDFHx1) at x = 98 um drives two AO21 gates
  beside it and, 75 um away, the SI of ``u_regs.row[23].word[24]_reg``, its
  successor in the chain since the scan order after the tree (88 um of
  wire). Global routing's repair estimated the net under the limit. Fix: the
  ECO now reads the slew and capacitance violators on its extracted
  parasitics and gives each such net a BUFx4 at its driver for the loads
  beyond 20 um (df45676). ``repair_design`` was tried first there (275401a)
  and stopped with RSZ-0074 on a global route that misses a pin.
* **rebuilt.** The committed views are full-4's, and the flow changed.
* **Liberty check at SS (own check).** ``make check-liberty`` failed at SS:
  the early model gives ``desc_valid`` 7.4 ps more hold slack than flat
  timing (217.2 against 209.8 ps), over the 5 ps tolerance. The flat path
  runs through a hold buffer whose output slew is 167 ps, and every other
  port agrees within 4.1 ps. The check passed at FF. It stays a listed
  miss; the model's error lies on a path with 210 ps of hold slack.

Figures
-------

Extracted, 5% OCV; paths that touch the SRAMs are estimates. TNS is zero in
every row.

======  ======  ==========  ==========
Mode    Corner  Setup WNS   Hold WNS
======  ======  ==========  ==========
func    SS      +5.1 ps     +27.5 ps
func    TT      +110.0 ps   +19.6 ps
func    FF      +166.2 ps   +7.6 ps
shift   SS      +44.2 ps    +27.5 ps
shift   FF      +430.7 ps   +7.6 ps
======  ======  ==========  ==========

The ECO read -0.2 ps of setup after routing and closed it by two threshold
swaps, with no new cell.

=========================================  ==============  ==============
Figure                                     full-4          full-9
=========================================  ==============  ==============
placed cells                               96,727          97,731
clk insertion at SS, min / mean / max      467 / 511 /     418 / 509 /
(SPEF, ps)                                 570             576
clk register spread at SS (ps)             103.1           157.3
port registers against the mean (ps)       -13.1 / +38.8   -28.9 / +37.2
worst register clock pin slew, SS (ps)     85.8            53.4
hold buffers after the tree                769             894
hold buffers after global route and final  2,051 / 2,054   1,778 / 1,778
tree buffers, delay buffers, gates         1,981, 158,     2,085, 182,
                                           253             253
power, standard cells, full (mW)           15.67           15.93
quarter and idle against full              26.8% / 9.2%    27.3% / 9.9%
with the SRAMs (estimate)                  29.1% / 12.0%   29.5% / 12.5%
L utilization, floorplan / final           54.0% / 56.9%   54.4% / 57.4%
Vt mix RVT / LVT / SLVT                    86.7 / 12.0 /   86.3 / 12.3 /
                                           1.3%            1.4%
=========================================  ==============  ==============

Power is from ``make check-power`` on ``final.odb`` with the sign-off SPEF
(bench runs ``workload``, ``quarter`` and ``idle``, seed 1): full load
15.93 mW in standard cells, of which the clock network 4.31 mW, quarter load
4.35 mW and idle 1.58 mW; with the six banks 18.76, 5.54 and 2.35 mW. The
gating share is 99.10%, the scan flush passed on all eight chains in the
order that the tree stage wrote, and the clock tree, four-state, floorplan
and power ratio checks passed.

The hold buffers now meet the aim of at most half of full-1's 3,803. The
register spread stays at about 160 ps for the cause given in
``runs/full-7.rst`` (unit and gate branches balanced coarsely by the tree
builder).
