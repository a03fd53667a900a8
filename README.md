# Nannygai-PRC

Nannygai-PRC is the downlink joint-transmission precoder and phase aligner of
a coordinated-multipoint baseband SoC. For each subband of a cluster (three
transmission points of eight antenna ports, four layers) it forms the
regularized Gram matrix, inverts it by Gauss-Jordan elimination with
largest-diagonal pivoting, forms the precoding weights, rotates each point's
rows by its phase offset and streams the 16-bit weights out with a block
exponent per point. It is one flat block, `nannygai`, on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C), with six 256 x 64 SRAMs in an L-shaped outline.

![Routed layout](runs/layout.png)

The design is **not signed off**. The flow runs from RTL to a routed GDS
with no router violation, and a full `signoff run` on it (run full-1) ends
SIGNOFF OPEN: 27 checks pass, and slack and clocks are open. Setup misses by
4.7 ps at SS on three endpoints and hold by 9.2 ps at FF on sixteen, 141 port
registers sit more than 50 ps from the mean clock arrival, and 18 clock pins
exceed the 60 ps slew limit at TT. These stand in `signoff/pending` with
their figures. The stages of full-1 were built by make one target after
another in one build folder; `make signoff` has not yet run in one piece
from a clean checkout.

RTL freeze is declared at commit f0f2d30. The RTL has not changed since, and
a later change needs a reason from a report, a review or a failing test,
named in its commit.

## Targets and results

Figures come from the commit and run named in each row. Runs are described
in `runs/`. Run full-1 is the flow of commit 30174ad (RTL of f0f2d30),
built by `make flow views`, with the sign-off run and the own checks on its
final database.

| Target | Specification | Measured | Commit, run | Status |
|---|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup slack >= 0 with OCV and 30 ps uncertainty | -4.7 ps WNS, -10.8 ps TNS, 3 of 29,475 endpoints (signoff, extracted, SRAM paths estimates) | 30174ad, full-1 | open: ECO not written |
| Register port clock | 250 MHz, asynchronous | met in signoff; +2,140 ps on reg_clk paths | 30174ad, full-1 | met |
| Hold at SS and FF | 8 ps uncertainty | -9.2 ps at FF on 16 endpoints, -2.2 ps at SS on 1 (worst on a shift path into a register table SI pin) | 30174ad, full-1 | open: ECO not written |
| Scan shift | 100 MHz, every flop on a chain | shift mode setup met; 8 chains flushed bit for bit on the final netlist | 30174ad, full-1 (`make check-scan`) | met |
| Throughput | at most 384 cycles a subband | 312 cycles (`FIGURE subband_cycles`), also on the final netlist | 30174ad, full-1 | met |
| Size | about 51,000 placed cells (ceiling 102,000) | 75,102 cells at first synthesis (87,313 at three lanes); 91,648 synthesized, 90,199 placed before the tree | a10730d, synth-lanes; 30174ad, full-1 | planned size corrected, `LANES` = 2 |
| Starting utilization | 54% | 53.9% of the L at the floorplan, 53.8% placed, 57.2% final (fillers apart); L 32,061 um2, box 208.224 x 187.920 um (39,129 um2) | 30174ad, full-1 (`make check-final`) | met |
| SLVT share | at most 25% of cells | 0.4% final; LVT 16.7%, RVT 82.9% | 30174ad, full-1 (`make check-final`) | met |
| Clock gating | at least 92% of flops behind a gate | 99.18% (structural, synthesized netlist) | 30174ad, full-1 (`make check-gating`) | met |
| Power at full load | (reference) | 16.25 mW standard cells at SS (internal 9.70, switching 6.06, leakage 0.49, clock 4.81); SRAMs apart (estimate, typical view) | 30174ad, full-1 (`make check-power`) | measured |
| Power at idle | at most 15% of full load | 8.8% (1.44 mW) | 30174ad, full-1 (`make check-power`) | met |
| Power at quarter load | at most 40% of full load | 26.7% (4.34 mW) | 30174ad, full-1 (`make check-power`) | met |
| Static IR drop | at most 3% per rail | 1.20% (7.5 mV) with 2 mW per SRAM, fed at the M9 pins | 30174ad, full-1 (signoff) | met (estimate: SRAM view) |
| Clock tree | (own figures) | clk insertion 445 to 611 ps at SS (mean 519), banks 463 to 512 ps; reg_clk 162 to 180 ps; worst clock pin slew 82 ps at SS | 30174ad, full-1 (`make check-clock-tree`) | port spread and TT slew open |
| Four-state reset | no control output unknown after reset | none unknown on the synthesized netlist at the 8-cycle minimum | 30174ad (`make check-four-state`) | met |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, nothing in the notch | 30174ad, full-1 (`make check-final`) | met |
| Routing, DRC, LVS | no violation | 0 router violations; no judged DRC marker on 80 of 399 windows; LVS clean | 30174ad, full-1 (signoff) | met |
| Coverage | 90% of lines and branches | 98.8% lines, 96.9% branches | 30174ad, full-1 | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%) and 20 of 20; the survivor only holds a clock gate open | 30174ad, full-1 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; slack and clocks stand in `signoff/pending` | 30174ad, full-1 | open |

Every open item, with its reason, is listed in `signoff/pending`. Runs are
recorded in `runs/index.rst`, and the sign-off figures in `runs/signoff.csv`.
SRAM path figures rest on the macro's typical-only timing view, derated 1.40
at SS and 0.75 at FF, and are estimates, as are the SRAM power and drop.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `nannygai` |
| `tb/` | top-level testbench and the SRAM simulation model |
| `model/` | bit-exact reference model, vector generator, accuracy study |
| `tests/cases/` | vectors written by the model's generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | signoff configuration, locked limits, pending list |
| `doc/` | specification, interface, floorplan, constraints, verification, review, accuracy, integration |
| `runs/` | run table, run records, report excerpts, sign-off figures, layout picture |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only SIGNOFF PASS counts as signed off), Verilator 5, Icarus
Verilog, Yosys with read_slang, OpenROAD, Python 3 with numpy, KLayout's
Python module (`$PYTHON_EXE`) for the GDS and the layout picture, and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

```
make ci
```

It runs `signoff run signoff/nannygai.toml --only lock,design,bench,mutants,coverage`
beside the flow through global placement with the floorplan, scan, clock
gating and four-state checks, then `signoff run --early` on the placed
database. It takes about eight minutes on 8 cores. `.ci/run` installs what it
needs and runs it.

## Building

```
make flow                       # synthesis to final.gds in build/nannygai
make views                      # SPEF, abstract LEF, netlist, Liberty at SS, TT and FF, SDC
make signoff                    # the flow, the views, signoff run and the own checks
make check-floorplan            # L utilization, notch, pins, macros, layers, scan (placed)
make check-final check-scan check-clock-tree check-power check-four-state
```

`LANES` (default 2), `THREADS` (default 4) and `ROUTE_THREADS` (default 8)
are make variables. A stage is rerun when the content of its inputs changes.
The whole flow takes about 75 minutes on 8 cores, of which detailed routing
is 30 minutes, with a peak of 16 GB.
