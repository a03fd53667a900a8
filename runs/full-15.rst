Run full-15
===========

Full-15 is release 1.4.1's build: release 1.4's sources with the framing
refill in ``ngi_ingest`` and the framing-only failure count in
``ngi_align``, built anew in release 1.3's outline by ``make views`` at
``THREADS=6 ROUTE_THREADS=8`` in ``build/nannygai``, a link to an empty
folder at its start. The stages up to detailed routing ran once from
commit f1b4600, whose stage inputs are those of the final commit. The first
sign-off failed the port register skew, so the ECO stage ran again with a
clock gate resize (commit d67c4a0), and a setup stage was added after the
slew stage (commit 5e798ec). ``make signoff THREADS=6 SIGNOFF_CORES=8
SIGNOFF_ARGS=--record`` then ran the sign-off and the own checks on the
views committed in 321188e.

Synthesis to detailed routing took 91 minutes. Global routing took 40
minutes against full-14's 13, most of it in hold repair, which ended with
``RSZ-0064 Unable to repair all hold checks within margin`` at -9.2 ps on
``u_readout0.skid_count[1]_reg/D`` and inserted no buffer there. The ECO
stage repaired that endpoint on the extracted database.

Port register skew
------------------

The first sign-off, on the ECO and slew stages of full-14's scripts, failed
one check (``runs/full-15/first_signoff_excerpt.txt``)::

   fail port_skew/func/SS/clk: 0.058302 ns (at most 0.05), u_ingest1.entry1_data[29]_reg/CLK at 0.5304, mean 0.4721; 114 of 708 port registers over

All 114 registers were ``u_ingest1``'s entry registers (0.5186 to 0.5304 ns).
The clock path shows the cause. The tree builder put five delay buffers
ahead of ``u_ingest1``'s unit gate to balance it with the deepest gated
branch, and below the unit gate the entry gate (an ICGx2) drives a long
wire to its first buffer::

   1    10.0   66.7   41.8 1400.9 ^ u_ingest1.u_icg_entry1/GCLK (ICGx2_ASAP7_75t_L)
   8    20.0   34.5   46.4 1447.3 ^ clkbuf_0_u_ingest1.entry1_clk/Y (BUFx12_ASAP7_75t_L)
  14     8.4   19.2   47.6 1494.9 ^ clkbuf_3_7_0_u_ingest1.entry1_clk/Y (BUFx12_ASAP7_75t_L)

The ECO stage now finds the registers behind the data ports (buffers only
between), measures their clock arrival against the register mean at SS on
its extraction, and resizes each clock gate whose port registers are more
than 35 ps late from ICGx2 to ICGx5. The sharper edge speeds the gate and
the buffer after it::

   ECO 434 port registers, clk mean 473.2 ps at SS, from -25.4 to +56.9 ps
   ECO clock gate u_ingest1.u_icg_entry1: ICGx2_ASAP7_75t_L to ICGx5_ASAP7_75t_L
   ECO clock gate u_ingest1.u_icg_entry0: ICGx2_ASAP7_75t_L to ICGx5_ASAP7_75t_L
   ECO port registers after the gate sizes, from -25.4 to +41.8 ps
   ECO after, extracted: port registers from -27.2 to +38.1 ps of the clk mean 472.5 ps at SS

Sign-off then read 44.7 ps at SS, on ``free_slot[10]_reg``. The flow counts
434 port registers where sign-off counts 708, so the flow's list is
narrower than sign-off's.

Slew and setup stages
---------------------

The ECO stage's full route left a scan enable branch over the limit, which
the ECO stage had left alone before its route, since its far and near loads
did not split::

   ECO after, extracted: 16 pins over the 320 ps slew limit {u_gj.result[8].value_q[36]_reg/SE 326.50} ...
   SLEW net net20288: 98 loads split into 8 groups, each behind a BUFx6f
   SLEW router violations: 0
   SLEW after: setup WNS -1.4 ps, hold WNS 3.4 ps

The slew stage's own full route cost 5.4 ps of setup. The new setup stage
(``flow/eco_setup.tcl``) works on the slew stage's routed database and
extraction by threshold swaps alone, applied in a session of their own, so
no router runs::

   SETUP before: setup WNS -1.4 ps, hold WNS 3.4 ps
   SETUP after threshold swaps: setup WNS 6.9 ps, hold WNS 3.4 ps
   SETUP SWAP 2 threshold swaps applied

