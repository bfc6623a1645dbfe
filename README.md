# Heze-CFU

Heze-CFU is the strip cluster and micro-TPC fit unit of a gaseous-detector readout ASIC. It stores the
zero-suppressed hits of 384 strips from three digitizers per trigger window, walks every closed window in strip
order, merges adjacent strips into clusters with a charge centroid, fits a charge-weighted straight line to the
drift heights of each cluster with up to two outlier rejections, and sends 64-bit records to the serializer.
Configuration and status go through an APB port on its own clock. It is one flat block, `heze_cfu`, in IHP
SG13G2 at 140 MHz, with eight two-port 256x32 SRAMs, full scan and clock gating. It comes in two revisions: the
base revision for the engineering run, and a metal-only respin for the production run that changes the gap rule
of the cluster former and adds a sticky bit to `FIT_STATUS`. A derivative, `heze_cfu_dual`, carries two fit
engines and the production function for one eight-strip cluster every 40 cycles, in an outline of its own
(release 1.1). Its release 1.2 cuts the clock and register power and sizes the dispatcher's strip buffer so that
clusters of every size come at the engine time divided by the engine count.

![Routed base layout, made by make routed-picture](runs/routed.png) ![Spare groups, used ones in red, made by make spare-map](runs/spare_map.png)

![Routed derivative, made by make dual-pictures](runs/dual_routed.png)

Both revisions and the derivative's releases 1.1 and 1.2 are signed off (release 1.1 with two project targets
open, see Release 1.1). Run R08 (`make signoff` from a clean checkout, record
`runs/r08_second_eco_round.rst`) built both, and `signoff run --release` on its layouts gives SIGNOFF PASS for
each (release 1.0, below). The respin is frozen to the base as a metal-only change (no cell added,
removed, resized or moved), proved equivalent to the patched RTL, and the layer comparison of the two GDS finds
no change below Metal1. The project's own scripts pass on both layouts.

## Targets and results

Measured figures name the run (records in `runs/`) and the commit that made them. R08 is `make signoff` from a
clean checkout at commit 9644268; the release runs followed at 9a2c669, which only empties the pending list.
R08 built the same layout as R07 up to the ECO stage, figure for figure. Run R10, `make signoff` from a clean
checkout at commit 83761d7 beside the derivative's run, rebuilt both revisions with R08's figures, SIGNOFF PASS
for each and the layer comparison passing (record `runs/r10_release_rebuild.rst`), and `runs/signoff.csv` was
renewed with `--record` on its layouts.

