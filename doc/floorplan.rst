Floorplan and placement
=======================

The block is an L. Its bounding box is W x H, and the notch at the top right,
0.4 W wide and 0.45 H tall, holds the channel estimator's buffer macro. The
notch is not ours: it has no rows, cells, pins, power shapes, wires or fill.
The data flow wraps around the notch's inside corner, where the fetch and the
lanes sit, with the channel banks on the notch edges and the weight banks
along the bottom.

The flow is driven by make. Each stage is one script and writes a checkpoint
to ``build/nannygai``:

=============  ===========================  ======================================
Target         Script                       Checkpoint
=============  ===========================  ======================================
``synth``      ``flow/synth.tcl``           ``synth.v``, ``1_synth.odb``
``floorplan``  ``flow/floorplan.tcl``,      ``2_floorplan.odb``
               ``flow/pdn.tcl``
``place``      ``flow/place.tcl``,          ``3_place.odb``, ``3_place.def``
               ``flow/scan_stitch.tcl``
``cts``        ``flow/cts.tcl``,            ``4_cts.odb``, ``4_cts_chains.txt``
               ``flow/scan_reorder.tcl``
``grt``        ``flow/grt.tcl``             ``5_grt.odb``
``route``      ``flow/route.tcl``           ``6_route.odb``
``final``      ``flow/final.tcl``           ``final.odb``, ``final.def``,
                                            ``final.v``
``gds``        ``flow/gds.py``              ``final.gds``
``views``      ``flow/views.tcl``           ``views/``: SPEF, abstract LEF,
                                            netlist, Liberty at SS, TT, FF,
                                            SDC
=============  ===========================  ======================================

The clock tree and global route stages load SS and FF as two scenes and
share ``flow/scenes.tcl``. Their figures come from ``flow/report.tcl``, which
reads the written database in a fresh session with the SDC read once, as
sign-off reads it. In the stage's own session, after hold repair, some
paths read up to 180 ps worse than in a fresh one.

A stage reruns only when the checksum of one of its inputs or settings
changes (``build/nannygai/stamps``), the thread counts among them.
``THREADS`` (6 by default) sets the thread count, ``ROUTE_THREADS`` (8 by
default) that of detailed routing, and ``LANES`` the lane count given to
synthesis. The release is built at the default counts, and global
routing's repair gives other results at other counts. Detailed placement
runs without its mirror optimization, which visits nets in the order of
their heap addresses and breaks ties in that order: runs from the same
inputs mirrored one cell of about 32,000 differently, and the later stages
could carry that difference into the hand-off views. The optimization
took 1.5% off the placed wire length.
``make flow-ci`` places a separate copy (``3_place_ci.odb``) without timing
and without repair, and runs the floorplan check on it.
``make check-floorplan`` runs the same check on ``3_place.odb``.

Synthesis
---------

Yosys reads every file in ``rtl/`` with ``read_slang`` and maps at SS with
the RVT and LVT libraries. The points that differ from a stock run:

* ``ngi_icg`` stays a black box through elaboration and is mapped by
  ``flow/icg_map.v`` onto ``ICGx2_ASAP7_75t_R`` (``ENA`` = en, ``SE`` =
  test_en).
* Every flop is mapped directly onto ``SDFHx1_ASAP7_75t_R`` by
  ``flow/scan_map.v``, with enables and synchronous resets folded into D,
  ``SE`` on ``scan_en`` and ``SI`` tied low until stitching. ``QN`` drives an
  inverter, which ABC absorbs where it can. The kit's ``DFFHQx4`` has no scan
  twin and ``scan_replace`` fails on this kit, so no swap is needed later.
* Registers keep their RTL names with ``_reg`` appended (for example
  ``u_gj.engine[1].u_engine.sum_q[16]_reg``).
* Adders use the Kogge-Stone carry network and multipliers the Booth
  mapping. No full-adder map and no early ABC pass are used.
* ABC maps with ``map -B 0.9`` (``flow/abc.script``). On the first netlist
  it left 21 ps of negative slack before placement, where ABC's default
  script left 306 ps, for 2% more cell area.

``build/nannygai/synth_report.txt`` gives the cell count and area by kind and
by threshold flavour.

