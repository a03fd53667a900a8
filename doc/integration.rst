Integration notes
=================

Nannygai-PRC is one flat hard block, ``nannygai``, with an L-shaped outline.
The channel estimator's buffer macro sits in the notch at our top-right
corner, so the channel stream pins face it on the two notch edges. The
weight streams leave on the bottom edge towards the precoding appliers, and
the descriptor and register port enter on the left edge.

Clocks and resets
-----------------

* ``clk`` at 1.0 GHz and ``reg_clk`` at 250 MHz are asynchronous. Both run
  at 100 MHz in scan shift.
* ``rst_n`` and ``reg_rst_n`` may be asserted and released asynchronously.
  Each is synchronized inside the block and must be held low for at least
  eight cycles of its own clock.

Software
--------

* Program a cluster by writing its three table words in address order. The
  third write commits the entry.
* Send descriptors in the order of the channel bursts on each stream. The
  descriptor order rule is given in the specification.
* The counters and status registers are listed in the interface document.

Hand-off views
--------------

The views are built by ``make views`` from a clean checkout, into
``build/nannygai`` and ``build/nannygai/views``:

================================  ==========================================
View                              File
================================  ==========================================
GDS                               ``final.gds`` (the SRAM cells are empty)
Abstract                          ``views/nannygai.lef``
Timing models at SS, TT and FF    ``views/nannygai_SS.lib`` and so on
Netlist                           ``views/nannygai.v``
Parasitics                        ``views/nannygai.spef``
Constraints                       ``views/nannygai_func.sdc``, and the
                                  committed SDC for both modes
================================  ==========================================

Each timing model is written in a session that holds its corner alone, and
with the clock ports' driving cell replaced by an ideal transition, so
that the top sees the block's own clock-to-output at each corner. The
models rest on the SRAM's typical-only view and are estimates on SRAM paths.
The block is not signed off, and the open items are listed in the README.