### Base revision

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 140 MHz (7.142 ns) at the slow corner, 0.21 ns setup uncertainty, 5% derate | setup slack +0.111 ns, project margin +0.05 ns met | R08 |
| hold | 50 ps uncertainty, slow and fast corners | +0.056 ns at the fast corner, project margin +0.03 ns met | R08 |
| APB clock | 40 MHz, 0.8 ns uncertainty, asynchronous | met | R08 |
| merge loop slack | at least 0.6 ns | 4.171 ns, routed (`make check-timing-routed`) | R08 |
| cells | about 33,000 (ceiling 66,000) | 31,850 logic cells with `FIT_ENGINES` = 1 (33,613 with buffers and ties) | R01, R08 |
| throughput | cluster interval x engines at most 80 cycles | 68 x 1 = 68 | bench workload run, R08 |
| fit engine occupancy | at most 72 cycles for eight strips, two refits | 67 by the schedule, 68 at the ports | R01 |
| centroid latency | at most 22 cycles | 18 by construction | plan |
| clock insertion | at most 2.7 ns at every corner | 2.437 ns slow, 1.569 ns typical, 1.090 ns fast (own script) | R08 |
| clock skew | at most 0.6 ns over every flop and macro clock pin | 0.306 ns slow, 0.192 ns typical, 0.126 ns fast (own script) | R08 |
| port registers | within 0.3 ns of the mean arrival | within 0.185 ns (own script, slow) | R08 |
| outline | 1.6:1, 52% starting utilization; frozen die area 2,720,000 to 2,722,000 um2 (goal `die_area_um2`) | 2086.56 x 1304.10 um die (2,721,083 um2), 1.6, 0.5200 | R08 |
| pin edges | hits top, records right, trigger and APB left, clk at the lower-left corner | as specified, clk 15.1 um from the corner | R08 (`make check-floorplan`) |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as specified | R08 |
| IR drop | at most 3% per rail | 0.098% at 36.1 mW | R08 |
| spare cells | about 2% of cell area, every cell within 100 um | 2.04%, farthest cell 92.8 um (placed) | R08 |
| scan | full scan, chains by domain | 7,309 scan flops, 8 chains of 903 or 904 on `clk`, 1 of 79 on `pclk`, shifted in simulation | R08 |
| DRC, LVS | clean | DRC no marker (without the density rules, which the chip's fill must meet), LVS clean | R08 |
| slew, capacitance | Liberty limits at every corner | no pin over | R08 |
| clock slew | at most 0.15 ns at the typical corner on every clock-tree pin | 0.120 ns (own script) | R08 |

### Respin

| target | specification | measured | run |
| --- | --- | --- | --- |
| function | the two changes, proved against the patched RTL | equivalence with the patched RTL's netlist passes (6 of 6); bench on the patched RTL 16 of 16, with the respin run `test=respin` | R08 |
| metal only | no cell added, removed, resized or moved; nothing changed below Metal1 | frozen check 11 of 11 (goals of 0 cells added, removed, resized and moved); layer comparison: nothing below Metal1, Metal1 to Metal5 and Via1 to Via4 changed | R08 |
| change size | each change under 30 gates, from spare cells | gap rule 3 gates, sticky bit 6 gates (groups 133 and 134) | R08 |
| core clock | as the base | setup slack +0.111 ns | R08 |
| hold | as the base | +0.056 ns at the fast corner | R08 |
| DRC, LVS, IR drop, slew | as the base | DRC no marker (density rules not run), LVS clean, 0.098% IR drop, no pin over a limit; 21 nets changed, 28 routed again | R08 |
| own scripts | scan shift, four-state reset, clock report, floorplan check | all pass; scan 9 chains of 7,309 flops, insertion 2.437 ns slow | R08 |

### Dual-engine derivative

`heze_cfu_dual`, configuration `signoff/heze_cfu_dual.toml` with the specification's limits
`signoff/heze_cfu_dual.limits.toml`. Release 1.1's figures come from run R12, `make signoff-dual` from a clean
checkout at commit ba9166b, brought to 5c3d5f1 for the ECO stage's extra sizing rounds (record
`runs/r12_dual_signoff.rst`). Release 1.2's come from run R21, `make signoff-dual` from a clean checkout at
commit 045b166 (record `runs/r21_dual_release.rst`), and its sign-off figures from the `--record` run on that
layout.

