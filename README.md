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

The design is not signed off. No clean `make signoff` has given SIGNOFF
PASS at both configured levels with every own check passed.

The hand-off is release 1.4.2: release 1.4.1's function in release 1.3's
outline, with the same ports, pins and pin order, built by the current
flow. Its views in `views/` were written by run full-17 (`runs/full-17.rst`)
and again, byte for byte, by run full-18, the `nannygai` half of a clean
`make -k -j2 signoff SIGNOFF_ARGS=--record` from an empty `build/` in a
fresh clone at commit 422474b (`runs/full-18.rst`). Full-18 repeated every
flow figure of full-17, and its sign-off of `nannygai` passed `rebuilt`
against the committed views. Its sign-off run of `nannygai` had passed 25 checks, `lock`,
`rebuilt`, `slack`, `clocks` and `electrical` among them, and failed none
when this was written, with DRC, antennas and the mutants still running, so
its verdict is not recorded here. Setup is met with +9.6 ps at
SS, hold with +10.0 ps at FF, and the port register skew is 49.5 ps
against 50 (full-17's figures, which full-18 repeated). Every own check of the base level passed on
full-18's build, with full-17's figures: the floorplan check (57.9%
utilization of the L, SLVT on 1.1% of cells), the gating share (99.10%),
the four-state run, the scan flush of the eight chains, the clock tree
report, the power ratios (idle 9.9%, quarter load 27.3%) and the Liberty
check.
`make signoff` itself exited with 2, because the power recovery level's
half was stopped by hand (below).

Release 1.4.2's flow differs from release 1.4.1's after routing and in
placement. The ECO stage splits a net over its limit whose loads have no
near and far group. The slew stage puts a hold buffer, sized to the miss,
ahead of each endpoint that the ECO stage's route left under 0 ps of hold,
and splits and routes again any net that its own route left over the slew
limit. The setup stage speeds the clock branch of a gate whose port
registers are more than 40 ps late. Detailed placement runs without its
mirror optimization, which broke ties in the order of heap addresses and
so mirrored one cell of about 32,000 differently from run to run; the base
and power recovery levels and a third place stage in another folder then
wrote the same placement. The stages run on 6 threads; release 1.4.1's
global route figures are those of a 4-thread build. The views moved
against release 1.4.1's, so the SoC's timing at the ports must be run
again with them (integration notes, Release 1.4.2).

The power recovery, release 1.5 (`nannygai-lp`, not released), has no
sign-off from the current flow. Its global routing now keeps buffer
removal out of its setup repair, since that removal stopped run lp-4 with
an error of the global router (`GRT-0228`, an edge usage of 65535), and
run lp-5 then ran through the stage (`runs/lp-5.rst`). Its tree now
halves leaf clusters across their longer side and strengthens any tree
buffer whose clock pins read over 45 ps at SS, since lp-3b had failed
sign-off on one clock pin (70.0 ps at TT against 60). Run lp-6 built that
tree and passed detailed routing and the ECO stage with setup +9.8 ps,
hold +4.1 ps and a worst clock pin of 52.1 ps at TT on its SPEF, and was
stopped at the slew stage (`runs/lp-6.rst`). Its committed views in
`views/lp/` are still run lp-2's, of release 1.3's function, so `rebuilt`
fails on that level until a build of the current flow has written new
ones.

Earlier releases, each signed off in its own run, are in the Releases
table below. Releases 1.2 and 1.3 are rebuilt by `make signoff` at commit
6dd1dbd. ECO 1's scripts, patch and configuration (`flow/eco1.tcl`,
`flow/eco_cones.py`, `scripts/eco_picture.py`, `eco/`,
`signoff/nannygai_eco1.toml`) stay in the tree for that commit and are
outside the build, CI and the levels that `make signoff` signs off, since
release 1.4 carries the patch in its sources.

Two aims of the clock tree, the mean insertion and the register spread,
are missed in every release and stand in
`signoff/pending` with their figures and the approaches tried.

## Release 1.5 targets (power recovery)

Release 1.5's own targets, against release 1.3's figures (run eco1, equal
in full-13). Figures are at SS with the sign-off SPEF and the bench windows
of release 1.3, from run lp-2 (commit 0e0723e, `runs/lp-2.rst`). Power is
standard cells only. No build of the current flow has reached this
level's sign-off (runs lp-4 to lp-6). Run lp-3b, from an earlier placement, read
14.58 mW at full load (clock network 3.15), 8.5% at idle and 26.3% at
quarter load, `power_mw` 29.48, a port register skew of 35.0 ps, and failed
on one clock pin's slew (`runs/lp-3b.rst`).

