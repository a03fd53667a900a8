Run full-16
===========

Full-16 is a clean ``make signoff`` of release 1.4.1's design in
``build/nannygai``, a link to an empty folder at its start, at the default
``THREADS=6 ROUTE_THREADS=8``. It started from commit fefec90, which holds
the ECO stage's split of a net with no near and far loads, the slew stage's
hold buffers and the setup stage's clock branch swaps. The stages up to the
slew stage ran once. The setup stage ran with the 40 ps trigger of commit
3b35227, which was committed before the stage began. The first sign-off
failed on ``electrical`` and ``rebuilt``. The slew stage then got a second
round (commits 5809a39 and 3c4971e), and ``make base-signoff`` continued
the build from the slew stage in a copy of the build folder, whose stamps
kept every earlier stage.

Repeatability
-------------

Two earlier builds of the same stage inputs, one at the same thread counts
and one at ``THREADS=4``, ran on a machine that was replaced before they
finished. Their logs are lost, and the figures below were noted from them
while they ran. Full-16 repeated the first of them line for line up to the
ECO stage. The 4-thread build gave other figures from global routing on,
and those equal the record of full-15:

==========================  ========================  ========================
Figure                      ``THREADS=6`` (full-16)   ``THREADS=4``, full-15
==========================  ========================  ========================
Placement WNS / TNS (ps)    -4.4 / -39.7              -4.4 / -39.7
Tree hold buffers           739                       739
Global route WNS / TNS      -10.1 / -418.8            -12.7 / -440.8
Global route hold buffers   1,770                     1,771
ECO before, setup / hold    -14.1 / -0.1              -7.9 / +4.3
==========================  ========================  ========================

Detailed placement mirrored 32,434 cells here, as in the 4-thread build,
and 32,433 in the earlier 6-thread build, from the same HPWL of 518,511 um,
so its mirror optimization does not repeat. The one cell mirrored
differently (``u_readout1.g_queue[11].value[12]_reg``) left no trace from
global routing on, while the thread count of global routing's repair did.
Full-15's record gives six threads for its stages, but its global route
and ECO figures are those of the 4-thread build. Its logs are gone, so the
thread count of its global route cannot be checked. A clean build at the
default counts therefore gives another layout than release 1.4.1's, and
its views differ from the committed ones (Sign-off below).

ECO, slew and setup stages
--------------------------

The ECO stage resized the two entry gates of ``u_ingest1`` and split the
68 loads of ``net19316``. Its route left one hold miss, which its own hold
repair had read as met on the extracted database::

   ECO 434 port registers, clk mean 467.6 ps at SS, from -30.2 to +61.6 ps
   ECO port registers after the gate sizes, from -30.2 to +41.5 ps
   ECO net net19316: 68 loads split into 8 groups, each behind a BUFx6f
   ECO after, extracted: setup WNS 4.7 ps TNS 0.0 ps, hold WNS -0.4 ps TNS -0.4 ps
   ECO after, extracted: port registers from -29.9 to +46.7 ps of the clk mean 467.0 ps at SS

The slew stage put a HB1xp67 ahead of that endpoint. Its full route then
took the scan enable branch ``net20288`` (98 loads, the net on which the
ECO stage of commit caf35cf stopped on another build) from under 300 ps to
335.5 ps::

   SLEW 1 endpoints under 0 ps of hold: {{u_readout0.skid_count[1]_reg/D} -0.077 78.632}
   SLEW hold buffer slew_hold_0_buffer ahead of u_readout0.skid_count[1]_reg/D: hold -0.1 ps, setup 78.6 ps
   SLEW after: setup WNS 3.1 ps, hold WNS 9.4 ps
   SLEW after: u_readout0.skid_count[1]_reg/D hold 11.6 ps, setup 43.9 ps
   SLEW after: 1 nets over 320 ps: net20288 335.52

The setup stage swapped the entry gate of ``u_ingest1`` to SLVT::

   SETUP 434 port registers, clk mean 468.0 ps at SS, from -30.2 to +46.3 ps
   SETUP clock branch of u_ingest1.u_icg_entry1: level 0, 1 of 1 cells to SLVT
   SETUP port registers after the branch swaps, from -30.2 to +39.1 ps

First sign-off
--------------

``signoff run signoff/nannygai.toml -j 4`` on that build ended ``SIGNOFF
FAIL nannygai (not signed off): 28 passed; failed: electrical, rebuilt``
(``runs/full-16/first_signoff_excerpt.txt``).
Setup, hold and the port skew passed::

   setup/func/SS      0.005827 ns, wt1_ready to wt1_data[6]_reg/D
   hold/func/FF       0.01042 ns, gjin_data[201]_reg/QN to u_gj.imag_q[75]_reg/D
   port_skew/func/SS/clk  0.047925 ns (at most 0.05), u_readout0.skid_count[0]_reg/CLK at 0.5159, mean 0.468
   fail slew/func/SS: 29 pins over; worst u_gj.result[8].value_q[36]_reg/SE 0.3355 ns (at most 0.32)
   fail slew/func/FF: 48 pins over; worst u_gj.result[8].value_q[36]_reg/SE 0.3621 ns (at most 0.32)
   fail views/nannygai_SS.lib: 1265 entries differ from build/nannygai/views/nannygai_SS.lib:
        nannygai/ch0_last/timing/rise_constraint/values (265.17825 against 256.57429), ...

