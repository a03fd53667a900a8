First clock tree, global route and routing attempt
==================================================

Flow commit 24b943c (clock tree scripts) with the floorplan of ec75f07, run
by make on four threads for the clock tree and global route and eight for
detailed routing. The figures are from ``flow/report.tcl``, a fresh session
on each written database, at SS and FF with the SRAM's typical view derated
(estimates).

The clock tree came out clean in the fresh session. In the stage's own
session the same database read up to 180 ps worse after hold repair, and the
``scan_en`` setup exception set by ``flow/scenes.tcl`` no longer applied
there, so each stage's figures now come from a fresh session. The cause in
the stage session was not found.

=================================  ==============  ================
Figure                             Clock tree      Global route
=================================  ==============  ================
Setup WNS at SS (ps)               0.0             -11.4
Setup TNS at SS (ps)               0.0             -120.3
Hold WNS at SS and FF (ps)         0.0             0.0
Tree buffers, delay buffers        2,138, 173      2,138, 173
Hold buffers                       4,286           4,691
Mean arrival of clk, SS / FF (ps)  480.7 / 275.9   497.0 / 285.2
Bank clocks at SS (ps)             435 to 446      446 to 459
Overflow                                           0 on every layer
=================================  ==============  ================

The worst setup paths after global route end in the inverter's pair write
and engine registers, 7 to 11 ps short. Routing use was 52.6% on M2, 53.7%
on M3, 28.9% on M4 and 14.8% on M5, with 785,000 um of wire.

Against the trial tree (cts-trial.rst) the banks now sit 35 to 45 ps ahead
of the register mean instead of up to 200 ps after it, and no hold buffer
lands on a net shared with flops, because every bank input on such a net
has its own buffer. The 4,845 hold buffers of the trial came mostly from
the late bank clocks. The reset bounds now add the mean arrival, and the
``scan_en`` setup paths, which neither mode times, are left out of repair.

Port registers
--------------

A separate fresh-session query listed the registers on port paths more than
30 ps from the clk mean. ``ch0_ready_reg`` and ``u_ingest0.valid_seen_reg``
sit 57 ps late at SS and FF, the ch1 and ch2 pairs 35 to 48 ps late. All
six are ungated and sit behind the tree builder's delay buffers. The retap
step of ``flow/cts.tcl`` judged its moves by arrivals that were not updated
after each odb edit (no new parasitic estimate), kept none, and left these
registers where they were. The readout skid clock gates, whose enables
come from ``wtP_ready``, are clocked 50 to 105 ps early.

Detailed routing
----------------

Detailed routing stopped in pin access::

   [ERROR DRT-0073] No access point for u_chbank0.u_ram/rd_out[0] (fakeram_256x64).
   [ERROR DRT-0073] No access point for u_wtbank0.u_ram/rd_out[0] (fakeram_256x64).

Both are turned banks (R90 and R270; the errors name the first instance of
each orientation). ``rd_out[0]`` is 24 nm from the bank's VSS bar along M4,
so no via at the pin meets spacing. Moving the banks by whole tracks,
removing every supply shape, and ``-via_in_pin`` and ``-via_access_layer``
settings all left the error in place. It occurs on the floorplan database
already. Every bank now stands upright (design review item P1, commit
694b0e7), and the run starts again from the floorplan.

Not done in this run: detailed routing, extraction, GDS, sign-off.
