R07: keep-outs between the macros, register copies, and the metal-only respin
==============================================================================

R06 passed sign-off, but its routed repair buffered 45 nets that ran round a macro, and it kept only 0.010 ns of
setup slack for a respin that can neither move nor resize a cell. This run is ``make signoff`` in a fresh clone
with an empty build folder, at 4 threads, at commit e18324f: keep-outs and capture registers in the placement,
copies of two registers, and sizing in the ECO stage. The base sign-off and the respin followed at commits
0ade113 and 4ed97e5, which change only what runs after the base layout (see Course of the run).

Placement trials
----------------

The trials ran the same scripts from R06's floorplan in folders of their own.

* P3-a: soft blockages at 35% placer density over the bank channels, 50% over channel D, the pocket closed but
  for a 150 um strip at its mouth, density 0.66, capture registers beside their SRAM pins. The global placer filled
  the bank channels with the scanner's read multiplexer, the cells most strongly pulled there, and read data of
  banks 2 and 5 ran through channel A (0.37 pF on one capture register). After routing: 15 slew and 16
  capacitance misses, setup -0.131 ns; the ECO stage left setup at -0.045 and hold at -0.031 ns.
* P3-b: the bank channels at 0% and density 0.70. The global placer could not reach its routing target, and the
  repair after it ended at -4.99 ns. Stopped at placement.