Outline
-------

The L's area was set by 54% utilization of cells, taps and macros over the L
itself, not over the bounding box, on the synthesized netlist of the first
full run (full-1). The outline has been frozen at those values since, so
``flow/floorplan.tcl`` places the box and the notch as fixed numbers and
prints the utilization that each netlist then gives. The derivation was:

=====================================  =================
Item                                   Value
=====================================  =================
Standard cells after synthesis         12,951 um2
Macros, 6 x 16.72 x 42.0 um            4,213 um2
Taps, estimate                         180 um2
L area at 54%                          32,119 um2
Bounding box, L / (1 - 0.4 x 0.45)     39,169 um2
H = sqrt(box / 1.1), snapped           187.920 um
W = box / H, snapped                   208.224 um
Notch, x                               124.848 to 208.224 um
Notch, y                               103.140 to 187.920 um
L area as built                        32,061 um2
Utilization at the floorplan           53.9%
=====================================  =================

With the bank clock gates and the readout change, the netlist holds
12,798 um2 of standard cells, and the frozen L is 53.4% used at the
floorplan (run trial-2, 4,025 taps).

The standard cell area already holds the scan flops, since synthesis maps
onto them, so the only allowance is the taps. The tap estimate (one per row
end and one every 25 um of row) is high by about 70 um2, and the taps
actually placed (3,667) hold 107 um2. W and the notch's x edge are snapped to
0.432 um, which is 8 sites and a whole number of M1, M3 and M5 tracks. H is
snapped to 2.16 um, which is 8 rows and a whole number of M4 tracks, and the
notch's y edge to 0.54 um (two rows). The notch then comes to 0.400 W x
0.451 H, and the aspect ratio is 1.108.

The rows stop 0.432 um inside the vertical edges and 0.54 um inside the
horizontal edges of the L, the notch edges included. The M1 and M2 rails lie
on row boundaries and are 18 nm wide, so with this margin no rail reaches
past the outline or into the notch. The pins sit in the margin. The die area
in the database is the L itself (a six-point polygon), and a placement
blockage and a routing obstruction on every layer from M1 to M9 cover the
notch as well.

The taps are ``TAPCELL_ASAP7_75t_R`` at both ends of every row segment and
every 25 um along it. The kit's limit is 30 um.

Macros
------

The six banks are found by their master, ``fakeram_256x64``, and told apart
by their instance names (``u_chbank0`` to ``u_chbank2``, ``u_wtbank0`` to
``u_wtbank2``). A bank is 16.72 um wide and 42.0 um tall, and all its signal
pins are on its west edge on M4. Every bank stands upright (R0), because in
a turned bank the first output pin, ``rd_out[0]``, lies 24 nm from the VSS
bar along M4 and the detailed router finds no access point for it
(DRT-0073, item P1 of the design review). Each bank therefore faces west,
and the logic that it serves sits west of it:

==========  ===========  ======  ====================  ====================================
Bank        Lower left   Orient  Pin edge              Placement
==========  ===========  ======  ====================  ====================================
ch0         108.128,     R0      west                  top of the left arm, flush with the
            145.920                                    top edge and the notch's vertical
                                                       edge
ch1         159.784,     R0      west, toward the      flush with the notch's horizontal
            61.104               inside corner         edge, 34.9 um in front of its pins
ch2         191.504,     R0      west, toward the      flush with the notch's horizontal
            61.104               inside corner         edge and the right edge, 15 um in
                                                       front of its pins
wt0         52.688, 0    R0      west                  flush with the bottom edge, at the
                                                       east end of the first third
wt1         122.096, 0   R0      west                  flush with the bottom edge, at the
                                                       east end of the second third
wt2         191.504, 0   R0      west                  flush with the bottom and right
                                                       edges
==========  ===========  ======  ====================  ====================================

