Run full-11
===========

Full-11 is ``make signoff THREADS=6 ROUTE_THREADS=8 SIGNOFF_CORES=6
SIGNOFF_ARGS=--record`` in a fresh clone of commit 6971b7e, with ``build/``
an empty link. It ran in one piece from 23:15 to 01:48, and ``make`` exited with 0. The commit
changes only the views step (``flow/views.tcl``, ``flow/input_drivers.tcl``)
and the committed views against full-10 (``runs/full-10.rst``).

The logs from global routing to the final stage equal full-10's line for
line, once times and paths are left out, and the views equal the committed
ones byte for byte. Detailed placement mirrored one cell more than in
full-10 (32,876 against 32,875, HPWL 0.3 um shorter). The tree stage carried
that difference on, and it was gone by global routing. The sign-off command ended::

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
   SIGNOFF PASS nannygai: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` could not run in the clone, and ``record`` wrote the figures
without comparing them. ``runs/signoff.csv`` as written equals the
committed one.

Every own check passed, the Liberty check at SS and FF among them::

   LIBERTY CHECK slow nominal, tolerance 5.0 ps, models nannygai_SS.lib and nannygai_SS_early.lib
   channel_inputs     210 ports  setup   +1.69 ps (ch1_valid)  hold   +1.90 ps (ch0_data[41])  unconstrained 0
   descriptor_inputs   33 ports  setup   +1.69 ps (desc_valid)  hold   +1.90 ps (desc_valid)  unconstrained 46
   LIBERTY CHECK PASS
   LIBERTY CHECK fast nominal, tolerance 5.0 ps, models nannygai_FF.lib and nannygai_FF_early.lib
   channel_inputs     210 ports  setup   -0.20 ps (ch2_data[44])  hold   -0.19 ps (ch2_valid)  unconstrained 0
   descriptor_inputs   33 ports  setup   -0.20 ps (desc_data[6])  hold   -0.19 ps (desc_data[2])  unconstrained 46
   LIBERTY CHECK PASS

``signoff run signoff/nannygai.toml --release -j 6`` was then run on
full-11's build from a checkout of commit 23e7422, where the lock check can
run. That commit holds the same design, flow and views, with the records of
full-10 added. The run wrote to its own output folder, and ended::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS nannygai: 30 passed; not applicable: frozen, antenna, levels, faults

``make pictures`` on full-11's database drew ``runs/placement.png`` and
``runs/layout.png`` equal byte for byte to the committed ones.

Excerpts are in ``runs/full-11/``.

Figures
-------

Every figure equals full-10's and full-9b's. They are extracted with 5% OCV.
Paths that touch the SRAMs are estimates. TNS is zero in every row.

======  ======  ==========  ==========
Mode    Corner  Setup WNS   Hold WNS
======  ======  ==========  ==========
func    SS      +3.7 ps     +26.9 ps
func    TT      +109.2 ps   +19.6 ps
func    FF      +165.6 ps   +7.9 ps
shift   SS      +59.1 ps    +26.9 ps
shift   FF      +436.9 ps   +7.9 ps
======  ======  ==========  ==========

=========================================  ==============  ==============
Figure                                     full-1          full-11
=========================================  ==============  ==============
clk insertion at SS, min / mean / max      445 / 519 /     419 / 509 /
(SPEF, ps)                                 611             575
clk register spread at SS (ps)             165.4           155.6
port skew, sign-off (ps, at most 50)       89.7            47.3
worst clock pin slew, TT (ps, at most 60)  76.7            46.8
tree buffers, delay buffers                2,099 and       2,085 and 182
                                           1,271 loads
hold buffers after the tree                3,803           894
hold buffers after global route / final    4,073 / -       1,778 / 1,778
placed cells                               97,953          97,732
=========================================  ==============  ==============

* Utilization of the L: 54.4% at the floorplan, 57.4% final.
* Vt mix: RVT 86.3%, LVT 12.3%, SLVT 1.4%. Gating share is 99.10%.
* Power at SS, from ``make check-power`` on ``final.odb``:

  =======  ===============  ========  ==================  ========
  Load     Standard cells   Share     With SRAMs          Share
                                      (estimate)
  =======  ===============  ========  ==================  ========
  full     15.93 mW         -         18.76 mW            -
  quarter  4.35 mW          27.3%     5.54 mW             29.5%
  idle     1.58 mW          9.9%      2.35 mW             12.5%
  =======  ===============  ========  ==================  ========

* Scan: eight chains flushed bit for bit, in the order the tree stage wrote.
* Four-state: the nominal case passed, and the short-reset and forced-X
  cases failed as they must.
* Clock tree checks passed at SS and FF.

What was not run: gate-level runs with delays, and any run at a thread
count other than 6, with 8 for routing.
