# Nannygai-PRC

Nannygai-PRC is the downlink joint-transmission precoder and phase aligner of
a coordinated-multipoint baseband SoC. For each subband of a cluster (three
transmission points of eight antenna ports, four layers) it forms the
regularized Gram matrix, inverts it by Gauss-Jordan elimination with
largest-diagonal pivoting, forms the precoding weights, rotates each point's
rows by its phase offset and streams the 16-bit weights out with a block
exponent per point. It is one flat block, `nannygai`, on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C), with six 256 x 64 SRAMs in an L-shaped outline.

![Placement by unit, banks and pin groups](runs/placement.png)

The routed layout is in `runs/layout.png`.

## Status

Run full-11, a clean `make signoff` in one piece of commit 6971b7e with
`build/` an empty link, ended **SIGNOFF PASS** (28 checks passed; lock,
frozen, antenna, levels, faults and record not applicable in that clone),
and every own check passed. `signoff run signoff/nannygai.toml --release`
on full-11's build, from a checkout of commit 23e7422 with the same design,
flow and views, ended SIGNOFF PASS with 30 checks passed, `lock`, `rebuilt`
and `record` among them (`runs/full-11.rst`).

Setup and hold are met in both modes at every corner, with extracted
parasitics and 5% OCV. Two aims of the clock tree, the mean insertion and
the register spread, are missed and stand in `signoff/pending` with their
figures and the approaches tried.

RTL freeze is declared at commit 38f5993. It adds the bank clock gates, the
registered readout gate enables and the inverter's rebalancing step, each
with the reason in its commit. The RTL has not changed since. A later change
needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

Every figure below comes from run full-11 (commit 6971b7e, RTL of
38f5993) and its release run unless its row names another. The sign-off
figures are in `runs/signoff.csv`.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup slack >= 0 with OCV and 30 ps uncertainty | +3.7 ps WNS, 0 TNS (func, SS); TT +109.2 ps, FF +165.6 ps; shift SS +59.1 ps, FF +436.9 ps | signoff slack | met |
| Register port clock | 250 MHz, asynchronous | met; crossings pass | signoff slack, crossings | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +26.9 ps at SS, +19.6 ps at TT, +7.9 ps at FF, 0 TNS, both modes | signoff slack | met |
| Port budgets and skew | port registers within 50 ps of the mean arrival | 47.3 ps worst (SS) | signoff clocks | met |
| Clock pin slew | at most 60 ps at TT | 46.8 ps | signoff clocks | met |
| Slew and capacitance | at most 320 ps | no pin over (full-9: 4 pins on one scan join, buffered by the ECO) | signoff electrical | met |
| RTL against netlist | every register proved | every register paired and proved | signoff rtl | met |
| Scan shift | 100 MHz, every flop on a chain | 8 chains (7 x 2,109 to 2,110 on clk, 86 on reg_clk) flushed bit for bit on the final netlist, in the order the tree stage wrote | `make check-scan` | met |
| Throughput | at most 384 cycles a subband | 312 cycles, also on the final netlist | signoff bench, goals | met |
| Outline | 39,130 um2 at most (frozen box) | 208.224 x 187.920 um box (39,129.5 um2), notch from x = 124.848 and y = 103.140 um | signoff goals | met |
| Utilization of the L | 54% at the floorplan | 54.4% at the floorplan, 57.4% final (fillers apart) | `make check-final` | met |
| Size | about 51,000 cells, ceiling 102,000 | 97,732 placed cells (fillers and taps apart), 1,778 of them hold buffers; 91,823 synthesized | signoff size | met |
| SLVT share | at most 25% of cells | 1.4%; LVT 12.3%, RVT 86.3% | `make check-final` | met |
| Clock gating | at least 92% of flops behind a gate | 99.10% | `make check-gating` | met |
| Power at full load | (reference) | 15.93 mW standard cells (clock network 4.32); 18.76 mW with the SRAMs (estimate) | `make check-power` | measured |
| Power at idle | at most 15% of full load | 9.9% (1.58 mW) standard cells; 12.5% (2.35 mW) with the SRAMs (estimate) | `make check-power` | met |
| Power at quarter load | at most 40% of full load | 27.3% (4.35 mW) standard cells; 29.5% (5.54 mW) with the SRAMs (estimate) | `make check-power` | met |
| Static IR drop | at most 3% per rail | 0.68%, with 2 mW per SRAM | signoff ir | met (estimate: SRAM view) |
| Clock insertion | aim: mean at most 350 ps at SS | 419 / 509 / 575 ps min / mean / max (full-1: 445 / 519 / 611); best mean 437.6 ps with an SLVT tree (cts-10) | `make check-clock-tree` | missed by three approaches |
| Register spread | aim: at most 100 ps at SS | 155.6 ps (full-4: 103.1, full-1: 165.4) | `make check-clock-tree` | missed, listed |
| Hold buffers | aim: at most half of full-1's 3,803 | 894 after the tree, 1,778 after global route and final (full-1: 3,803 and 4,073) | flow reports | met |
| Tree cells | no dummy loads | 2,085 tree and 182 delay buffers, 253 gates, 0 dummy loads (full-1: 2,099 buffers, 1,271 loads) | flow reports | met |
| Four-state reset | no control output unknown after reset | none unknown at the 8-cycle minimum; the short-reset and forced-X cases fail as they must | `make check-four-state` | met |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, nothing in the notch | `make check-final` | met |
| Routing, DRC, LVS | no violation | 0 router violations; DRC passes on 80 of the die's 399 windows, 38,928 markers in 15 rules not judged; LVS passes on metal and vias traced to the cell pins, no device extracted; SRAMs as black boxes (note below) | signoff routing, drc, lvs | met, partial coverage |
| Timing views | port slacks within 5 ps of flat timing | every port within 1.9 ps at SS and 0.7 ps at FF (full-10: `desc_valid` hold 6.8 ps at SS) | `make check-liberty` | met |
| Weight accuracy | (reference) | worst relative output error 1.01e-3 at layer correlation 0.95 and 6.26e-3 at 0.99 (3.93e-2 and 1.15 before the rebalancing step) | `model/accuracy.py`, RTL 38f5993 | measured |
| Coverage | 90% of lines and branches | 98.97% lines, 96.89% branches | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%) and 19 of 20 (95%) | signoff mutants | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in one piece (full-11) and with `--release` on its build | signoff | met |

