Power breakdown of release 1.3
==============================

``make eco1-power-breakdown`` runs ``scripts/power_breakdown.tcl`` on run
eco1's final database with its sign-off SPEF, at SS, over the three bench
windows that ``make eco1-check-power`` cut from the gate-level dumps. Every
standard cell goes to one part, and a net's switching power counts to the
cell that drives it, so the leaf wires and the registers' clock pin
capacitance sit with the leaf buffers and gates. The registers' clock pin
power is their internal power in a second pass with their data pins held
still. Logic cells carry no hierarchy in their names, so each takes the
unit of the nearest register or bank that it feeds. The parts sum to
report_power's standard-cell total within 0.01%, which the script checks.
The full output is ``runs/lp/breakdown_release13.txt``.

=========================================  ========  =======  ========
Part (mW at SS)                            Full      Idle     Quarter
=========================================  ========  =======  ========
root buffer and bank taps                  0.068     0.068    0.068
tree above the gates, 33 buffers           0.293     0.293    0.293
tree above the gates, 52 delay buffers     0.344     0.344    0.344
first-level gates (18) and bank gates (6)  0.050     0.011    0.018
tree between the gate levels, 158 cells    0.521     0.011    0.096
second-level gates (229)                   0.082     0.007    0.022
tree below the gates, 2,005 cells          2.947     0.159    0.686
clk network                                4.306     0.894    1.527
registers' clock pins (14,772)             2.644     0.110    0.589
registers' data                            2.098     0.158    0.580
logic, the two lanes                       4.278     0.058    0.913
logic, u_align                             1.552     0.066    0.354
logic, u_gj                                0.691     0.204    0.253
logic, other units and ports               0.319     0.093    0.126
hold buffers (1,778)                       0.061     0.001    0.013
``reg_clk`` tree and registers             0.018     0.017    0.017
standard cells                             15.967    1.601    4.371
leakage, LVT / RVT / SLVT                  0.277 /   0.358 /  0.305 /
                                           0.136 /   0.183 /  0.144 /
                                           0.184     0.211    0.188
banks (estimate, typical-only view)        2.837     0.773    1.195
=========================================  ========  =======  ========

report_power's Clock group is 4.321, 0.909 and 1.542 mW. It also holds the
``reg_clk`` tree, which the table keeps with its domain.

What the breakdown says:

* The ``clk`` network is 27% of full load and 56% of idle. Below the gates
  almost every cell is an LVT BUFx12, which a leaf of 20 sinks does not
  need.
* At idle 0.71 mW is the ungated part of the tree, and half of it is
  delay buffers. A chain of 13 brings the 125 ungated registers up to the
  gated ones, and chains of 3 to 11 bring the shallow units up to the
  deepest. They exist because the gated paths are two gates and two trees
  deeper than the ungated ones.
* The registers' clock pins (2.64 mW at full load) follow from how often
  the gates open, which the tree does not change.
* Leakage is 0.75 mW at idle, and the 1.5% of cells that are SLVT leak
  0.21 mW of it.
