Run full-13
===========

Full-13 is ``make signoff THREADS=6 ROUTE_THREADS=8 SIGNOFF_CORES=6
SIGNOFF_ARGS=--record`` in a fresh clone of commit 6dd1dbd, with ``build/``
an empty link. The clone sat beside the project's folder, so ``lock`` could
run. The commit holds release 1.3's design, flow, configuration and views,
which are those of 1e380b7 (run full-12), with later records. It ran in one
piece from 10:41 to 14:31 (3 h 50 min, peak 18 GB), and ``make`` exited
with 0.

Release 1.2's level
-------------------

The base stages ran from synthesis to the GDS in 1 h 53 min (detailed
routing 27 minutes, peak 16 GB; the extracted repair 30 minutes, peak
18 GB). The ``final.def`` equals full-11's byte for byte. The sign-off
command ended::

   PASS  slack        30 of 30 items passed, 504 s
   PASS  drc          3 of 3 items passed, 1567 s
   SIGNOFF PASS nannygai: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` wrote the figures without comparing them, and
``runs/signoff.csv`` as written equals the committed one. Every figure of
the report equals full-12's, apart from the RTL simulation's run time.
Every own check passed (floorplan, final, gating, four-state, scan, clock
tree, power, Liberty).

ECO 1
-----

From the patched sources to the GDS, the ECO took 26 minutes (the ECO
stage 14 minutes, peak 18 GB). The stage printed every ``ECO1``
line of run eco1 unchanged::

   ECO1 854 cells added, of which 5 registers and 0 tie cells, 22 register inputs rewired
   ECO1 80 cells removed as dead logic, 0 of them new
   ECO1 after repair, placement parasitics: setup WNS 1.4 ps TNS 0.0 ps, hold WNS 0.2 ps TNS 0.0 ps
   ECO1 1007 cells new or resized, 9 start cells moved
   ECO1 1392 nets to route
   ECO1 router violations: 0

Its ``final.def``, netlist, abstract and four Liberty files equal run
eco1's byte for byte, and so equal the committed files under
``views/eco1``. The SPEF differs only in its date line and the GDS only in
its structures' time stamps. The sign-off command ended::

   PASS  frozen       7 of 7 items passed, 248 s
   PASS  slack        30 of 30 items passed
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS nannygai-eco1: 30 passed; not applicable: antenna, levels, faults, record

Every figure of its report equals eco1's and full-12's, apart from the RTL
simulation's run time. Every ECO check passed::

   PASS  SLVT on at most 25% of cells: RVT 86.2%, LVT 12.3%, SLVT 1.5%
   PASS gating share 99.10% (floor 92.0%)
   3 passed, 0 failed
   PASS scan shift final: 8 chains (2109+2110+2114+2110+2109+2110+2110+86 flops) flushed bit for bit, netlist order equals the list
   CLOCK TREE PASS at SS
   CLOCK TREE PASS at FF
   Run      Bench                    Window (ns) Annotated  Internal Switching   Leakage     Cells     Clock     SRAMs     Total
   full     +test=workload +seed=1    9430-19414     99.8%     9.697     5.673     0.597    15.967     4.321     2.837    18.804
   quarter  +test=quarter +seed=1     2886-15174     99.8%     2.390     1.345     0.637     4.371     1.542     1.195     5.567
   idle     +test=idle +seed=1         770-10770     99.8%     0.582     0.268     0.751     1.601     0.909     0.773     2.375
   PASS  idle / full       10.0%  standard cells (limit 15%)
   PASS  quarter / full    27.4%  standard cells (limit 40%)
   LIBERTY CHECK PASS
   LIBERTY CHECK PASS

The line ``3 passed, 0 failed`` is the four-state check, whose two fault
cases fail as they must. Power is in mW at SS. The clock network is part of
the cells' figure, and the SRAM and total figures are estimates.

Release checks
--------------

``signoff run --release`` ran on full-13's build in the clone, for each
configuration with its own ``--out`` folder. For release 1.2 it ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS nannygai: 30 passed; not applicable: frozen, antenna, levels, faults

and for ECO 1::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 238 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS nannygai-eco1: 31 passed; not applicable: antenna, levels, faults

The verdict lines of the four runs are in ``runs/full-13/signoff_excerpt.txt``.

Figures
-------

Every figure equals run eco1's (``runs/eco1.rst``) for release 1.3 and run
full-11's (``runs/full-11.rst``) for release 1.2.

What failed or went unchecked
-----------------------------

Nothing failed. What the sign-off leaves unchecked is listed in the records
of full-11 and eco1: DRC on a sample of windows (80 for each level in this
run), LVS without device extraction, and the SRAMs' typical-only view.
