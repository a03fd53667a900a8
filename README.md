# Nannygai-PRC

Nannygai-PRC is the downlink joint-transmission precoder and phase aligner of
a coordinated-multipoint baseband SoC. For each subband of a cluster (three
transmission points of eight antenna ports, four layers) it forms the
regularized Gram matrix, inverts it by Gauss-Jordan elimination with
largest-diagonal pivoting, forms the precoding weights, rotates each point's
rows by its phase offset and streams the 16-bit weights out with a block
exponent per point. It is one flat block, `nannygai`, on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C), with six 256 x 64 SRAMs in an L-shaped outline.

![Placed layout](runs/layout.png)

The design is **not signed off**. The RTL, testbench, constraints and flow
reach placement, where setup at SS meets the 1.0 GHz clock with ideal clocks.
Clock tree, routing and a full signoff run have not been done yet, and every
check that they feed stands in `signoff/pending`.

## Targets and results

Figures come from the commit and run named in each row. Runs are described
in `runs/`.

| Target | Specification | Measured | Commit, run | Status |
|---|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup slack >= 0 with OCV and 30 ps uncertainty | 0.0 ps WNS, 0.0 ps TNS after placement (placement parasitics, ideal clocks, estimate) | ec75f07, trial-place-4 | open: no clock tree or routing yet |
| Register port clock | 250 MHz, asynchronous | +2,180 ps on reg_clk paths after placement | 8de4100, trial-place-3 | open: not signed off |
| Hold at FF | 8 ps uncertainty | not measured | | open |
| Throughput | at most 384 cycles a subband | 312 cycles (`FIGURE subband_cycles`) | b8f2c95, ci-final (`make ci`) | met |
| Size | about 51,000 placed cells (ceiling 102,000) | 75,102 cells at first synthesis (87,313 at three lanes); 90,394 placed | a10730d, synth-lanes; ec75f07, trial-place-4 | planned size corrected, `LANES` = 2 |
| Starting utilization | 54% | 53.9% of the L at the floorplan, 53.8% placed | ec75f07, trial-place-4 | met |
| SLVT share | at most 25% of cells | 0.0% (6 cells); LVT 16.1% | ec75f07, trial-place-4 | met at placement |
| Clock gating | at least 92% of flops behind a gate | 99.18% (structural, before the tree) | 8de4100, trial-place-3 (`make check-gating`) | met at synthesis |
| Power at idle | at most 15% of full load | not measured | | open |
| Power at quarter load | at most 40% of full load | not measured | | open |
| Static IR drop | at most 3% per rail | not measured | | open |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7 in the placed database | 8de4100, trial-place-3 (`make check-floorplan`) | met so far |
| Coverage | 90% of lines and branches | 98.8% lines, 97.0% branches | b8f2c95, ci-final (`make ci`) | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20; the survivor only holds a clock gate open | b8f2c95, ci-final (`make ci`) | met |
| Sign-off | SIGNOFF PASS | not run in full; `--only lock,design,bench,mutants,coverage` and `--early` pass | b8f2c95, ci-final | open |

Every open item, with its reason, is listed in `signoff/pending`. Runs are
recorded in `runs/index.rst`. SRAM path figures rest on the macro's
typical-only timing view, derated 1.40 at SS and 0.75 at FF, and are
estimates.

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
| `runs/` | run table, run records, report excerpts, layout picture |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only SIGNOFF PASS counts as signed off), Verilator 5, Icarus
Verilog, Yosys with read_slang, OpenROAD, Python 3 with numpy, KLayout's
Python module (`$PYTHON_EXE`) for the layout picture, and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

```
make ci
```

It runs `signoff run signoff/nannygai.toml --only lock,design,bench,mutants,coverage`
beside the flow through global placement with the floorplan, scan and
clock gating checks, then `signoff run --early` on the placed database. It
takes about six minutes on 8 cores. `.ci/run` installs what it needs and
runs it.

## Building

```
make synth floorplan place      # stage databases in build/nannygai
make check-floorplan            # L utilization, notch, pins, macros, layers, scan
```

`LANES` (default 2) and `THREADS` (default 4) are make variables. A stage is
rerun when the content of its inputs changes.