| target | specification | release 1.1 (R12) | release 1.2 (R21, 045b166) |
| --- | --- | --- | --- |
| clock network power | at most 22.8 mW (15% under R12), typical corner, the workload | 26.80 mW | 13.96 mW |
| total power | at most 51.0 mW (8% under R12) | 55.41 mW | 39.07 mW |
| energy per cluster | | 14.44 nJ (3,465 nJ over 240 cluster records) | 10.18 nJ (2,443 nJ) |
| throughput | one eight-strip cluster with two refits every 40 cycles, two engines | 33.86 cycles, 2 engines | 33.86 cycles, 2 engines |
| throughput of long clusters | the engine time divided by the engine count | 34.04 cycles for 16 strips without rejection, one engine's 47 divided by 2 not met | 23.37 cycles in the bench's slot run; 23.50 for 16 strips, and every size from 1 to 16 at 1 to 3 engines at its bound (`make dual-pace`, the load bus limits 16 strips at three engines to 17.03) |
| function | the production revision's, with two engines | bench 16 of 16 on the derivative's sources, with its own cases | bench 16 of 16; the probe also sees both engines blocked by a full queue in long stretches of `rec_ready` low (`make dual-probe`) |
| cells | at most 108,000 | 47,003 logic cells at synthesis; 74,579 placed, 1,335,598 um2 | 50,330 cells at synthesis (sign-off's count, R12: 49,536); 74,623 placed, 1,298,904 um2 |
| core clock | 140 MHz at the slow corner, 0.21 ns uncertainty, 5% derate | setup slack +0.001 ns (sign-off); project margin +0.05 ns not met | setup slack +0.075 ns (sign-off); project margin met |
| hold | 50 ps, slow and fast | +0.057 ns at the fast corner | +0.056 ns at the fast corner |
| merge loop slack | at least 0.6 ns | 3.651 ns, routed | 3.766 ns, routed |
| clock insertion | at most 2.7 ns at every corner | 2.689, 1.732, 1.195 ns (slow, typical, fast; own script) | 2.585, 1.654, 1.145 ns |
| clock skew | at most 0.6 ns | 0.405, 0.271, 0.184 ns | 0.437, 0.293, 0.220 ns |
| port registers | within 0.3 ns of the mean | within 0.119 ns (slow) | within 0.098 ns |
| clock slew | at most 0.15 ns at the typical corner on every clock-tree pin | 0.152 ns on one pin of 17,491, not met | worst 0.147 ns at the typical corner (0.189 ns slow) |
| clock fanout | at most 8 (the kit's Liberty) | met | met |
| outline | 1.6:1, 52% starting utilization; frozen die, 3,180,000 to 3,182,000 um2 | 2256.00 x 1409.94 um, 1.6001, 0.5187 | the frozen die, 0.5275 starting utilization |
| IR drop | at most 3% per rail | 0.096% | 0.084% (VSS, 1.01 mV) |
| spare cells | about 2% of cell area, every cell within 100 um | 181 groups, 1.97%, 86.8 um | 181 groups, 1.91%, 86.4 um (placed) |
| scan | full scan, balanced chains | 8 of 1,146 or 1,147 on `clk`, 1 of 79 | 8 of 1,215 or 1,216 on `clk`, 1 of 79, shifted in simulation |
| four-state reset | no control output unknown after reset | passes | passes on the final netlist |
| DRC, LVS, layers, pins | clean, as the base | clean, as specified | DRC no marker (density rules not run), LVS clean, as specified |

Power at the typical corner on the workload (sign-off, mW). The macro figure rests on the SRAM's typical view as
the timer reads it: it multiplies the duties of each port's memory, write and read enables as if independent,
where the wrapper drives them from one signal. Counted by access, the macros draw about 2.1 mW in R12 and in
R21 (plan, Clock and register power), so the macro figures are estimates.

| | clock network | sequential | combinational | macros (estimate) | total |
| --- | --- | --- | --- | --- | --- |
| base, release 1.0 (R15) | 18.39 | 12.58 | 5.08 | 0.08 | 36.13 |
| derivative, release 1.1 (R12) | 26.80 | 18.09 | 10.35 | 0.18 | 55.41 |
| derivative, release 1.2 (R21) | 13.96 | 14.83 | 10.10 | 0.18 | 39.07 |

## Release 1.0

Release 1.0 is commit 9a2c669 with the layouts of run R08, the `make signoff` of commit 9644268 from a clean
checkout (9a2c669 only empties `signoff/pending`). In that run both sign-offs failed only on the pending rows of
R07's setup miss, which nothing failed under any more. `signoff run signoff/heze_cfu.toml --release` and
`signoff run signoff/heze_cfu_eco.toml --release` on R08's layouts at 9a2c669 gave

    SIGNOFF PASS heze_cfu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS heze_cfu_eco: 31 passed; not applicable: rebuilt, levels, faults

Run R09, `make signoff` from a clean checkout at 9a2c669 itself, ended without a failure: SIGNOFF PASS for both
revisions, the layer comparison and every own check passing, with R08's figures. The release runs leave out the kit's extra DRC rules for a design of over 10,000 cells; R08's two sign-offs ran
them without a marker. The density rules are not run (see Open). The views of both revisions are written by
`make handoff` and `make handoff REVISION=respin`, and `doc/integration.rst` gives the integration notes.

## Release 1.1

Release 1.1 adds the dual-engine derivative beside the two revisions of release 1.0, which stay as they are.
It is commit 205a543 with the derivative's layout of run R12 (record `runs/r12_dual_signoff.rst`). Sign-off of that
layout gives

    SIGNOFF PASS heze_cfu_dual: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

in the `--record` run that wrote the derivative's rows of `runs/signoff.csv`. The first sign-off of the run
passed every check but `record`, which had no row yet. Two project targets of the derivative are not met and
stand in `signoff/pending`: the setup margin of +0.05 ns (+0.001 ns) and the clock slew on one clock-tree pin
at the typical corner (0.152 ns against 0.15 ns). `signoff run --release` was not run on the derivative. Its
views are written by `make dual-handoff`, and `doc/integration.rst` (Dual-engine derivative) gives what differs
for integration. Release 1.0 rebuilt from a clean checkout in run R10 with its figures.

## Release 1.2

Release 1.2 carries the derivative with its clock and register power cut at the cause and its dispatcher's
strip buffer sized for the engine count. Release 1.0 is unchanged. Release 1.2 is commit 7911907 with the
derivative's layout of run R21, `make signoff-dual` from a clean checkout at commit 045b166 (record
`runs/r21_dual_release.rst`). The commits after 045b166 up to 7911907 only empty `signoff/pending`, commit the
rows of `runs/signoff.csv` and update documents and pictures. The `--record` run on R21's layout, which wrote the
derivative's rows of `runs/signoff.csv`, gave

    SIGNOFF PASS heze_cfu_dual: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The sign-off inside `make signoff-dual` passed the same 28 checks and failed only on `record`, since the
checkout still held release 1.1's rows, as in R12. `signoff run signoff/heze_cfu_dual.toml --release` at
7911907 on R21's layout gave

    SIGNOFF PASS heze_cfu_dual: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run leaves out the kit's extra DRC rules for a design of over 10,000 cells. R21's two other
sign-offs ran them without a marker.

The power changes are in the plan (Dual-engine derivative note, Clock and register power), with the breakdown of
R12's power that chose them, and the buffer's depth is derived in the derivative's cluster notes (section Strip
buffer depth). Record R13 has the trials at the tree, records R14 and R18 the clean runs that did not close, and
record R21 also the first placements of the deeper buffer (run R19). Its views are written by `make
dual-handoff`, and `doc/integration.rst` (Dual-engine derivative) gives what changes for integration.
Release 1.0 rebuilt whole from a clean checkout at commit 496c4b8 on this machine (run R22, `make signoff
NUM_CORES=8`, about 3 h 50 min, record `runs/r22_release_rebuild.rst`): SIGNOFF PASS for the base revision (29
passed) and the respin (30 passed), every figure equal to its committed row, with R08's figures; the layer
comparison and the spare map passed and came out as committed. Run R20 at 555b08d had signed off the base alone
(record `runs/r20_release_rebuild.rst`).

