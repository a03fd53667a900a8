Run full-10
===========

Full-10 is ``make signoff THREADS=6 ROUTE_THREADS=8 SIGNOFF_CORES=6
SIGNOFF_ARGS=--record`` in a fresh clone of commit 57215c2 (the flow of
release 1.1), with ``build/`` an empty link. It ran in one piece from 20:50
to 23:34 on a new machine. Placement took 15 minutes, global routing 17,
detailed routing 27, the ECO with its detailed route 32, and the sign-off
command 30.

Every log line that the records of full-9 and full-9b quote came out the
same. The logs themselves were lost with the old machine. The scan order
gave 109 and then 82 mm of chain wire. The ECO read -0.2 ps, made two
threshold swaps and one BUFx4 on the same scan join, and ended at +4.1 ps.
The views equal the committed ones byte for byte. The flow therefore
repeats its results at this thread count, and release 1.1 rebuilds from
its commit.

The sign-off command ended::

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
   SIGNOFF PASS nannygai: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` was not applicable in the clone, and ``record`` wrote the figures
without comparing them. The own checks all passed except ``make
check-liberty`` at SS, so ``make signoff`` exited with 1. Excerpts are in
``runs/full-10/``.

Liberty check at SS
-------------------

The early model gave ``desc_valid`` 6.78 ps more hold slack than flat
timing, against a tolerance of 5 ps. The pin drives 43.8 um of wire to a
hold buffer (``hold20685``, HB4xp67) ahead of the input buffer. Timing the
path again with the pin's ideal slew in place of the SDC's BUFx4, as the
views step wrote the model, showed the cause::

   with driving cell   desc_valid (in) 19.35 ps, hold20685/Y 176.01 ps, slack 200.36 ps
   ideal slew at pin   desc_valid (in)  4.24 ps, hold20685/Y 179.57 ps, slack 188.81 ps
   model at the top    desc_valid (in) 16.43 ps (BUFx4 into 9.20 fF), slack 207.14 ps

An ideal slew at the pin reaches the hold buffer through the wire with a
slew and delay that differ from the driver's waveform. The top then adds
the driver's delay into the lumped pin capacitance on top of that. Ports
with the input buffer at the pin agreed within 4 ps, and this one did not.

Fix (6971b7e): while the model is written, the data inputs keep the SDC's
driving cell, so each arc sees the driver through the port wire as flat
timing does. Afterwards each setup arc loses, and each hold arc gains, that
driver's delay into the model pin's capacitance alone.
``flow/input_drivers.tcl`` times it in a session of its own, rise and fall.
The clock inputs keep the ideal slew, so the insertion in the model still
starts at the pin. The views step of 6971b7e, run on full-10's final
database, wrote views that differ from release 1.1's in the input
constraints only. The Liberty check on them passed:

==========================  ==================  ==================
Worst input error           full-10 views       views of 6971b7e
==========================  ==================  ==================
SS, ``desc_valid`` hold     +6.78 ps            +1.90 ps
SS, ``desc_valid`` setup    -3.68 ps            +1.69 ps
SS, any input               6.78 ps             1.90 ps
FF, ``desc_valid`` hold     +3.88 ps            -0.19 ps
FF, any input               4.24 ps             0.20 ps
==========================  ==================  ==================

A copy with one setup arc moved by 50 ps still failed the check
(``ch0_last`` setup -48.31 ps). Those views are committed with the fix.
Run full-11 is the run in one piece that confirms them.

Figures
-------

Every figure equals full-9b's (``runs/full-9b.rst``). The table lists them
again for this run. Figures are extracted with 5% OCV. Paths that touch the
SRAMs are estimates. TNS is zero in every row.

======  ======  ==========  ==========
Mode    Corner  Setup WNS   Hold WNS
======  ======  ==========  ==========
func    SS      +3.7 ps     +26.9 ps
func    TT      +109.2 ps   +19.6 ps
func    FF      +165.6 ps   +7.9 ps
shift   SS      +59.1 ps    +26.9 ps
shift   FF      +436.9 ps   +7.9 ps
======  ======  ==========  ==========

* Clock at SS: register arrivals from 419.2 to 574.8 ps, a spread of
  155.6 ps. Port skew is 47.3 ps at sign-off.
* Size: 97,732 placed cells. The L's utilization is 54.4% at the
  floorplan and 57.4% final.
* Vt mix: RVT 86.3%, LVT 12.3%, SLVT 1.4%. Gating share is 99.10%.
* Power at SS: 15.93 mW at full load, 27.3% at quarter load and 9.9% at
  idle in standard cells. With the SRAMs (estimate) the figures are
  18.76 mW, 29.5% and 12.5%.
* Scan: eight chains flushed bit for bit.
* Four-state: the nominal case passed, and the short-reset and forced-X
  cases failed as they must.
* Clock tree checks passed at SS and FF.