Its first try crashed in the resizer (signal 11 in
``grt::GlobalRouter::addDirtyNet``) because no global route existed. The
stage now makes one with the global-route stage's settings, as the ECO
stage does. The abstract equals release 1.3's byte for byte.

Flow figures
------------

==================================  ==================  ==================
Stage                               Setup WNS / TNS     Hold buffers
                                    (ps, SS)
==================================  ==================  ==================
Placement                           -4.4 / -39.7
Tree (placement parasitics)         0 / 0               739
Global route                        -12.7 / -440.8      1,771
Detailed route                      0 violations
ECO, extracted, before / after      -7.9 / +4.0         1,771
Slew stage, extracted               -1.4
Setup stage, extracted              +6.9
==================================  ==================  ==================

Sign-off
--------

``signoff run signoff/nannygai.toml -j 8 --record`` ended ``SIGNOFF PASS
nannygai: 29 passed; not applicable: frozen, antenna, levels, faults,
record`` (``runs/full-15/signoff_excerpt.txt``). The items that set the
margins:

.. code-block:: text

   setup/func/SS     0.004067 ns, wt0_ready to wt0_data[5]_reg/D
   hold/func/FF      0.005951 ns, wt0_ready to u_readout0.skid_count[1]_reg/D
   port_skew/func/SS/clk  0.044724 ns (at most 0.05), free_slot[10]_reg/CLK at 0.5175, mean 0.4728
   slew/func/TT      55.471 ps (at most 60), u_ingest2.entry1_slot[0]_reg/CLK
   slew/func/FF      0 pins over; worst _118957_/A1 0.2973 ns (at most 0.32)

The run wrote the configuration's figures to ``runs/signoff.csv``
(df0b284). ``signoff run signoff/nannygai.toml --release`` on the same build
then ended ``SIGNOFF PASS nannygai: 30 passed``, with ``lock``, ``rebuilt``
and ``record`` (22 of 22 figures equal) among them
(``runs/full-15/release_excerpt.txt``). A clean clone of df0b284 with an
empty HOME and an empty build link passed ``.ci/run`` in about 13 minutes.
The clone's folder has no lock to compare, so ``lock`` was not applicable
there.

README targets against full-14
------------------------------

=============================  ===================================  ===================================
README target                  Release 1.4 (full-14)                Release 1.4.1 (full-15)
=============================  ===================================  ===================================
Setup WNS, func SS / TT / FF   +2.0 / +122.8 / +176.3 ps            +4.1 / +119.4 / +176.7 ps
Setup WNS, shift SS / FF       +47.1 / +408.4 ps                    +172.5 / +430.6 ps
Hold WNS, SS / TT / FF         +29.3 / +17.8 / +8.0 ps              +32.8 / +16.5 / +6.0 ps
Port register skew (SS)        45.0 ps                              44.7 ps
Clock pin slew (TT)            47.2 ps                              55.5 ps
Slew and capacitance           no pin over (worst 305.1 ps at FF)   no pin over (worst 297.3 ps at FF)
RTL and equivalence            every register proved                every register proved
Scan shift                     8 chains flushed                     8 chains flushed
Throughput                     312 cycles                           312 cycles
Outline                        equal (abstract byte for byte)       equal (abstract byte for byte)
Utilization of the L           54.4% floorplan, 57.3% final         54.8% floorplan, 57.9% final
Size                           97,618 placed, 92,084 synthesized    99,518 placed, 93,364 synthesized
SLVT share                     1.2% (LVT 12.4%)                     1.0% (LVT 12.6%)
Clock gating                   99.10%                               99.10%
Power, full load               15.69 mW (clock 4.18)                15.62 mW (clock 4.11)
Power, idle                    1.50 mW, 9.6%                        1.53 mW, 9.8%
Power, quarter load            4.25 mW, 27.1%                       4.25 mW, 27.2%
Sign-off ``power_mw``          30.59                                30.52
Static IR drop                 0.62% (VDD), 0.66% (VSS)             0.63% (VDD), 0.67% (VSS)
Clock insertion (mean)         509.2 ps (455.1 to 579.2)            504.7 ps (462.6 to 573.6)
Register spread                124.0 ps                             111.0 ps
Hold buffers                   1,779                                1,771
Tree cells, dummy loads        2,106 + 162 buffers, 0 loads         2,052 + 175 buffers, 0 loads
Four-state reset               passed                               passed
Layers                         M1 to M7, nothing in the notch       M1 to M7, nothing in the notch
Routing, DRC, LVS              0 violations, DRC passed, LVS passed 0 violations, DRC passed, LVS passed
DRC stock markers (not judged) 38,380                               37,951
Timing views                   within 1.0 ps (SS), 0.9 ps (FF)      within 1.3 ps (SS), 0.3 ps (FF)
Coverage                       98.98% lines, 96.90% branches        98.99% lines, 96.91% branches
Mutants                        27 of 30, 20 of 20                   27 of 30, 20 of 20
Sign-off                       SIGNOFF PASS                         SIGNOFF PASS
=============================  ===================================  ===================================