| Target | Limit | Release 1.3 | Release 1.5 (lp-2) | Source | Status |
|---|---|---|---|---|---|
| Clock network power, full load | at most 3.45 mW | 4.32 mW | 3.199 mW | `make lp-check-power` | met |
| Idle power | at most 1.36 mW | 1.60 mW | 1.207 mW (8.2% of full) | `make lp-check-power` | met |
| Full-load power | at most 15.0 mW | 15.97 mW | 14.648 mW | `make lp-check-power` | met |
| Quarter-load power | at most 4.37 mW | 4.37 mW | 3.818 mW (26.1% of full) | `make lp-check-power` | met |
| Sign-off `power_mw` | at most 29.9 | 30.87 | 29.55 | signoff goals | met |
| Mean `clk` insertion | aim: at most 350 ps | 510 ps | 459.6 ps (391.5 to 557.6) | `make lp-check-clock-tree` | missed by four approaches, listed |
| Register spread | aim: at most 100 ps | 149.9 ps | 166.2 ps | `make lp-check-clock-tree` | missed by four approaches, listed |
| Port register skew | at most 45 ps | 47.8 ps | 35.4 ps at SS (`u_ingest2.valid_seen_reg`), 24.6 at TT, 21.6 at FF | signoff clocks | met |
| Hold buffers | at most 1,778 | 1,778 | 1,922 (1,921 after global route) | flow reports | missed, listed |
| Dummy loads | none | none | none | `make lp-check-clock-tree` | met |
| Delay-buffer chains | none longer than two cells | 13 | 16 | `make lp-check-clock-tree` | missed by three approaches, listed |
| Setup, both modes, every corner | slack >= 0 | +5.1 ps (SS) | +8.9 ps func SS, +108.9 TT, +159.7 FF; shift +26.0 SS | signoff slack | met |
| Hold, both modes, every corner | slack >= 0 | +7.9 ps (FF) | +5.9 ps at FF, +19.8 at TT, +21.1 at SS | signoff slack | met |
| Slew and capacitance | at most 320 ps | no pin over | 26 pins of `net14969` over at SS (329.4 ps), 30 at FF (340.8 ps) | signoff electrical | failed |
| Clock gating | at least 92% | 99.10% | 99.10% | `make lp-check-gating` | met |
| SLVT share | at most 25% | 1.5% | 1.0% (RVT 92.4%, LVT 6.6%) | `make lp-check-final` | met |
| Outline, ports and pins | release 1.3's | | abstract equal byte for byte | signoff rebuilt | met |
| Throughput | 312 cycles a subband | 312 | 312 | signoff goals | met |
| Scan shift | every flop on a chain | 8 chains | 8 chains flushed bit for bit | `make lp-check-scan` | met |
| Sign-off | SIGNOFF PASS | PASS | SIGNOFF FAIL (electrical) | signoff | failed |

The SRAM totals (estimates, typical-only SRAM view) are 17.49, 5.01 and
1.98 mW at full load, quarter load and idle (release 1.3: 18.80, 5.57 and
2.38).

## Targets and results