* P3-c: the bank channels at 0%, the pocket's strip widened to 300 um, density 0.66. Nets whose pins lie on both
  sides of a macro fell from 155 (R06's placement) and 128 (P3-a) to 35. Stopped after global routing, once
  the register copies were added on top of it.
* P3-eco: the ECO stage's sizing on R06's routed database took setup from 0.008 to 0.075 ns before routing, in
  the flow's extraction.

The worst paths of R06 started at ``g_engine[0].u_engine.a2_accumulate`` (58 loads) and
``u_dispatcher.order_read[0]`` (109 loads) and crossed four levels of buffers (0.87 ns). R07 copies both after
the first global placement, at most 20 loads a copy (7 copies), before the scan chains are stitched.

Results of the base revision
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R06
     - R07
   * - nets across a macro at placement (own count)
     - 155
     - 53
   * - setup after repair at global route
     - -0.108 ns
     - +0.046 ns
   * - global route overflow
     - 0
     - 0
   * - routed nets over 2 / 3 times their Steiner length (two and three pins, ``make detour-report``)
     - 49 / 14
     - 3 / 0
   * - worst ratio of routed to Steiner length
     - 4.81
     - 2.44 (a tie cell's net beside an SRAM)
   * - before the ECO stage: slew, capacitance misses, setup, hold
     - 20, 6, +0.008, +0.004 ns
     - 0, 6, -0.173, -0.013 ns
   * - nets buffered by the ECO stage / nets changed
     - 45 / 111
     - 55 / 136
   * - setup at sign-off, slow corner
     - +0.010 ns
     - -0.014 ns (1 of 14,965 endpoints)
   * - hold at sign-off, fast corner
     - +0.064 ns
     - +0.056 ns
   * - merge loop (``make check-timing-routed``)
     - not measured routed
     - 4.171 ns
   * - clock insertion, slow / typical / fast (own script)
     - 2.641 / 1.688 / 1.152 ns
     - 2.437 / 1.569 / 1.090 ns
   * - clock skew, slow / typical / fast
     - 0.384 / 0.249 / 0.163 ns
     - 0.306 / 0.192 / 0.126 ns
   * - port registers from the mean, slow
     - 0.098 ns
     - 0.185 ns
   * - power, IR drop
     - 37.49 mW, 0.094%
     - 36.13 mW, 0.098%
   * - wire length, cell area
     - 2.734 m, 972,642 um2
     - 2.817 m, 966,375 um2

The detour class is gone: no routed net of two or three pins runs three times its Steiner length. The ECO stage
still buffers 55 nets, for another reason. It buffers every net at 75% of a limit, and these are the capture
registers' output nets (0.23 to 0.36 pF of straight wire along a channel from an ``sg13g2_sdfrbpq_1``) and nets
into SRAM inputs at 75 to 80% of the macro's slew limit. None was over a limit before the stage.

Sign-off (``signoff run signoff/heze_cfu.toml -j 4`` in ``make signoff``)::

    FAIL  slack        35 of 36 items passed
      setup/func/slow_1p08V_125C  -0.014277 ns, u_dispatcher.strip_read[2]$_DFFE_PN0P_/Q to
      u_dispatcher.strip_space$_DFF_PN0_/D; 1 of 14965 endpoints miss
    FAIL  record       15 of 18 items passed
    SIGNOFF FAIL heze_cfu (not signed off): 27 passed; failed: slack, record

Every other check passed: DRC (no marker, density rules not run), LVS, electrical, antennas, crossings,
equivalence, gate-level simulation, mutants and IR drop. The record check failed because the figures moved
(power -3.6%, wire length +3.1%, excepted endpoints 488 for 490); ``signoff run --record`` renewed
``runs/signoff.csv``; that run, with the pending row below, ended ``SIGNOFF OPEN heze_cfu (not signed off): 27
passed; open: slack``. The setup miss stands in ``signoff/pending``. Its path leaves the read pointer
``strip_read[2]`` (92 loads) through an inverter and five buffers (2.8 ns at the slow corner). The ECO stage's
sizing stopped at +0.071 ns before routing, and the routing of the changed nets then took 0.085 ns from this path.
Copies of ``strip_read`` were tried at once (trial P3-g: 33 copies of ``strip_read[0..2]``, ``a2_accumulate``
and ``order_read[0]``, at most 20 loads each). Its global route ended at +0.069 ns, but before the ECO stage the
routed layout had 8 slew and 8 capacitance misses and -0.513 ns of setup, worse than R07, and the trial was
stopped there. More copies are therefore not the simple next step; the path needs its buffer tree rebuilt from the
copies' places or sizing that sees the routed wires.

The project's own checks on the base layout passed: the floorplan check (25 items), the merge loop, the clock
script at every corner in both modes, the scan shift through 9 chains of 7,309 flops, the four-state reset
simulation (9 record words with unknown bits [43:42], as in R06), and the hand-off SDC check with its two bad
inputs.

Course of the run
-----------------

* The clean clone at e18324f ran synthesis, placement, the tree, routing, the ECO stage, finish and GDS in 1 hour
  30 minutes. Its own setup item of ``check-timing-routed`` then stopped ``make signoff`` before sign-off.
  Commit fcea67e leaves the routed setup slack to sign-off and lets every own check run before the run fails, and
  ``make signoff-tail`` ran from the finished layout.
* There, the base sign-off failed, and ``make -j2`` stopped before the respin's sign-off. Commit 0ade113 lets
  both sign-offs run, adds the pending row, and copies the spare-use record, which was copied by hand once.
* The respin's first sign-off failed the fanout limit: a spare mux was tied to ``counters_clear``, whose net
  already had its eight loads. Commit 4ed97e5 makes the ECO take a buffer of that net's tree with room. The
  respin was made again from the same base layout, and signed off with ``--record``.
* ``signoff run --record`` on the base ran beside it, from a second clone of 0ade113 on the same build folder.

Respin
------

``make respin`` synthesised the patched RTL and ran the ECO script on the base's final database. It used nine
spare cells of groups 133 (beside the cluster former) and 134 (beside the fit status register), three for the gap
rule and six for the sticky bit, and rerouted 28 nets, the trunk nets included (``6_0_respin_eco.log``)::

    [INFO FLW-9306] respin ECO: u_registers.counters_clear is full, net22979 serves spare_134_mux
    [INFO FLW-9301] respin ECO: spare_134_flop (exhausted_seen) drives scan_chain1_link473: D from respin_seen_next,
      RESET_B from net21077
    [INFO FLW-9305] respin ECO: 9 spare cells used, 28 nets routed again

Its first sign-off failed the fanout limit in all six mode and corner pairs, since the mux had been tied to the
register net of ``counters_clear``, which already had eight loads. With a buffer of that net's tree in its place
(commit 4ed97e5) the respin's sign-off (``signoff run signoff/heze_cfu_eco.toml --record``) gave::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    FAIL  slack        35 of 36 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF FAIL heze_cfu_eco (not signed off): 28 passed; failed: slack

The frozen check found no port, placement, base layer, pin, pin order, outline or clock tree change, the goals
held 0 cells added, removed, resized and moved, and 21 nets were rerouted by its count. Equivalence proved the
layout against the patched RTL's netlist, the spare flop matched to ``exhausted_seen``. The setup miss is the
base's (-0.014 ns, the same endpoint), and stands in ``signoff/pending`` for the respin too. Hold was +0.056 ns,
IR drop 0.098%, power 36.13 mW, DRC without a marker (density rules not run) and LVS clean.

``make gds-compare`` (``runs/gds_compare.txt``) found nothing changed below Metal1 and no device cell moved;
Metal1 to Metal5 and Via1 to Via4 changed (375 polygons on Metal2, 197 on Metal3). ``make spare-map`` wrote
``runs/spare_map.rst`` and ``runs/spare_map.png``. The own scripts passed on the respin's layout: the scan shift
through 9 chains of 7,309 flops, the four-state reset simulation, the clock report at every corner in both modes,
the floorplan check, and the gate-count check with its bad input.

With the pending rows, ``signoff run signoff/heze_cfu_eco.toml`` ended ``SIGNOFF OPEN heze_cfu_eco (not signed
off): 29 passed; open: slack``, and the base's run with ``--record`` ``SIGNOFF OPEN heze_cfu: 27 passed; open:
slack``.

Release
-------

``signoff run ... --release`` on both configurations, at the end of the run::

    SIGNOFF FAIL heze_cfu (not signed off): 28 passed; failed: slack
    SIGNOFF FAIL heze_cfu_eco (not signed off): 29 passed; failed: slack

A release allows nothing open, so the pending setup miss fails it, and release 1.0 is not made.

Not run or not met
------------------

* The setup miss of both revisions, and the project margin of +0.05 ns setup. Hold meets its margin.
* DRC without the density rules (plan, Metal density).
* ``make signoff`` did not run through without a break: it stopped twice on faults of its own orchestration and
  once on the respin's fanout, each fixed in the commits named above and continued from the finished layout.
