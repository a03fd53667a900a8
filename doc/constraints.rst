Timing constraints
==================

The block is timed in two modes. In ``func`` the core clock runs at 1.0 GHz
and the register port clock at 250 MHz. In ``shift`` both run at 100 MHz and
only scan shift is timed. Each mode has its own SDC, written in ps and fF as
the ASAP7 libraries are:

=========  ===================================  =============================
Mode       SDC                                  Corners in sign-off
=========  ===================================  =============================
``func``   ``constraints/nannygai_func.sdc``    SS, TT and FF
``shift``  ``constraints/nannygai_shift.sdc``   SS and FF
=========  ===================================  =============================

The limits that both files must meet are the specification's, kept in the
locked limits file. Setup is closed at SS and hold at SS and FF, with 5%
derates early and late on every cell and net.

Clocks
------

=============  ===========  ============  ==========================
Clock          ``func``     ``shift``     Uncertainty (setup, hold)
=============  ===========  ============  ==========================
``clk``        1000 ps      10000 ps      30 ps, 8 ps
``reg_clk``    4000 ps      10000 ps      30 ps, 8 ps
=============  ===========  ============  ==========================

Both clocks are defined on their ports and are propagated once the clock tree
is built. The two are asynchronous in both modes. We do not use clock groups,
because they would remove every bound between the domains. Instead the paths
between them are bounded as described under crossings.

``scan_en`` is held at 0 by case analysis in ``func`` and at 1 in
``shift``, so the scan enable and the reset are each timed in some mode and
never held at one value everywhere. Before it reads the functional SDC, the
flow must set ``::scan_enable_free`` to 1. ``scan_en`` then keeps its port
budget and no constant, so that placement and hold repair also see the shift
paths. From the clock tree on, the flow also removes the setup check on paths
from ``scan_en`` (``flow/scenes.tcl``). Neither mode times them, and with the
tree built they would be timed at 1 GHz from the register mean and take most
of the repair effort.

Port budgets
------------

A budget is the part of the clock period that the logic outside the block
uses, counted from the clock's mean arrival at our own registers. The SDC
therefore takes its clock reference from ``at_mean_arrival``, which the
sign-off installation provides. Before the clock tree is built it gives the
bare clock (ideal clocks, latency 0). After the tree is built the flow sets
``::clock_tree_built`` to 1 and sources the SDC again. The delay is then
referenced to the register whose clock arrival lies nearest the mean at every
corner (``-reference_pin``). An input with a budget B thus leaves the block
P - B - 30 ps from pin to register, whatever the insertion delay of the tree
is. For a channel stream input that is 1000 - 350 - 30 = 620 ps, less the
register's setup time, and for the register port 4000 - 1600 - 30 = 2370 ps.
The registers at the ports are closed to within 50 ps of the mean arrival,
the limit of sign-off's clock check. Timing at the ports is met on the actual
arrivals, so a register clocked away from the mean costs its own port path
the difference, which the port slacks include.

=====================================  ========  ==========  ==========  ============
Ports                                  Clock     ``func``    ``shift``   Load
=====================================  ========  ==========  ==========  ============
``chP_*`` (in and out)                 clk       350 ps      2500 ps     4 fF
``desc_*`` (in and out)                clk       450 ps      2500 ps     4 fF
``wtP_*`` (in and out)                 clk       550 ps      2500 ps     10 fF
``reg_*`` (in and out)                 reg_clk   1600 ps     2500 ps     4 fF
``scan_en``, chains 0 to 6             clk       500 ps      2500 ps     4 fF
chain 7 (``scan_in[7]``,               reg_clk   500 ps      2500 ps     4 fF
``scan_out[7]``)
``rst_n``                              clk       500 ps      2500 ps
``reg_rst_n``                          reg_clk   500 ps      2500 ps
=====================================  ========  ==========  ==========  ============