## What is closed and what is open

Closed: the specification and interface notes, the review table, the reference model and its cases, the full
RTL at the planned size, the self-checking bench, coverage and mutants in CI, the constraints for both modes, the
flow to GDS with keep-outs between the macros, capture registers at their SRAM pins and copies of two
high-fanout registers, the ECO stage on the routed database with a second round that sizes against the routed
wires, the project margins of +0.05 ns setup and +0.03 ns hold, the metal-only respin as patches and an ECO
script on the base's final database, the layer comparison, the spare map, the hand-off views and integration
notes for both revisions, and release 1.0. For the derivative: its sources as patches, its cases and probe, its
plan and the plan's review, the fenced placement of its engines, the split centre trunk, its flow to GDS and
sign-off, its hand-off views and integration notes. For release 1.2: the power breakdown of R12 by clock-network
class, the plan's changes and their review (P1 to P9), the resized early trees, small balance stages ahead of the
trees' drivers and gates, the centre groups in halves, the moved gates, the 23 new clock gates with their bench,
mutant and equivalence runs, the copies and early launch of the operand selects within the fanout limit, the
frozen outline, the stall case with its probe check, the strip buffer of 40 entries (48 with three engines) with
the bench's pace check of 16-strip clusters and `make dual-pace` for one to three engines, the copies of
`strip_read`, and release 1.2 itself.

Open:

- Derivative: the ECO stage made 1 resized root of a tree the strongest buffer in R21 (25 in R18, 23 in R14),
  since its routed wire came out longer than placement estimated; such a tree then arrives earlier than its
  padding assumed (review case P4).
- Derivative: the worst clock-tree pin at the typical corner is 0.147 ns in R21, 0.003 ns under the limit.
- Derivative: the macros' power is the timer's reading of the SRAM's typical view, about a tenth of what the
  accesses draw (plan, Clock and register power).
- Derivative: the stall check of the probe needs three of the qualifying stretches of `dual_stall` and may fail on
  a timing change with back-pressure still working; sign-off's bench plays no case with `rec_ready` low for long,
  since the bench allows 12 runs (testbench notes).