Every figure below comes from run full-17, release 1.4.2 (design and flow
of commits 33c6a1c and 6ca01bb, views of 40ff7c5, `runs/full-17.rst`),
unless its row names another. Run full-18, a clean `make signoff` of
commit 422474b, repeated its flow figures and views (`runs/full-18.rst`). Release 1.4.1's figures (run full-15) stand
in parentheses where they moved. The sign-off figures are in `runs/signoff.csv`.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup slack >= 0 with OCV and 30 ps uncertainty | +9.6 ps WNS, 0 TNS (func, SS); TT +117.3 ps, FF +171.9 ps; shift SS +170.4 ps, FF +431.5 ps (release 1.4.1: +4.1; TT +119.4, FF +176.7; shift SS +172.5, FF +430.6) | signoff slack | met |
| Register port clock | 250 MHz, asynchronous | met; crossings pass | signoff slack, crossings | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +34.5 ps at SS, +23.2 ps at TT, +10.0 ps at FF, 0 TNS, both modes (release 1.4.1: +32.8, +16.5, +6.0) | signoff slack | met |
| Port budgets and skew | port registers within 50 ps of the mean arrival | 49.5 ps worst at SS (`u_readout0.skid_count[0]_reg`), 35.6 at TT, 31.2 at FF (release 1.4.1: 44.7 at SS) | signoff clocks | met |
| Clock pin slew | at most 60 ps at TT | 54.2 ps (release 1.4.1: 55.5) | signoff clocks | met |
| Slew and capacitance | at most 320 ps | no pin over, worst 294.9 ps at SS and 308.8 ps at FF (release 1.4.1: 287.3 and 297.3) | signoff electrical | met |
| RTL against netlist | every register proved | every register paired and proved against the RTL, and against its synthesis (equiv) | signoff rtl, equiv | met |
| Scan shift | 100 MHz, every flop on a chain | 8 chains (7 x 2,126 to 2,127 on clk, 86 on reg_clk) flushed bit for bit on the final netlist | `make check-scan` | met |
| Throughput | at most 384 cycles a subband | 312 cycles, also on the final netlist | signoff bench, goals | met |
| Outline | 39,130 um2 at most (frozen box) | 208.224 x 187.920 um box (39,129.5 um2), notch from x = 124.848 and y = 103.140 um; abstract byte for byte release 1.3's | signoff goals, rebuilt | met |
| Utilization of the L | 54% at the floorplan | 54.8% at the floorplan, 57.9% final | `make check-final` | met |
| Size | about 51,000 cells, ceiling 102,000 | 99,514 placed cells, fillers and taps apart (release 1.4.1: 99,518); 93,364 synthesized | signoff size, final database | met |
| SLVT share | at most 25% of cells | 1.1%; LVT 12.6%, RVT 86.3% (release 1.4.1: 1.0%, 12.6%, 86.4%) | `make check-final` | met |
| Clock gating | at least 92% of flops behind a gate | 99.10% | `make check-gating` | met |
| Power at full load | (reference) | 15.64 mW standard cells (clock network 4.12); 18.48 mW with the SRAMs (estimate) (release 1.4.1: 15.62, 4.11, 18.46) | `make check-power` | measured |
| Power at idle | at most 15% of full load | 9.9% (1.54 mW) standard cells; 12.5% (2.32 mW) with the SRAMs (estimate) (release 1.4.1: 9.8%, 1.53 mW; 12.5%) | `make check-power` | met |
| Power at quarter load | at most 40% of full load | 27.3% (4.27 mW) standard cells; 29.6% (5.46 mW) with the SRAMs (estimate) (release 1.4.1: 27.2%; 29.5%) | `make check-power` | met |
| Static IR drop | at most 3% per rail | 0.63% (VDD), 0.67% (VSS), with 2 mW per SRAM | signoff ir | met (estimate: SRAM view) |
| Clock insertion | aim: mean at most 350 ps at SS | 462 / 504 / 577 ps min / mean / max (release 1.4.1: 463 / 505 / 574); best mean 437.6 ps with an SLVT tree (cts-10) | `make check-clock-tree` | missed, listed |
| Register spread | aim: at most 100 ps at SS | 114.3 ps (release 1.4.1: 111.0, full-4: 103.1, full-1: 165.4) | `make check-clock-tree` | missed, listed |
| Hold buffers | aim: at most half of full-1's 3,803 | 739 after the tree, 1,776 after global route, 1,772 HB cells in the final database (release 1.4.1: 739 and 1,771 after global route) | flow reports, final database | met |
| Tree cells | no dummy loads | 2,052 tree and 175 delay buffers (longest chain 13), 0 dummy loads (release 1.4: 2,106 and 162) | flow reports, `make check-clock-tree` | met |
| Four-state reset | no control output unknown after reset | none unknown at the 8-cycle minimum; the short-reset and forced-X cases fail as they must | `make check-four-state` | met |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, nothing in the notch | `make check-final`, signoff routing | met |
| Routing, DRC, LVS | no violation | 0 router violations; DRC passes on the windows drawn (note below), 37,970 markers in 15 stock rules not judged (release 1.4.1: 37,951); LVS passes on metal and vias traced to the cell pins, no device extracted; SRAMs as black boxes | signoff routing, drc, lvs | met, partial coverage |
| Timing views | port slacks within 5 ps of flat timing | every port within 1.2 ps at SS and 0.6 ps at FF (release 1.4.1: 1.3 and 0.3) | `make check-liberty` | met |
| Weight accuracy | (reference) | worst relative output error 1.01e-3 at layer correlation 0.95 and 6.26e-3 at 0.99; layers 36 dB apart fail 5 of 1000 subbands, the subbands that release 1.3 added within 7.3e-2 (random classes) and 2.0e-1 (weak-path families) | accuracy notes | measured |
| Framing | with a single error in a burst, the slot fills once if the burst runs long by fewer than 16 beats, and no allowed descriptor order hangs the block if it runs long by fewer than 32 | the rules' cases pass; a later burst's descriptor first after an early last on beat 0 to 14 or a burst long by 1 to 15 beats passes, and each of these hangs on release 1.4's ingest | `test=framing`, `test=resets`, verification notes | met |
| Coverage | 90% of lines and branches | 98.99% lines, 96.91% branches | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%) and 20 of 20 (100%) | signoff mutants | met |
| Sign-off | SIGNOFF PASS at both levels in one clean `make signoff` | `nannygai`: SIGNOFF OPEN in full-17, 28 checks passed and `rebuilt` open (it compared release 1.4.1's models), then `rebuilt` passed on the same build with release 1.4.2's models committed; `nannygai-lp`: no sign-off of the current flow (lp-4 stopped in global routing) | signoff | missed, not signed off |

The sign-off reports state the limits of DRC and LVS. The DRC deck runs its
258 rules on 80 of the die's 399 windows, and markers in 15 rules that stock
blocks also break are not judged (37,970 in full-17). On release 1.4.2's
layout only that draw ran. On release 1.4.1's, five draws covered 225 of
the 399 windows with no violation (`runs/full-15.rst`, DRC coverage); 64
windows lie in the notch. The kit has no LVS deck, so LVS
traced the GDS's metal and vias to the cells' pins and extracted no device.
`runs/full-11.rst` lists the rules.

Power figures come from the bench runs `+test=workload`, `+test=quarter` and
`+test=idle` (seed 1) on the final netlist without delays, cut to the windows
that the runs print, with the sign-off SPEF at SS. The standard-cell figures
decide the specification's ratios. The totals add the six banks and are
estimates, as are all SRAM path figures, because the SRAM view is typical
only (derated 1.40 at SS and 0.75 at FF). The sign-off power check reads
30.54 mW, because it adds the 2 mW per SRAM that the drop analysis assumes.
`make check-power` prints the activity behind each figure, by unit.

## Releases

| Version | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | ed1430b (design and flow; views and records in later commits) | full-4 | SIGNOFF FAIL (clocks, rtl) |
| 1.1 | 7477282 (flow of df45676, views of full-9b) | full-9b | SIGNOFF PASS with `--release` |
| 1.2 | 6971b7e | full-11 | SIGNOFF PASS in one piece and with `--release` |
| 1.3 | 1e380b7 (design, flow and views; records in later commits) | eco1 (ECO 1 on full-11's database); full-13 (both levels in one piece, of 6dd1dbd) | SIGNOFF PASS in one piece and with `--release` |
| 1.4 | d195252 (design, flow and views; records in later commits) | full-14 | SIGNOFF PASS and with `--release` |
| 1.4.1 | 321188e (design, flow and views; records in later commits) | full-15 | SIGNOFF PASS and with `--release` |
| 1.4.2 | 6ca01bb (design and flow), 40ff7c5 (views) | full-17 | SIGNOFF OPEN (`rebuilt` against release 1.4.1's models); `rebuilt` passed on the same build with the new models; not signed off, since release 1.5's level has no sign-off |
| 1.5 (not released) | 0e0723e (views of lp-2 in `views/lp/`) | lp-2; lp-3b; lp-4 to lp-6 | lp-2 SIGNOFF FAIL (electrical: slew on one net); lp-3b SIGNOFF FAIL (clocks, rebuilt); lp-4 stopped in global routing; lp-5 and lp-6 stopped by hand, no sign-off |

Release 1.3 is ECO 1, a functional change made on release 1.2's routed
database without rebuilding the block. The inverter's pivot floor drops to
4 bits for a diagonal that held 4 or 5 bits at the hand-off, and stays at
5 bits for every other diagonal. Five scan flops behind the inverter's unit
gate hold the flags. The ECO added 922 cells (849 of the patch, the rest
repair buffers), removed 80 dead gates, resized 117 cells, shifted 9 by at
most one row and rerouted 1,684 nets. The abstract is unchanged, and the
timing models of `wt0_ready`, `desc_valid` and the scan ports moved
(integration notes). At commit 6dd1dbd, `make signoff` builds release 1.2
and then ECO 1 on it.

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

- The framing rules serve one error in a burst. Where two cases look the
  same, the specification names the case served and what the other costs:
  two short bursts for one slot whose beats add up to 16, a missing last
  followed by a short burst for the same slot, a burst that runs long by
  16 beats or more, and a first burst after a core reset that really ends
  early each leave the stream a fill short or over, so its later bursts
  pair with the wrong descriptors until a core reset. Such a stream, a
  burst with two errors, or a burst that runs long by 32 beats or more can
  also hold the stream until a descriptor comes that the descriptor order
  rule does not require, so the block can then wait until a core reset
  (specification, Framing). The bench drives listed framing cases only,
  with no gaps or stalls in the cases with the later descriptor first, and
  no run draws random beat sequences. The bench builds two lanes only
  (verification notes).
- Release 1.4.2's timing models moved against release 1.4.1's, by up to
  108.7 ps at SS on `ch1_data`, so the SoC's timing at the ports must be
  run again with its views (integration notes, Release 1.4.2).
- Full-18 is a clean `make signoff` of commit 422474b, whose build
  inputs of `nannygai` equal the current commit's. The later commits
  changed the power recovery level's tree, the records and the notes.
- Setup at SS closes with +9.6 ps, hold at FF with +10.0 ps and the port
  register skew at SS with 49.5 ps against 50. The slew stage's route took
  two nets over 300 ps in full-17, which its second round split and routed
  again; a net that its second route leaves over the limit is only
  printed.
- The ECO stage's list of port registers (434) is narrower than sign-off's
  (708), so its gate resize can miss a late register that sign-off counts.
  In full-17 sign-off's latest port register, `u_readout0.skid_count[0]_reg`
  at 49.5 ps against 50, is outside the flow's list.
- DRC on release 1.4.2's database has drawn 80 of the die's 399 windows,
  in the sign-off's default draw, with no violation. Release 1.4.1's five
  draws reached 225 windows and release 1.4's nine draws 268 on their own
  layouts.
- Two clock tree aims stand in `signoff/pending`: the mean insertion
  (503.9 ps against 350) and the register spread (114.3 ps against 100).
  The tree builder balances unit and gate branches coarsely
  (`runs/full-7.rst`).
- The clock pin slew at TT is 54.2 ps against 60
  (`u_gj.result[7].value_q[17]_reg`).
- Subbands with a layer 36 to 40 dB down, which release 1.2 failed and
  ECO 1's pivot floor passes (G5), carry output errors of up to 2.0e-1,
  above the 1.1e-1 that release 1.2 lets through. The cause is a bit of the
  open group lost when the first rebalancing shift halves an odd
  difference, which the floor does not change (design review, E1). Beyond
  about 42 dB subbands still fail.
- Release 1.5, the power recovery, is not signed off, and no build of the
  current flow has reached its views and sign-off. Run lp-6, with the
  current tree, reached the slew stage (`runs/lp-6.rst`). Run lp-3b, the
  flow before the tree's changes from an earlier placement, failed sign-off
  on one clock pin (`inv_fail_reg/CLK`, 70.0 ps at TT against 60) and on
  `rebuilt` (`runs/lp-3b.rst`). Run lp-2 failed the slew limit on one net
  on release 1.3's function. The committed views of `views/lp/` are
  lp-2's.
- Release 1.5 misses three of its own targets, listed in `signoff/pending`:
  hold buffers (1,895 after global route in lp-6 against 1,778),
  the delay-chain limit (a chain of 18 in lp-3b against two cells) and, as
  before, the insertion and spread aims (459.6 and 166.2 ps in lp-2, a
  spread of 188.0 ps in lp-3b). The wider spread of the BUFx6f tree is the
  cause of the extra hold buffers.
- The leaf-gate test of the power recovery's gate retaps reads a gate's
  direct sinks only, so in lp-2 the unit gates of `u_readout1` and
  `u_readout2` moved with their output gates, and the port register taps
  made up the difference (`runs/lp-2.rst`).
- DRC on release 1.5's database has drawn 209 of the die's 399 windows in
  four draws, with no violation (`runs/lp-2.rst`).
- Four mutants survive with no test at the ports found for them
  (verification notes, Surviving mutants). The draw of full-17 left three
  of them (9, 18 and 28) and caught every control mutant.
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
| `signoff/` | sign-off configurations of release 1.4.2 (`nannygai.toml`) and release 1.5 (`nannygai_lp.toml`), ECO 1's of release 1.3 (run at commit 6dd1dbd), locked limits, pending list |
| `eco/` | ECO 1 of release 1.3: the patch of RTL, model, generator and vectors and the ECO's design description, which `make` uses at commit 6dd1dbd; the sources now carry the patch |
| `lp/` | release 1.5's design description for sign-off, and the single-gate-level patch of trials cts-20 to cts-23 |
| `doc/` | specification, interface, floorplan, constraints, verification, review, accuracy, integration |
| `views/` | abstract LEF and Liberty models at SS and FF of release 1.4.2, written by `make views` in run full-17 (release 1.4.1's at commit 4d95fb7, release 1.4's at commit d195252); release 1.3's in `views/eco1/`; release 1.5's (run lp-2, not signed off) in `views/lp/` |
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
database. It then copies the sources for release 1.5 (`make lp-src`) and
runs `signoff run signoff/nannygai_lp.toml --only lock,design,bench`. It
took 12 minutes with the default of 4 threads before release 1.5's checks,
which add about a minute. `.ci/run` installs what it needs and runs it.

## Building

```
make flow                       # synthesis to final.gds in build/nannygai
make views                      # SPEF, abstract LEF, netlist, Liberty at SS, TT and FF, SDC
make -k -j2 signoff             # both levels: the flow, the views, signoff run and the own checks
make check-floorplan            # L utilization, notch, pins, macros, layers, scan (placed)
make check-final check-scan check-clock-tree check-power check-four-state
```

`make signoff` builds and signs off both levels that `signoff/` configures,
`nannygai` in `build/nannygai` and `nannygai-lp` in `build/nannygai_lp`,
and runs each level's own checks. With `-j2` the two builds run side by
side, and with `-k` a level whose flow stops leaves the other to run to its
verdict. `make base-signoff` and `make lp-signoff` run one level each.

`LANES` (default 2), `THREADS` (default 6) and `ROUTE_THREADS` (default 8)
are make variables, and the release is built at the default counts. A
stage is rerun when the content of its inputs or settings changes, the
thread counts among them. Global routing's repair gives other results at
other thread counts. Detailed placement runs without its mirror
optimization, which broke ties in the order of heap addresses and so
mirrored one cell of about 32,000 differently from run to run; three place
stages of the same inputs in different folders gave the same placement.
The stages are synthesis, floorplan, placement, clock tree, global and
detailed routing, the ECO stage (timing and slew repair on the extracted
database, with the clock gate resize of late port registers), the slew
stage (nets that the ECO stage's route left over 300 ps, and a hold buffer
ahead of each endpoint that it left under 0 ps of hold, then once more the
nets that its own route left over 300 ps), the setup stage
(threshold swaps alone on the slew stage's routed database: setup, and the
clock branch of a gate whose port registers are more than 40 ps late),
final and GDS. The power recovery level runs global routing's setup
repair without buffer removal, and the setup stage and then its threshold
recovery before the final stage.
On 6 threads, with 8 for routing and beside the power recovery level's
build, run full-17 took 92 minutes from synthesis to detailed routing
(global routing 39, detailed routing 26), 32 minutes for the ECO stage,
56 for the slew stage's two rounds, 2 for the setup stage and 42 for the
sign-off run at the default `SIGNOFF_CORES=4`, with peaks of 16 to 18 GB
in the routing stages.
`make pictures` draws `runs/placement.png`, `runs/layout.png` and
`runs/clock_network.png` from the final database. Release 1.5 builds in
`build/nannygai_lp` with `make lp-gds`, `make lp-views` and
`make lp-signoff` (any base target as `lp-TARGET`, its pictures under
`runs/lp/`).

Releases 1.2 and 1.3 are rebuilt from commit 6dd1dbd, where `make signoff`
builds release 1.2 and then ECO 1 on its database (3 h 50 min on 6 threads,
with 8 for routing, in run full-13). `make eco1-picture` at that commit
draws `runs/eco1.png`, and `make eco1-clock-picture` at commit 0e0723e
draws release 1.3's clock network (`runs/lp/clock_network_release13.png`).