Each bank is moved by less than one track (at most 48 nm) so that its signal
pins lie on the M4 tracks. "Flush" is therefore within one track (ch1 and
ch2 sit 36 nm below the notch edge). The rows keep a 2 um halo around every bank, and at least 10 um is free in
front of every pin edge for the hold buffers that the banks' pins need. A strip under 8 um
between a bank's halo and the outline or another bank would be blocked, so
that no short row goes without taps. With the placement above no such strip
exists. The weight pins sit on the bottom edge west of their banks. The ch2 bank's pins face the back of the ch1
bank across a 15 um channel, so its read data reaches the inside corner
over ch1 on M5 to M7 or around it.

Pins
----

The pins are placed by the script on the layer's tracks, two tracks apart at
least and clear of the supply straps on their layer. Along the upright edges
they are on M4. Along the level edges they alternate between M5 and M7, so
that 71 or 80 pins fit in the gaps between banks.

============================  ============================  ===============================
Pins                          Edge                          Span
============================  ============================  ===============================
``ch0_*``                     notch, vertical (x = 124.85)  30 um just below the ch0 bank
``ch1_*``                     notch, horizontal             from the inside corner to the
                              (y = 103.14)                  ch1 bank
``ch2_*``                     notch, horizontal             the gap between ch1 and ch2
``wt0_*``, ``wt1_*``,         bottom, left to right         the gap left of each weight
``wt2_*``                                                   bank
``desc_*``, ``reg_*``         left                          0.58 H to H - 2 um
``clk``, ``rst_n``,           left                          0.50 H to 0.54 H
``reg_clk``, ``reg_rst_n``
``scan_*``                    left, below the others        0.30 H to 0.46 H
============================  ============================  ===============================

Note that the notch edges lie inside the bounding box. A pin there touches
the L's outline from inside and is a legal block pin, since the die area is
the L.

Power grid
----------

``flow/pdn.tcl`` builds one grid over the L and one over each bank:

=======  =========  ========  =========  ==========================================
Layer    Direction  Width     Pitch      Use
=======  =========  ========  =========  ==========================================
M1, M2   level      18 nm     0.54 um    rails on the row boundaries
M5       upright    0.12 um   5.4 um     straps
M6       level      0.288 um  5.4 um     straps
M7       upright    0.544 um  21.6 um    joins M6 to M8 only
M8       level      1.6 um    21.6 um    mesh
M9       upright    1.6 um    21.6 um    mesh, the block's supply pins
=======  =========  ========  =========  ==========================================

The banks' supply pins are M4 bars across their short side. The upright
banks (ch1, ch2) get M5 straps at 2.16 um over them. The turned banks, whose
bars then run upright, get M6 straps at 2.16 um, joined down to M4 by stacked
vias. Every bank has 872 or more vias on its supply bars.

The default via arrays of the generator break the cut spacing of V6 and V8
(seen only at DRC), so the M6 to M7 vias have a cut pitch of 78 nm and the
M8 to M9 vias one of 114 nm. The kit gives M8 and M9 no resistance, so the
place stage gives them 8.4 and 8.9 mohm per um before
``check_power_grid``. Signals use M2 to M7 and clocks M4 to M7.

Placement
---------

``flow/place.tcl`` reads the functional SDC with ``::scan_enable_free`` set,
so that placement and repair also see the shift paths, and with every object
query required to match. Global placement is timing and routability driven.
The steps after it are scan stitching, repair of slew, capacitance and
fanout, setup repair at SS and detailed placement. Repair may use the
RVT, LVT and SLVT cells (``PLACE_VT``), and the check below holds SLVT to
25% of the cells. The stage stops on an unconstrained endpoint, an
unclocked register, a query in the SDC that matches nothing, a macro that
is not fixed and a supply pin without a net.

The ABC buffers are removed before global placement. Every SI pin is
freed from its constant first, so that the single tie net with some 14,400
loads neither pulls the flops together nor enters repair.

The run on the netlist above, at SS with ideal clocks and four threads:

==========================================  =====================
Figure                                      Value
==========================================  =====================
Cells after synthesis (macros apart)        91,648, 12,951 um2
Cells after placement (taps, macros apart)  90,394, 12,926 um2
Utilization of the L after placement        53.8%
Worst setup slack, ``scan_en`` free         +0.5 ps (scan_en to
                                            an SE pin)
Worst setup slack, ``scan_en`` at 0         +2.5 ps (inverter
                                            engine, sum_q[15])