The sign-off report of run full-11 states the limits of DRC and LVS. The DRC
deck ran its 258 rules on 80 of the die's 399 windows, and 38,928 markers in
15 rules that stock blocks also break were not judged. The kit has no LVS
deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted
no device. The release run on the same build drew the same 80 windows.
`runs/full-11.rst` lists the rules.

Power figures come from the bench runs `+test=workload`, `+test=quarter` and
`+test=idle` (seed 1) on the final netlist without delays, cut to the windows
that the runs print, with the sign-off SPEF at SS. The standard-cell figures
decide the specification's ratios. The totals add the six banks and are
estimates, as are all SRAM path figures, because the SRAM view is typical
only (derated 1.40 at SS and 0.75 at FF). The sign-off power check reads
30.83 mW, because it adds the 2 mW per SRAM that the drop analysis assumes.
`make check-power` prints the activity behind each figure, by unit.

## Releases

| Version | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | ed1430b (design and flow; views and records in later commits) | full-4 | SIGNOFF FAIL (clocks, rtl) |
| 1.1 | 7477282 (flow of df45676, views of full-9b) | full-9b | SIGNOFF PASS with `--release` |
| 1.2 | 6971b7e | full-11 | SIGNOFF PASS in one piece and with `--release` |

Release 1.2 is the design of commit 6971b7e as run full-11 built it in one
piece from a clean clone. It differs from release 1.1 only in the timing
models' input constraints, which now keep the SDC's driving cell
(`runs/full-10.rst`). Run full-10, a clean `make signoff` of release 1.1's
flow, repeated every figure and view of full-9b, so the flow repeats its
results at a fixed thread count. Full-11 differed from full-10 only by one
cell mirrored in detailed placement, which left no trace from global
routing on.

Release 1.1 is the design of commit 7477282 as run full-9b built it, full-9
restarted at the ECO (`runs/full-9b.rst`).

Release 1.0 is the design of commit ed1430b as run full-4 built it; its
record is `runs/full-4.rst`.

## Known limits and open items

- Two clock tree aims stand in `signoff/pending`: the mean insertion
  (509 ps against 350) and the register spread (155.6 ps against 100). The
  tree builder balances unit and gate branches coarsely; `u_gj` runs 35 ps
  ahead of the mean and `u_align` 36 ps behind it (`runs/full-7.rst`).
- The port register skew at SS is 47.3 ps against the limit of 50.
- The inverter's pivot floor fails subbands with more than about 36 dB of
  layer spread and sigma^2 below the weakest layer (design review G5,
  accuracy notes).
- Four mutants survive with no test at the ports found for them
  (verification notes, Surviving mutants).
- The four-state run also passes with resets of 2 to 7 cycles, so it does
  not confirm the 8-cycle minimum. Gate-level runs are zero-delay.
- The SRAMs have a typical-only view and no layout. Their timing, power and
  drop figures are estimates, and the GDS holds empty SRAM cells.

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
| `views/` | abstract LEF and Liberty models at SS and FF, written by `make views` in run full-11 |
| `runs/` | run table, run records, report excerpts, sign-off figures, placement and layout pictures |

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
database. It took 12 minutes with the default of 4 threads. `.ci/run` installs what it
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
On 6 threads, with 8 for routing, `make signoff` took 2 h 44 min in run
full-10 (detailed routing 27 minutes, peak 16 GB; the ECO with its full
detailed route 32 minutes, peak 18 GB).
`make pictures` draws `runs/placement.png` and `runs/layout.png` from the
final database.