- The routed repair still buffers 55 nets, none of them over a limit before it: capture-register outputs (0.23
  to 0.36 pF of channel wire from an `sg13g2_sdfrbpq_1`) and SRAM inputs at 75 to 80% of the slew limit, which
  the stage's 75% threshold catches. The detour class that it was written for is gone (no routed net over three
  times its Steiner length). Capture registers of drive strength 2 cut the count to 23 in trial P4-a (R08
  record), but left a setup miss that the sizing-only second round cannot mend, so they were not adopted.
- DRC runs without the kit's density rules, which the block cannot meet without the chip's metal fill (plan,
  Metal density; integration notes).

## Tools

The project needs the sign-off command `signoff` (its checks are the project's sign-off; only SIGNOFF PASS counts),
OpenROAD-flow-scripts with OpenROAD and Yosys (with the built-in slang front end), Verilator 5, Icarus Verilog,
KLayout, Python 3.11 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

The test command, which CI runs from a clean checkout (`.ci/run`):

    make test

It checks that the generated cases are current and makes the patched copies, then runs three parts side by side:
signoff's lock, design, bench, coverage and mutants checks and the design and bench checks of the respin on the
patched RTL (`make eco-function`); the flow through placement with its checks (placement legality, constraints,
floorplan and scan targets, timing), the checks that must fail on bad inputs, the early sign-off run on the placed
database, the four-state reset simulation and the scan shift simulation; and the derivative's design and bench
checks (`make dual-function`), its probe and the probe's bad input (`make dual-probe dual-probe-bad`), its pace
check for one to three engines and its bad input (`make dual-pace dual-pace-bad`) and its early run on its
synthesized netlist (`make dual-early`). At commit 496c4b8 it took 23 minutes (1,385 s) from a clean checkout with
an empty HOME, beside run R22 at 8 threads. At commit 555b08d it took 21 minutes (1,281 s) beside runs R19 and
R20, which held 12 of the machine's 15 cores; in the derivative's part the pace check took 6 minutes (377 s) and
its bad input 3 minutes (164 s).

The flow stages are also targets of their own: `make synth`, `make floorplan`, `make place`, then `make backend`
(clock tree, global and detailed route, the ECO stage on the routed database, GDS, copied to
`build/heze_cfu/final.odb` and `final.gds`), `make clock-report` and `make handoff`. The respin is made by
`make eco-source` (the patched sources under `build/eco/src`) and `make respin` (synthesis of the patched RTL and
the ECO on the base's final database, copied to `build/heze_cfu_eco`). `make signoff` runs all of these from a
clean checkout, the project's own scripts on both layouts, both sign-offs, `make gds-compare` and
`make spare-map`. `make signoff-from-eco` does the same from the base's routed database.

The derivative has targets of its own: `make dual-source` (its patched sources under `build/dual/src`),
`make dual-function`, `make dual-probe`, `make dual-pace`, `make dual-synth`, `make dual-place`, `make dual-backend`,
`make dual-handoff` (its views under `build/heze_cfu_dual/views`), `make dual-pictures`, and
`make signoff-dual`, which builds it from a clean checkout to GDS in `build/dual/flow`, runs the project's own
checks on it and its sign-off. `make dual-run TARGET=...` runs any base target on the derivative's folders, for
example `make dual-run TARGET=power-estimate POWER_STAGE=4_cts`, the flow's power estimate of a stage with the
workload's activity from a sign-off run and its breakdown by clock-network class (`POWER_INSTANCES` takes
sign-off's own figures instead).

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `heze_cfu.sv` is the top |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `eco/` | the respin's changes as patches, their make fragment, and the gate-level patch of spare cells |
| `dual/` | the derivative's changes as patches (engine count, bench runs, model and cases, notes) and its make fragments |
| `tests/` | own checks (reset, scan shift, floorplan and layer-comparison failures, hand-off SDC, the derivative's probe and pace) and their inputs |
| `constraints/` | SDC for the `func` and `shift` modes and the flow |
| `flow/` | flow settings, hook scripts and the respin's ECO stage |
| `signoff/` | sign-off configurations of both revisions and the specification's limits |
| `doc/` | plan, interface, integration notes, design review, unit notes, test plan |
| `runs/` | run table and records, layout pictures, spare map, layer comparison |