Total negative slack                        0
Threshold mix                               83.9% RVT, 16.1% LVT,
                                            6 SLVT cells
Synthesis, floorplan, placement             120 s, 8 s, 540 s
Peak memory of placement                    2.7 GB
==========================================  =====================

These figures rest on the SRAM's typical-only view, derated as the
constraints describe, and on estimated wires, so they are estimates until
the clock tree and routing are in.

Unit placement
~~~~~~~~~~~~~~

Global placement is given no guide by unit, and most units still settle into
compact regions along the data flow (``runs/placement.png``, run full-11).
``u_gj`` is the exception and an open weakness of the placement. Its 29,740
cells in full-11 span x = 10.6 to 207.4 um and y = 0.7 to 95.7 um, and the
5 um squares where it holds most of the cell area cover about 9,200 um2,
close to a third of the L. Over a third of its cell area (36%) lies below
y = 42 um, along the bottom edge between the weight banks, and 866 of its
cells reach up to y = 84 um into the 15 um channel between ``u_chbank1``
and ``u_chbank2``, where no other unit has as much cell area. In the data
flow the inverter sits between ``u_gram`` and the lanes, so neither place
has a reason to hold it.

A re-implementation would give each unit a region guide along the data
flow: the ingest units and channel bank wrappers on the notch edges, the
fetch and the lanes at the inside corner, ``u_gram`` and ``u_gj`` beside
the lanes, and ``u_align`` and the readouts above the weight banks. The
figures above come from the unit map that ``scripts/layout_units.py``
writes from the final database for ``make pictures``.

Scan chains
~~~~~~~~~~~

``flow/scan_stitch.tcl`` stitches the chains from the placed flops. Each
flop's clock is traced back through buffers and clock gates to its port.
The ``clk`` flops are grouped by the clock gate that drives them, since the
flops of one gate share a branch of the tree and see nearly the same
arrival. The groups are ordered by the height of their centroids and cut
into seven chains of equal count, a group being split only where a chain
ends. Within a chain the groups follow a serpentine over their centroids
and each group's flops a serpentine of their own, so a shift path crosses
branches only where one group joins the next. In the first full run, which
ordered by position alone, 2,845 of the 4,073 hold buffers ended on SI
pins. The ``reg_clk`` flops form chain 7, one serpentine. ``scan_in[i]`` drives the first flop's SI
and the last flop's QN drives ``scan_out[i]``, each through a buffer. The
chains invert at every flop, because the kit's scan flop has QN only.

A flop whose D comes straight from a flop of the other clock or from a reset
port is a synchronizer's first stage. No chain ends on one. The order is
written to ``build/nannygai/3_place_chains.txt``.

The leaves inside a gate's group are only known once the tree is built, and
a shift path between two leaves needs hold buffers where the capturing leaf
is clocked later than the launching one. In full-4, 886 of the 2,051 hold
buffers after global routing lay in front of SI pins, 832 of them added by
the 20 ps margin there. ``flow/scan_reorder.tcl`` therefore orders each chain
again in the tree stage, before hold repair. Within each run of one gate's
flops, the leaves follow their mean clock arrival at FF from the latest to
the earliest, so that a shift path between leaves is captured no later than
it is launched, and each leaf's flops follow the nearest neighbour. Chains
keep their members, and the first and last flop of each chain stay in
place. Buffers left driving nothing on the old scan wires are removed. The
new order is written to ``build/nannygai/4_cts_chains.txt``, which the scan
flush reads.

Clock tree
----------

The tree follows the gating. The root buffer stands at the ``clk`` pin and
drives a trunk to the centre of the sinks. Each unit's gate is a sink of the
root tree, and the row, stage and entry gates are sinks of the unit trees,
so at idle the tree stops at about fifteen unit gates. The tree is built in
``flow/cts.tcl`` from a written plan:

* Gates are placed before the build. A leaf gate moves to the centroid of
  its flops and a unit gate to the centroid of the gates and flops it
  drives, so each gated net starts where its sinks are. Every gate is LVT.
  A unit gate is the x5 size, since it drives a tree of its own, and the
  other gates are x2. Their enables come from registers a cycle ahead and
  keep their slack over the longer wire.
