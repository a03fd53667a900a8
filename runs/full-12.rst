Run full-12
===========

Full-12 is ``make signoff THREADS=6 ROUTE_THREADS=8 SIGNOFF_CORES=6
SIGNOFF_ARGS=--record`` in a fresh clone of commit 1e380b7, with ``build/``
an empty link. That commit holds release 1.3's design, flow, configuration
and views. It started at 06:47, and ``make`` was killed at 10:26, during
the ECO's scan check, when every process on the machine was stopped. Both sign-off runs
had ended by then. The four ECO checks that had not run (scan, clock tree,
power and Liberty) were then run by ``make`` in the same tree from 10:42 to
11:03. No stage was rebuilt, since no input had changed. So full-12 is not
a run in one piece, and run full-13 repeats it as one.

Release 1.2's level
-------------------

The base stages ran from synthesis to the GDS in 1 h 57 min, and the
``final.def`` equals full-11's byte for byte. The sign-off command ended::

   SIGNOFF PASS nannygai: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` could not run in a clone outside the project's folder, and
``record`` wrote the figures without comparing them. Every figure of the
report equals full-11's, apart from the RTL simulation's run time. Every own
check passed (floorplan, final, gating, four-state, scan, clock tree,
power, Liberty), with the figures of full-11.

ECO 1
-----

The ECO stage printed every ``ECO1`` line of run eco1 unchanged::

   ECO1 854 cells added, of which 5 registers and 0 tie cells, 22 register inputs rewired
   ECO1 80 cells removed as dead logic, 0 of them new
   ECO1 after repair, placement parasitics: setup WNS 1.4 ps TNS 0.0 ps, hold WNS 0.2 ps TNS 0.0 ps
   ECO1 1007 cells new or resized, 9 start cells moved
   ECO1 1392 nets to route
   ECO1 router violations: 0

Its ``final.def``, netlist, abstract and the four Liberty files equal run
eco1's byte for byte, and the five committed files under ``views/eco1``
equal the ones built. The SPEF differs only in its date line and the GDS
only in its structures' time stamps. The sign-off command ended::

   PASS  slack        30 of 30 items passed, 370 s
   PASS  gatesim      22 of 22 items passed, 1383 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS nannygai-eco1: 29 passed; not applicable: lock, antenna, levels, faults, record

Every figure of its report equals eco1's, apart from the RTL simulation's
run time. The ECO's own checks passed, the four run after the restart
among them::

   PASS scan shift final: 8 chains (2109+2110+2114+2110+2109+2110+2110+86 flops) flushed bit for bit, netlist order equals the list
   CLOCK TREE PASS at SS
   CLOCK TREE PASS at FF
   PASS  idle / full       10.0%  standard cells (limit 15%)
   PASS  quarter / full    27.4%  standard cells (limit 40%)
   LIBERTY CHECK PASS
   LIBERTY CHECK PASS

Figures
-------

Every figure equals run eco1's (``runs/eco1.rst``) for release 1.3 and run
full-11's (``runs/full-11.rst``) for release 1.2.

What failed or went unchecked
-----------------------------

* The run did not end in one piece. Its last four ECO checks ran after a
  restart in the same build.
* ``lock`` was not applicable in the clone, and ``--release`` was not run
  on this build.
