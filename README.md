# Heze-CFU

Heze-CFU is the strip cluster and micro-TPC fit unit of a gaseous-detector readout ASIC. It stores the
zero-suppressed hits of 384 strips from three digitizers per trigger window, walks every closed window in strip
order, merges adjacent strips into clusters with a charge centroid, fits a charge-weighted straight line to the
drift heights of each cluster with up to two outlier rejections, and sends 64-bit records to the serializer.
Configuration and status go through an APB port on its own clock. It is one flat block, `heze_cfu`, in IHP
SG13G2 at 140 MHz, with eight two-port 256x32 SRAMs, full scan and clock gating.

![Routed layout, made by make routed-picture](runs/routed.png)

The full sign-off run of record R06 ends in SIGNOFF PASS. It was made by `make signoff` from a clean checkout,
continued from the routed database after a fix to the ECO stage. Setup and hold are met at every corner in both
modes, no pin is over a slew or capacitance limit, and DRC (without the density rules) and LVS are clean. The
project's own scripts pass on the same layout. The clone had no lock folder beside it, so its lock comparison was
not applicable; the same layout in the working checkout passed it along with every other check.

## Targets and results

Measured figures name the run (records in `runs/`) and the commit that made them.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock | 140 MHz (7.142 ns) at the slow corner, 0.21 ns setup uncertainty, 5% derate | setup slack +0.010 ns, TNS 0 (sign-off, extracted) | R06, RTL of 72e9b6c |
| hold | 50 ps uncertainty, slow and fast corners | +0.064 ns at the fast corner (sign-off) | R06, RTL of 72e9b6c |
| APB clock | 40 MHz, 0.8 ns uncertainty, asynchronous | met | R06, RTL of 72e9b6c |
| merge loop slack | at least 0.6 ns | +3.88 ns placed | R02, 6c9d5ba |
| cells | about 33,000 (ceiling 66,000) | 31,850 logic cells with `FIT_ENGINES` = 1 (33,613 with buffers and ties) | R01, R04 |
| throughput | cluster interval x engines at most 80 cycles | 68 x 1 = 68 | bench workload run, R06 |
| fit engine occupancy | at most 72 cycles for eight strips, two refits | 67 by the schedule, 68 at the ports | R01 |
| centroid latency | at most 22 cycles | 18 by construction | plan |
| clock insertion | at most 2.7 ns at every corner | 2.641 ns slow, 1.688 ns typical, 1.152 ns fast (own script, routed) | R06, RTL of 72e9b6c |
| clock skew | at most 0.6 ns over every flop and macro clock pin | 0.384 ns slow, 0.249 ns typical, 0.163 ns fast (own script) | R06, RTL of 72e9b6c |
| port registers | within 0.3 ns of the mean arrival | within 0.098 ns | R06, RTL of 72e9b6c |
| outline | 1.6:1, 52% starting utilization; frozen die area 2,720,000 to 2,722,000 um2 (goal `die_area_um2`) | 2086.56 x 1304.10 um die (2,721,083 um2), 1.6, 0.5200 | R02, R04; die area 2,721,083 um2 read by sign-off in R06 |
| pin edges | hits top, records right, trigger and APB left, clk at the lower-left corner | as specified, clk 15.1 um from the corner | R02 (`make check-floorplan`) |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as specified | R06 |
| IR drop | at most 3% per rail | 0.094% at 37.5 mW (sign-off) | R06, RTL of 72e9b6c |
| spare cells | about 2% of cell area, every cell within 100 um | 2.04%, farthest cell 94.6 um (placed) | R02, 6c9d5ba |
| scan | full scan, chains by domain | 7,302 scan flops, 8 x 902/903 on `clk`, 1 x 79 on `pclk`, shifted in simulation | R02 |
| DRC, LVS | clean | DRC no marker (density rules not run), LVS clean | R06, RTL of 72e9b6c |
| slew, capacitance | Liberty limits at every corner | no pin over (sign-off) | R06, RTL of 72e9b6c |
| clock slew | at most 0.15 ns at the typical corner on every clock-tree pin | 0.128 ns (own script); 70.6 ps at register clock pins (sign-off) | R06, RTL of 72e9b6c |

## RTL freeze

The RTL is frozen at commit 72e9b6c. Its function equals that of commit 6c9d5ba, from which R05's layout was
built: the one commit between them that touched the RTL changed only the first comment line of two files. The R05 sign-off run passed
bench, gatesim, equiv and rtl on it. R06 was built from the frozen RTL itself. From here on, an RTL change needs a reason from a report, a review or a
failing test.

## What is closed and what is open

Closed: the specification and interface notes, the review table, the reference model and its cases, the full
RTL at the planned size, the self-checking bench (eleven runs, 23 s), coverage and mutants in CI, the constraints
for both modes, the flow through placement with its checks, the designed clock trunk, routing to a GDS with no
DRC marker, the repair on the routed database, the full sign-off, and the hand-off views (`make handoff`, with
parasitics scaled to each corner and a timing view written in a session of its own for each corner).

Open: the metal-only revision. The DRC run leaves out the density rules. `make signoff` also ran without a break
from a clean checkout at commit b4f0c5d in 2 hours 2 minutes at 4 threads, and gave SIGNOFF PASS with R06's
figures (record R06). Known weaknesses are listed in `doc/testbench.rst` and
in the run records.

## Tools

The project needs the sign-off command `signoff` (its checks are the project's sign-off; only SIGNOFF PASS counts),
OpenROAD-flow-scripts with OpenROAD and Yosys (with the built-in slang front end), Verilator 5, Icarus Verilog,
KLayout, Python 3.11 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

The test command, which CI runs from a clean checkout (`.ci/run`):

    make test

It checks that the generated cases are current, runs signoff's lock, design, bench, coverage and mutants checks,
takes the flow through placement with its checks (placement legality, constraints, floorplan and scan targets,
timing), runs the checks that must fail on bad inputs, the early sign-off run on the placed database, the
four-state reset simulation and the scan shift simulation. It took 16 minutes from a clean checkout at commit b4f0c5d,
beside a flow run on the same machine, and 12 minutes alone at commit
72e9b6c. The flow stages are also targets of their own: `make synth`, `make floorplan`, `make place`, then
`make backend` (clock tree, global and detailed route, the ECO repair on the routed database, GDS, copied to
`build/heze_cfu/final.odb` and `final.gds`), `make clock-report` and `make handoff`. `make signoff` runs all of
these from a clean checkout, then the floorplan and clock scripts, the scan shift and four-state reset
simulations on the final netlist, and the full sign-off, `signoff run signoff/heze_cfu.toml`.

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `heze_cfu.sv` is the top |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | own checks (reset, scan shift, floorplan check failures) and their inputs |
| `constraints/` | SDC for the `func` and `shift` modes and the flow |
| `flow/` | flow settings and hook scripts |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | plan, interface, design review, unit notes, test plan |
| `runs/` | run table and records |