* The root is a BUFx16f next to the pin. The SDC drives the pin with a
  BUFx4, which took about 50 ps to charge the trunk at SS.
* Leaf clusters follow the sink density. The clock reaches about 14,400
  flops and 255 gates over 27,800 um2 of rows, 0.52 sinks per um2. In a trial
  build a BUFx8 leaf drove 20 fetch flops with 14.7 fF at 31.5 ps of slew
  at SS, so clusters hold at most 20 sinks within 20 um. At the mean density 20 sinks cover a circle of 7 um, so the
  diameter binds only on sparse or stretched clusters.
* The tree is sized for M5 (``set_wire_rc -clock -layer M5``, about
  19 ohm/um against the platform's 51 for clock wires), of LVT BUFx4, BUFx8
  and BUFx12. The tree builder balances levels across the gates and its
  delay buffers balance the gated branches against each other. It inserts
  no dummy loads, because every cell must serve the function.
* A leaf whose buffer stands away from its flops, or whose flops lie along
  a bank's pin edge (the bank write registers), stretches beyond its
  diameter. On full-7 one leaf buffer stood 35 um from its 14 flops; the
  placement estimate read 54.6 ps at SS and sign-off 70.2 ps at TT, since
  on a wire-bound leaf TT reads about 0.95 of SS and the routed SPEF read up
  to 1.36 times the estimate. Any leaf with a clock pin above 45 ps at SS in
  the estimate is therefore worked on: a buffer more than 10 um from its
  sinks' centroid moves there, and otherwise the leaf is cloned on the same
  parent net, the clone taking the farther half of the sinks and the buffer
  moving to the half it keeps. This repeats up to three times. The depth,
  and so the arrival, stays as it was.
* The six banks have gates of their own inside ``ngi_sram``. Each bank's
  gate is placed at the bank's clock pin and freed from the clock before
  the build, since the tree builder would otherwise put the banks on a
  macro tree clocked well ahead of the flops. The gate then gets a BUFx12
  from the ungated tree net whose arrival puts the bank about 50 ps
  (``SRAM_CLOCK_LEAD``) ahead of the register mean at SS. The bank's read
  path gains that time, and its inputs meet the view's 50 ps hold without
  delay cells.
* A bank input whose net also feeds flops gets a buffer of its own, so
  that hold repair works on the bank's branch alone.

Port registers are balanced by the build itself: they sit on the same
branches as their unit's other flops, and no register is moved after the
tree. The ECO stage checks them on the routed database's extraction. A
clock gate whose port registers arrive more than 35 ps after the register
mean at SS (sign-off allows 50) is resized from ICGx2 to ICGx5, the unit
gates' size, so that it drives its wire with a sharper edge. In run full-15
this moved the two entry gates of ``u_ingest1``. The setup stage measures
the port registers again on the slew stage's routed database. A gate whose
registers arrive more than 40 ps late there has its branch swapped to SLVT
level by level, the gate first and at most three levels down, until they
are within 40 ps. Sign-off read 6.6 ps more than this measure in full-15
(44.7 against 38.1 ps). The scan chains keep each gate's flops together (Scan chains), so
that the shift paths between flops of one leaf see almost no skew and need
no hold buffers.

The SDC is then read again with ``::clock_tree_built`` set, so that the
port budgets count from the tree's mean arrival. Setup is repaired at SS
and hold at FF, the HB delay cells being allowed for hold alone, with a
10 ps margin after the tree and 20 ps after global routing. The tree's own
cells keep their threshold flavour during repair. ``scan_en`` stays free,
so the shift paths get hold repair, but its own setup paths are not timed,
because both modes hold it constant.

Power recovery (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 spends 4.31 of its 15.97 mW at full load and 0.89 of its
1.60 mW at idle in the ``clk`` network (``scripts/power_breakdown.tcl`` on
run eco1's database and SPEF, ``runs/lp-breakdown.rst``). Nearly every tree
cell there is an LVT BUFx12, and at idle half of the ungated tree is delay
buffers: a chain of 13 in front of the 125 ungated registers and chains of
3 to 11 in front of the unit gates, which bring the shallow branches up to
the deepest.

Release 1.5 builds the same netlist with ``flow/cts_lp.tcl`` and a
threshold recovery after the setup stage:

* The tree is built of LVT BUFx6f, leaves included, with the root buffer
  kept. On release 1.2's placed database this took the network from 4.39
  to 3.28 mW at full load in the placement estimate (trials cts-15 and
  cts-19, ``runs/lp-trials.rst``). BUFx4 leaves saved no more (3.45 against
  3.38 mW) and balanced worse: the leaf step cloned 123 leaves and the tree
  builder added 286 delay buffers.
* A delay chain whose only load is one gate is moved to that gate's
  output, so it stops with the gate. The gate's sinks keep their arrival
  within the gate's own delay, and the gate's enable, registered a cycle
  ahead, gives up the chain's delay from a budget of more than 500 ps.
  Trial cts-19 moved 25 chains of 51 buffers, and the network at idle fell
  from 0.92 to 0.67 mW with the smaller cells.
* Global routing's setup repair runs without buffer removal
  (``GRT_KEEP_BUFFERS=1``). With it, this build's repair stopped at the
  same iteration each time with GRT-0228, an edge usage of 65535 on one
  gcell edge, while the routes of removed buffers were restored.
* After the setup stage SLVT cells go to LVT and LVT cells to RVT, away
  from the tree and the port buffers, where the extracted setup slack at SS
  is at least 30 ps before and 15 ps after the swap at the cell's outputs,
  and at least 15 ps at the outputs of its neighbours
  (``flow/vt_recovery.tcl``): the cells that drive its inputs, whose load
  the swap changes, the cells of logic within two levels after it, whose
  output slew the timer takes as the worst over their inputs, and for a
  register the cells on its clock net, whose clock arrival moves.
  A swap keeps the footprint, so the routed wires and the slew stage's
  extraction stay valid, and ``flow/vt_check.tcl`` times the swapped
  database afresh at both corners. It fails where the swaps take setup
  below 15 ps or hold below zero, or below the figure before the swaps
  where that was already lower, so that a miss of the setup stage's
  database is left to sign-off.

* The smaller tree spreads further, and run lp-1 missed the 50 ps port
  skew limit by far (97.6 ps at SS on a scan chain's end, 52 port
  registers over). Three steps after the tree now bring the port registers
  back to the register mean. A moved delay chain loses a buffer for each
  buffer delay by which its gate's registers sit late. A leaf gate (one
  that drives no other gate) whose port registers sit behind it, and whose
  registers are more than 25 ps late as a whole, takes its clock from
  higher in its own branch, never above its unit gate. Then the port
  registers of each leaf that are more than 20 ps from the mean in the
  placement estimate get a BUFx6f of their own, tapped from the net of
  their own clock path that brings them nearest the mean, in two passes.
  On run lp-2's placement the taps alone left the worst port register at
  +64.5 ps in the estimate, behind a late gate. With the gate retaps as
  well it read -18.7 / +28.8 ps around the mean (scan chain ends apart),
  with 8 gates retapped and 104 port registers on taps of their own, and
  sign-off read a port skew of 35.4 ps at SS.
* The BUFx6f tree misses the 60 ps clock pin slew at TT where the wire is
  long. In this tree the leaf step halves a leaf's sinks across the longer
  side of their box, since halves by distance from the buffer left one
  clone of run lp-5 with sinks 100 um apart. After the other steps, any
  tree buffer whose register, gate or bank clock pins read over 45 ps at
  SS in the estimate becomes a BUFx16f. The tree builder had hung
  inv_fail_reg 50 um from a BUFx6f that also drove 11 leaf buffers, where
  it read 85.0 ps at SS and 66.4 ps at TT, and 53.8 ps at SS with a
  BUFx16f.

The clock gating stays in two levels. A single level with the unit enable
merged into each row gate (trials cts-20 to cts-23, on a netlist of its own)
shortened the mean insertion by about 70 ps, but every row gate then hangs
on the ungated tree, and the network at idle rose to 1.50 to 1.81 mW in
the same estimate, against 0.67 mW with two levels. Neither the 350 ps
insertion aim nor the 100 ps spread was reached by any trial, and delay
chains of 9 or more remained in each, so both aims and the chain limit
stay open.

Routing and hand-off
--------------------

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with 45%
of M2, 35% of M3, 20% of M4 and 10% of M5 to M7 held back for pin access.
Setup and hold are repaired again on the routed estimate and the changed
nets routed incrementally. A global route that leaves overflow is never
written as a checkpoint. Detailed routing runs to a clean result on eight
threads and writes ``6_route.odb`` before anything else is done to it.

The ECO stage (``flow/eco.tcl``) works on the routed database. It extracts
the parasitics with the kit's rules and times SS and FF with the SDC read
once. Setup misses and paths within 5 ps are first repaired by threshold
swaps alone, since a swapped cell keeps its footprint and pins and its wires
stay valid. Only when swaps are not enough are cells resized or buffered,
and hold is repaired with 5 ps of margin by the HB delay cells. Any new or
resized cell means a full detailed route: the old cells are locked, the new
ones legalized, and every signal wire is routed again on guides from a fresh
global route. On this router, routing only the changed nets of a routed
database left over a million markers in two tries. The stage extracts again
and prints the figures before and after. It also gives underscores to any name with plain brackets, which a SPEF
escapes so that the name read back matches nothing.

The slew stage (``flow/eco_slew.tcl``) works on the ECO stage's routed
database and its extraction. Each net over 300 ps of slew is split, its
loads in groups of at most 16 behind a BUFx6f at each group's centre, and
each endpoint under 0 ps of hold gets a hold buffer ahead of its pin: the
smallest of HB1xp67 to HB4xp67 that the stage's timing, with the new net
unrouted, reads at 2 ps of hold or more while the endpoint keeps 15 ps of
setup at SS. An endpoint with less than 40 ps of setup before the buffer
stops the stage. The new cells are legalized with every other cell locked,
the block is routed again in full and extracted, and a net over 300 ps
after that route is split and routed once more in a second round. The
setup stage (``flow/eco_setup.tcl``) then makes threshold swaps alone on
the slew stage's database, for setup slack under 5 ps and for late port
registers (above), times the result on the same extraction, and stops if
hold is then under 0 ps. The final stage fills
every gap with a plain filler of its neighbours' threshold flavour, since the
sign-off deck wants every row filled, and writes ``final.odb``, ``final.def``
and the netlist. ``flow/gds.py`` merges the kit's cell layouts into the DEF
with KLayout. The SRAM cell stays empty, as the kit ships no layout for it.

``make views`` writes the hand-off views into ``build/nannygai/views``: the
extracted SPEF (the kit has one set of rules for every corner), the
abstract LEF, the netlist, the SDC as read with the tree built, and a
Liberty timing model for SS, TT and FF, each written in a session that
holds its corner alone.

Checks
------

``scripts/check_floorplan.py`` holds the floorplan and placed databases to
the targets above. It prints every item and exits with 1 if any fails:

* the L, its aspect ratio and the notch's share of W and H;
* utilization of the L near 54% (within 1.5 points) at the floorplan, and
  the value after placement;
* nothing in the notch: no instance, row, pin, supply shape, wire or via,
  with the blockage and the obstructions on M1 to M9 in place;
* pin sides and order, pins on M1 to M7, inside the L, on track, spaced and
  clear of the supply, and the supply pins on M9;
* each bank's pin edge, flush edges, fixed status, 10 um in front of its
  pins, halo and overlap;
* a tap in every row within 25 um of every cell;
* no signal wire on M8 or M9, and no routing layer above M7 in the flow's
  own settings;
* SLVT on at most 25% of the cells;
* eight chains from ``scan_in[i]`` to ``scan_out[i]``, seven on ``clk`` and
  one on ``reg_clk``, every scan flop on one, their lengths, and no chain
  ending on a synchronizer's first stage, with ``SE`` of every flop and
  clock gate on ``scan_en``.

With ``--damage COPY`` the script writes a spoiled copy of the placed
database (a cell and an M8 wire in the notch, a weight pin on the left edge,
a weight bank turned) and checks that copy, which must fail.