Every slew miss was on ``net20288``. The slew stage now measures its own
route, splits each net over 300 ps in the same way and routes the block
once more. The build of release 1.5 then stopped in the slew stage with
signal 11 in ``sta::Path::vertex``: with three hold endpoints, the setup
query of the first freed the path ends of the others. The stage now reads
every endpoint before it queries setup.

Second slew round and final sign-off
------------------------------------

``make base-signoff`` on commit 3c4971e reran the slew stage, which
repeated its first round to the digit and then split ``net20288``::

   SLEW after: 1 nets over 300 ps: net20288 335.52
   SLEW net net20288: 98 loads split into 8 groups, each behind a BUFx6f
   SLEW router violations: 0
   SLEW after the second round: setup WNS 3.9 ps, hold WNS 8.8 ps
   SLEW after: 0 nets over 320 ps:

   SETUP 434 port registers, clk mean 468.8 ps at SS, from -30.0 to +46.9 ps
   SETUP clock branch of u_ingest1.u_icg_entry1: level 0, 1 of 1 cells to SLVT
   SETUP port registers after the branch swaps, from -30.0 to +39.7 ps
   SETUP after threshold swaps: setup WNS 5.0 ps, hold WNS 8.5 ps

The sign-off (``signoff run signoff/nannygai.toml -j 4``) ended ``SIGNOFF
FAIL nannygai (not signed off): 28 passed; failed: rebuilt``
(``runs/full-16/signoff_excerpt.txt``). ``lock`` was
not applicable, since the copy of the tree had no lock folder beside it,
and the first sign-off in the working tree passed it. With
``nannygai:rebuilt`` in ``signoff/pending`` (commit 7348e1f), a second
run on the same build with its own ``--out`` ended ``SIGNOFF OPEN nannygai
(not signed off): 28 passed; open: rebuilt``
(``runs/full-16/open_excerpt.txt``). The items that set the margins:

.. code-block:: text

   setup/func/SS      0.006675 ns, wt1_ready to wt1_data[6]_reg/D
   hold/func/FF       0.010565 ns, gjin_data[189]_reg/QN to u_gj.pair_write[1].real_value_q[9]_reg/D
   port_skew/func/SS/clk  0.047158 ns (at most 0.05), u_readout0.skid_count[0]_reg/CLK at 0.5159, mean 0.4687
   slew/func/FF      0 pins over; worst _118965_/A1 0.2868 ns (at most 0.32)
   slew/func/TT (clock pins)  51.528 ps (at most 60), u_ingest2.entry1_slot[0]_reg/CLK
   fail views/nannygai_SS.lib: 1133 entries differ from build/nannygai/views/nannygai_SS.lib
   fail views/nannygai_FF.lib: 1235 entries differ from build/nannygai/views/nannygai_FF.lib

The abstract LEF equals release 1.3's byte for byte. ``record`` compared
22 figures with ``runs/signoff.csv`` (full-15's) and found each within 2%.
The port skew comes from ``u_readout0.skid_count[0]_reg``, a register that
the flow's list of 434 port registers leaves out.

=============================  ===========================  ===========================
Figure                         Full-15 (release 1.4.1)      Full-16
=============================  ===========================  ===========================
Setup at SS, func              +4.1 ps                      +6.7 ps
Hold at FF                     +6.0 ps                      +10.6 ps
Port register skew at SS       44.7 ps                      47.2 ps
Clock pin slew at TT           55.5 ps                      51.5 ps
Worst slew at FF               297.3 ps                     286.8 ps
Placed cells, cell area        99,518, 14,220 um2           99,518, 14,220 um2
Sign-off power_mw              30.52                        30.52
IR drop                        0.67%                        0.67%
DRC stock markers              37,951                       37,996
Mutants, coverage              27 of 30, 20 of 20; 98.99%   27 of 30, 20 of 20; 98.99%
Timing models                  committed                    1,133 (SS) and 1,235 (FF) entries differ
=============================  ===========================  ===========================

Own checks
----------

The own checks of ``make base-signoff`` ran by hand with the same make
targets in the same build, beside the end of the sign-off run, and the make
run was stopped before its own loop reached them::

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

Power at SS in mW, standard cells, from ``make check-power``::

   Run      Window (ns)   Internal Switching   Leakage     Cells     Clock
   full     9430-19414       9.486     5.596     0.538    15.621     4.111
   quarter  2886-15174       2.351     1.329     0.575     4.256     1.502
   idle      770-10770       0.586     0.264     0.683     1.533     0.905

These equal full-15's to within 0.01 mW. The timing models agree with flat
timing within 2.4 ps at SS and 0.4 ps at FF on every port group.

The clock tree at SS on the SPEF read a mean insertion of 500.5 ps and a
register spread of 107.7 ps, against the aims of 350 and 100 ps, which stay
in ``signoff/pending`` with full-15's figures.

Not run
-------

No ``--release`` run, no DRC draws beyond the sign-off's 80 windows, and no
pictures: the committed views, pictures and README figures stay release
1.4.1's (full-15). ``make signoff`` did not run in one piece: the base
level ran from the slew stage on in a copy of the build folder, and the
release 1.5 level in a folder of its own (``runs/lp-3.rst``).