The shift mode's worst setup path at SS moved to the register port
(``u_regs.held_addr[3]`` to ``u_regs.read_data[8]``), so its figure is not
comparable with full-14's. SRAM totals are estimates (typical-only SRAM
view): 18.46, 5.45 and 2.30 mW at full load, quarter load and idle.

Own checks
----------

``make signoff`` ran every own check after the sign-off, and each passed:

.. code-block:: text

   PASS  utilization of the L at placement (reported): 57.9% = (14220 cells + 117 taps + 4213 macros) / 32061 um2 of the L
   PASS  SLVT on at most 25% of cells: RVT 86.4%, LVT 12.6%, SLVT 1.0%
   PASS gating share 99.10% (floor 92.0%)
   FOUR_STATE case nominal: PASS (expected PASS)
   PASS scan shift final: 8 chains (2126+2127+2126+2127+2126+2127+2127+86 flops) flushed bit for bit, netlist order equals the list
   CLOCK TREE PASS at SS
   CLOCK TREE PASS at FF
   PASS  idle / full        9.8%  standard cells (limit 15%)
   PASS  quarter / full    27.2%  standard cells (limit 40%)
   LIBERTY CHECK PASS

The four-state run's fault cases (one-cycle reset, forced unknown ready)
failed as they must. The clock tree at SS on the SPEF::

   clk      registers   14886 late      462.6    504.7    573.6    111.0
   clk delay buffers: 173, longest chain 13 (ending at delaybuf_172_clk)

The port models moved on every group against release 1.4
(``runs/full-15/port_models_SS.txt`` and ``runs/full-15/port_models_FF.txt``,
integration notes). ``make pictures`` drew ``runs/placement.png``,
``runs/layout.png`` and ``runs/clock_network.png`` from the final database.

DRC coverage
------------

Seeds 1 to 4 ran as ``signoff run signoff/nannygai.toml --only drc --seed N
-j 3``, each with its own ``--out``, one after another beside the sign-off
runs, and were then stopped for the landing. Windows were identified as
for full-14, by the centre of the cell outlines in each window's GDS on the
21 x 19 grid.

=====================  ===========  ===========  ===========  =============  ==========
Draw                   Windows      New windows  Windows so   Stock markers  Violations
                       (ident.)                  far          (not judged)
=====================  ===========  ===========  ===========  =============  ==========
sign-off run (record)  80           80           80           37,951         0
``--seed 1``           79           57           137          40,773         0
``--seed 2``           80           42           179          38,297         0
``--seed 3``           79           31           210          35,594         0
``--seed 4``           80           15           225          38,090         0
=====================  ===========  ===========  ===========  =============  ==========

Every draw passed, with no marker in a judged rule. The five draws covered
225 distinct windows of the 399. 64 windows lie in the notch, and 110
others were not drawn and not checked. Release 1.4's nine draws reached 268
on its own layout.

Not run
-------

No ``make signoff`` of release 1.4.1 in one piece from a fresh clone, and
no repeat build: the stages of full-15 ran in the working tree with the ECO
stage restarted and the setup stage added. The own checks ran once, in
``make signoff``.
