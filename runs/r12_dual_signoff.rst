R12: the derivative from a clean checkout to sign-off
======================================================

``make signoff-dual NUM_CORES=8`` ran in a fresh clone with an empty build folder at commit ba9166b, beside run
R10 (``make signoff`` of release 1.0 at 4 threads) and, later, the CI run. Synthesis, floorplan and placement
came out as in trial D-P6 of record R11, figure for figure (placement repair +0.107 ns, 164 buffers from
``repair_design``), and the tree as in trial D-C2 (2.776 ns at the tree, 582 balance buffers).

Global route and routing
------------------------

Global routing ended with no overflow (``0 / 0 / 0``, 5.84 m of wire) and the repair after it at +0.052 ns setup
and +0.100 ns hold. Detailed routing ended without a violation and with no antenna fault.

The ECO stage
-------------

.. list-table::
   :header-rows: 1

   * - round
     - what it changed
     - setup, slow (flow's extraction)
     - hold, fast
   * - before the stage
     - 6 slew violations, at SRAM data inputs behind hold buffers
     - -0.234 ns
     - -0.071 ns
   * - repair
     - 28 nets buffered at 75% of a limit (14 for slew, 14 for capacitance), 186 nets changed
     - -0.121 ns
     - +0.030 ns
   * - size
     - 13 cells sized up, 43 nets changed
     - -0.011 ns
     - +0.040 ns
   * - resize, round 1
     - 2 cells sized up, 13 nets changed
     - +0.001 ns
     - +0.030 ns
   * - resize, round 2
     - no cell found to size up
     - +0.001 ns
     - +0.030 ns

The routed repair buffered 28 nets, against 55 in the base (R08 and R10). With ``repair_design`` at 75% of each
limit before routing, 12 of the 28 are capture-register outputs at 0.23 to 0.30 pF of channel wire and 14 are
SRAM data inputs whose hold buffers routing left with slow edges (up to 0.98 ns against 0.595 ns); the base's
list had 29 and 7 of these.

The size round ended at -0.011 ns, under the project margin of +0.05 ns, on the path from engine 1's ``op_d``
through eleven XOR levels of multiplier B's partial products::

    g_engine[1].u_engine.op_d$_DFF_PN0_/CLK        2.603 ns (centre middle east flop tap, 7 balance buffers)
    g_engine[1].u_engine.op_d$_DFF_PN0_/Q          sg13g2_sdfrbpq_2   0.497 ns
    _45074_ .. place26854                          or3, buf, a221oi, buf, mux2, buf, and2, buf   2.293 ns
    _69659_ .. place22901                          a22oi, 10 xor2/xnor2, nor2, nor2, buf   3.633 ns
    u_multiplier_b.product_carry[32]$_DFF_P_/CLK   2.345 ns (pocket gate tap)

The capture clock arrives 0.26 ns before the launch clock. The ECO stage therefore got a rule for such a case
(commit 5c3d5f1): while the size round leaves the worst setup slack of its own extraction under the project
margin, it runs again on its own result, at most twice. The base's size round ends at +0.111 ns, so its layout is
unchanged. In this run the clone was brought to 5c3d5f1 after the size round, and ``make eco-resize``, ``finish``,
``gds``, ``layout`` and ``signoff-dual-tail`` ran on its database (the stages before the ECO stage are the same
at both commits). The first extra round reached +0.001 ns and the second found nothing left to size, so the
project margin is missed by 0.049 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan``
     - 25 of 25 items: outline 0.5187 and 1.6001, pins, keep-outs, 181 spare groups (1.97%, farthest cell
       86.8 um), chains of 1,146 or 1,147 and 79, 187 capture registers within 60 um of their pins
   * - ``make check-timing-routed``
     - setup +0.001 ns in the flow's extraction, merge loop 3.651 ns, merge input 3.018 ns
   * - ``make clock-report``
     - insertion 2.689, 1.732 and 1.195 ns and skew 0.405, 0.271 and 0.184 ns at the slow, typical and fast
       corners; port registers within 0.119 ns of the mean; no clock net over a fanout of 8. At the typical
       corner one clock-tree pin of 17,491 reads 0.152 ns, over 0.15 ns, in both modes
       (``clock_tap_centre_lower_east_flops/A``: the centre group buffer's branch to a tap at its sinks'
       centroid, 0.211 ns at the slow corner). The target passed in this run, because it printed FAIL and
       returned 0; since the next commit it fails on such a report.
   * - ``make detour-report``
     - 2 routed two- and three-pin nets over three times their Steiner length (worst 3.44, a tie net beside
       bank 2), 6 over twice (base: 0 and 3)
   * - ``make check-scan``, ``check-scan-bad``
     - 9 chains of 9,248 flops shifted exactly; the netlist with two scan inputs swapped fails on 2 chains
   * - ``make check-xreset``
     - failed in the run: ``rec_valid`` unknown from 1,207 ns, 20 errors, while the derivative's RTL passed.
       See below.
   * - ``make dual-handoff``
     - views written, both SDC files read alone without a warning or an unconstrained endpoint, and the bad
       inputs fail as they must

Four-state reset simulation
---------------------------

In a dump of the failing netlist run, the first register to go wrong was the scanner's ``close_slot``. It takes
``trig_slot`` every cycle, and ``queue_slot`` takes ``close_slot`` one cycle after an accepted close. The bench
makes ``trig_slot`` unknown 1 ns after the close's edge, so ``close_slot`` is unknown from the next edge, and
``queue_slot`` took that unknown at the same edge. From there the scan read every bank at an unknown address,
and the unknowns reached ``divide_valid`` (1,168 ns), the dispatcher's clock gates and ``rec_valid``.

The kit's flop models switch Q with no delay. A flop on a clock branch of fewer buffers therefore updates before
a flop on a deeper branch samples it, a race that no layout has, since sign-off times hold. Bisected on the
derivative's databases, the placed netlist passed and the netlist after the tree failed. The derivative's tree
puts up to seven balance buffers on some branches and none on others. With a copy of the kit's models whose flops
give Q 50 ps after the clock edge (Icarus with ``-gspecify``), the derivative's final netlist, its netlist after
the tree and the base's final netlist of R10 all pass. ``tests/reset_xcheck/run.py`` now runs every netlist so,
with the copy made in its work folder. Run that way on R12's final netlist, it passed (12 records, no
control output unknown). The RTL run and its bad-input case are unchanged.