Every budget is a maximum delay. The minimum delay is 0 on every port, so
each port keeps its hold check. Every input is driven by
``BUFx4_ASAP7_75t_R``, the clock inputs included. The scan chains follow the
clock plan: chains 0 to 6 are on ``clk`` and chain 7 is the one on
``reg_clk``, so the flow must stitch the ``reg_clk`` chain to
``scan_in[7]`` and ``scan_out[7]``.

Derates
-------

* 5% early and late on all cell and net delays, clock and data.
* ``fakeram_256x64`` has a typical view only. The kit's own cells are 1.32 to
  1.42 times slower at SS than at TT, so the SRAM's read delay is scaled by
  1.40 late at SS and 0.75 early at FF. The other side is held at 10%, the
  least for a typical-only view (0.90 early at SS and 1.10 late at FF and
  TT). The 218 ps read from the view thus becomes 305 ps at SS.
* The SDC learns the corner from ``SIGNOFF_ROLE`` in sign-off. A flow session
  with one corner must set ``::sdc_corner`` (slow, typical or fast) before it
  reads the SDC. A session that holds both corners leaves it unset and gets
  1.40 late and 0.75 early everywhere, which is pessimistic at both corners.

The SRAM's setup and hold constraints (50 ps in the view) are not scaled.
Every figure on an SRAM path rests on the typical view and is an estimate.

Crossings
---------

==============================  ============================  ===============
Crossing                        Structure                     Scheme
==============================  ============================  ===============
``rst_n`` into ``clk``          three flops                   reset
``reg_rst_n`` into ``reg_clk``  three flops                   reset
``reg_rst_n`` into ``clk``      three flops (core half)       reset
request level to ``clk``        two flops                     synchroniser
acknowledge level to            two flops                     synchroniser
``reg_clk``
held request fields to ``clk``  enabled by the synchronized   qualified
                                request
core read data to ``reg_clk``   clock gate enabled by the     qualified
                                synchronized acknowledge
==============================  ============================  ===============

A synchronized level is used at least two cycles of the capturing clock after
its source register changes. The held fields and the read data are launched
no later than the level that qualifies them. One ``clk`` period (1000 ps)
from launch to capture is therefore a safe bound for every path between the
domains, with the tree latencies left out (``-ignore_clock_latency``).

The reset inputs are bounded the same way, but their input delay counts from
the register mean arrival once the tree is built, and ``-ignore_clock_latency``
does not remove a reference pin's latency. The bound from ``rst_n`` is
therefore 1000 ps plus the mean arrival of ``clk``, and the bound from
``reg_rst_n`` 1000 ps plus that of ``reg_clk``. Before the tree both means are
0, and in every case 500 ps remain from the pin to the first synchronizer
stage.

Exceptions
----------

=========================================  ==============  ===================================
Exception                                  Modes           Reason
=========================================  ==============  ===================================
``set_case_analysis 0 scan_en``            func            scan shift is timed in its own mode
``set_case_analysis 1 scan_en``            shift           the mode times shift alone
``set_max_delay 1000`` between ``clk``     func, shift     asynchronous clocks; every path
and ``reg_clk``, both ways                                 ends on a synchronizer or on a
                                                           register qualified by one
``set_false_path -hold`` between ``clk``   func, shift     edges of unrelated clocks
and ``reg_clk``, both ways
``set_max_delay`` from ``rst_n`` and       func (1000),    asynchronous resets into the first
``reg_rst_n``                              shift (3000),   stages of their synchronizers, with
                                           plus the mean   500 ps left inside the block
                                           arrival
``set_false_path -hold`` from ``rst_n``    func, shift     a first stage may take a reset edge
and ``reg_rst_n``                                          a cycle late
``set_timing_derate`` on the SRAM          func, shift     typical-only timing view
=========================================  ==============  ===================================

There is no other false path, multicycle path or disabled arc. Every exception
has its reason written above it in the SDC.
