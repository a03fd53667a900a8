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
reach placement. Clock tree, routing and a full signoff run have not been
done yet, and every check that they feed stands in `signoff/pending`.

## Targets and results

Figures come from the commit and run named in each row. Runs are described
in `runs/`.

TABLE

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

It runs `signoff run signoff/nannygai.toml --only lock,design,bench,mutants`,
the flow through global placement with the floorplan and scan check, and
`signoff run --early` on the placed database. `.ci/run` installs what it
needs and runs it.

## Building

```
make synth floorplan place      # stage databases in build/nannygai
make check-floorplan            # L utilization, notch, pins, macros, layers, scan
```

`LANES` (default 2) and `THREADS` (default 4) are make variables. A stage is
rerun when the content of its inputs changes.
