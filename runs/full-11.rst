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

DRC and LVS coverage
--------------------

Both checks passed, but neither covers the whole layout. Their notes in the
sign-off report of full-11 read::

   drc  ran 258 rules
   drc  the deck ran on 80 of the die's 399 windows; --seed draws others
   drc  38928 markers lie in 15 rules that stock blocks break too, and are not judged
   lvs  asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

The release run on the same build drew the same 80 windows, and its marker
list equals the sign-off run's, so it added no coverage. The markers that
were not judged fall into these rules:

===============  =======
Rule             Markers
===============  =======
V4.M5.AUX.2      10,608
V2.M3.AUX.2      5,269
V7.M8.AUX.2      5,264
M1.S.2           4,663
LIG.S.4-5        4,434
V6.M7.AUX.2      4,144
V5.M6.AUX.2      2,245
M4.S.5           978
V1.S.4           920
M1.S.6           155
V0.S.1           98
LIG.LISD.S.7     88
M5.S.5           32
M4.S.3           18
M4.S.4           12
===============  =======

LVS is therefore a connectivity check: no shorts, none of 98,423 nets open,
and every one of the 589 ports labelled on its pin. It compares no devices
against the netlist. Both checks take the SRAMs as black boxes with their
LEF pins, because the GDS holds empty SRAM cells.

Worst paths
-----------

``runs/full-11/worst_paths.txt`` lists the five worst endpoints of each mode
and check at the binding corner, with their largest stages, from the
sign-off reports and a rerun of the same sessions that splits out the wire
delays. The key lines, in ps:

.. code-block:: text

   func  setup SS  +3.7   wt0_ready -> wt0_data[28]_reg        capture at 431.9 after delaybuf_135..139 (115.6)
   func  setup SS  +5.1   u_gj.pivot_q[1]_reg -> u_gj.u_rowscale.u_lane_imag.hot_q[21]_reg
                          launch at 481.3 after delaybuf_123..128 (145.6)
   func  hold  FF  +7.9   wt1_ready -> u_readout1.skid_count[0]_reg, data path 57.7
   func  hold  FF  +8.1   u_ingest2.entry0_data[2]_reg -> u_chbank2.wdata[2]_reg
   shift setup SS  +59.1  u_regs.held_addr[3]_reg -> u_regs.read_data[22]_reg, 503 of 905 in five buffers
   port skew SS    -47.3  u_gj.unit[1].u_renorm.sign_reg (last flop of scan chain 2), +38.3 u_ingest1.entry1_data[*]

* ``wt0_ready`` to ``wt0_data[*]`` (+3.7 to +4.1 ps). The capture clock passes
  five BUFx12 delay buffers (``delaybuf_135`` to ``delaybuf_139``, 115.6 ps)
  ahead of ``u_readout0``'s unit gate, and it still arrives 12.8 ps before
  the mean. With OCV it lands 77.6 ps before the reference edge that the
  input delay counts from, so the register is early rather than late. We
  would split the ready load first, since ``place17230`` drives 48 loads and
  30 ps of wire precedes the AND2 on each of these paths. A sixth delay
  buffer ahead of the gate (about 15 ps at FF) would help setup, but it
  would take nearly all of the 15.8 ps of hold slack from ``wt0_ready`` to
  ``u_readout0.skid_count[0]_reg`` at FF.
* ``u_gj.pivot_q[1]`` to the row-scale lanes (+5.1 and +5.7 ps). The launch
  clock passes six delay buffers (``delaybuf_123`` to ``delaybuf_128``,
  145.6 ps) behind ``u_gj``'s unit gate, and the capture clock runs through
  ``u_gj.gate[13]``. We would work on the pivot select first. ``pivot_q[1]``
  reaches the lane through two buffers with 24 and 36 loads and three
  OA gates of 79 to 83 ps, and a copy of the register per lane would shorten
  it. The delay buffers come second, because they set the whole branch.
* The ready hold paths (+7.9 ps on ``wt1``, +8.3 ps on ``wt2``). The
  skid counters are clocked after seven and eight delay buffers, and the
  data path is four cells. One buffer in front of ``skid_count[0]`` should
  fit in the 31.1 and 48.9 ps of setup slack that these endpoints keep at SS.
* The bank write paths into ``u_chbank2.wdata`` (+8.1 to +10.0 ps). The
  write registers hang on ``u_ingest2``'s register branch behind
  ``delaybuf_3`` to ``delaybuf_6``, and they keep about 290 ps of setup slack,
  so hold buffers on their D pins cost no setup that matters.
* The register read crossing (+59.1 ps, shift and func alike). ``held_addr[3]``
  reaches the read multiplexer through a chain of five placement buffers,
  which take 503 of the 905 ps. A balanced tree in their place would be
  shorter, though the path is not close.
* Port skew (47.3 ps against 50). The five earliest port registers are
  scan chain ends, which the sign-off counts as port registers and
  ``make check-clock-tree`` does not. Choosing chain ends among flops near
  the mean arrival would leave ``u_ingest1``'s +38.3 ps as the worst.