Sign-off
--------

``signoff run signoff/heze_cfu_dual.toml -j 8`` passed every check but ``record``, which has no row for the
derivative until a run with ``--record``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed, 2459 s
    PASS  goals        3 of 3 items passed
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for heze_cfu_dual: run once with --record, and commit it
    SIGNOFF FAIL heze_cfu_dual (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/heze_cfu_dual.toml --record -j 12`` then ran on the same layout and wrote the
derivative's rows of ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 2266 s
    SIGNOFF PASS heze_cfu_dual: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check of the derivative's sign-off passes on R12's layout. ``signoff run --release`` was not run on it.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base (R10)
     - derivative (R12)
   * - setup slack, slow corner
     - +0.111 ns
     - +0.001 ns
   * - hold slack, fast corner
     - +0.056 ns
     - +0.057 ns
   * - mean ``clk`` arrival, slow
     - 2.208 ns
     - 2.413 ns
   * - power, typical, on the workload
     - 36.13 mW
     - 55.41 mW
   * - clock network, sequential, combinational, macros
     - 18.39, 12.58, 5.08, 0.08 mW
     - 26.80, 18.09, 10.35, 0.18 mW
   * - IR drop
     - 0.098%
     - 0.096%
   * - cell area, placed cells
     - 966,389 um2
     - 1,335,598 um2, 74,579 cells
   * - wire
     - 2.817 m
     - 4.419 m

The derivative is 1.53 times the base's power, as its clock network reaches 1.27 times the flops through the
longer tree and its logic doubles the engines. Not met: the project margin of +0.05 ns of setup slack (missed by
0.049 ns) and the clock slew on one pin at the typical corner (0.152 ns). The DRC ran without the density rules, as for the base.
