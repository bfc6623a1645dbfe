R08: sizing on the routed wires, and the release of both revisions
===================================================================

R07 passed every sign-off check of both revisions but one setup endpoint, -0.014 ns at the slow corner from
``u_dispatcher.strip_read[2]`` to ``strip_space``. The ECO stage's sizing had brought that path to +0.071 ns on
the wires from before the stage, and the routing of the nets that the stage changed then took 0.085 ns from it.
This run adds a second round to the ECO stage, which sizes cells up against the first round's extraction. It is
``make signoff`` in a fresh clone with an empty build folder, at 4 threads, at commit 9644268.

The path
--------

On R07's routed database before the ECO stage, in the flow's extraction at the slow corner, the path ran::

    u_dispatcher.strip_read[2]$_DFFE_PN0P_/Q   sg13g2_sdfrbpq_1   77 fF   0.626 ns
    _39917_/Y                                  sg13g2_inv_1       65 fF   0.552 ns
    place22837 .. place22830                   buf_2, buf_1, buf_2, buf_1, buf_1   2.574 ns
    _32747_ .. _32799_                         nand2, nor2, o21ai, xor2, o21ai, nand4   1.976 ns
    _32800_/Y                                  sg13g2_nor2_1      48 fF   0.788 ns (0.679 ns edge at D)
    slack -0.153 ns

The first round made ``_32800_`` an ``sg13g2_nor2_2`` and stopped at its 0.08 ns margin. Rerouted, the net from
``_32799_`` (``sg13g2_nand4_1``) to it grew from 23 to 33 fF, and that gate's delay from 0.493 to 0.641 ns. The
read pointer's five buffers and its inverter, with 61 to 121 fF each, were left as they were.

Trial E1
--------

The second round (``ECO_STEP = size`` in ``flow/scripts/eco_repair.tcl``) ran on a copy of R07's routed database
and its extraction, in a folder of its own. It found 5 endpoints under 0.1 ns of setup slack, made 4 cells
larger, moved them where the legaliser found room, and routed their 8 nets and the trunk nets again::

    _39917_      sg13g2_inv_1 -> sg13g2_inv_2     (moved 69.7 um: no room beside it)
    place21615   sg13g2_buf_1 -> sg13g2_buf_2
    place23466   sg13g2_buf_4 -> sg13g2_buf_8
    place19144   sg13g2_buf_1 -> sg13g2_buf_2
    [INFO FLW-9201] ECO: 15 nets changed, 7 routed wires removed
    [INFO FLW-9200] ECO sized: 0 slew and 0 capacitance violations, worst setup 0.111 ns, worst hold 0.036 ns

The detailed route ended without a violation after three passes and took 13 minutes with the extraction. The trunk
nets came through whole: the extraction after the round found no driver that reaches its loads only in part.

Trial P4-a: capture registers of drive strength 2
-------------------------------------------------

In R07, 29 of the 55 nets that the first round buffered were outputs of the SRAM capture registers: placed beside
their SRAM pins, each ``sg13g2_sdfrbpq_1`` drives 0.26 to 0.36 pF of channel wire to its loads, against its 0.3
pF limit. A clean clone of 9644268 with one change, the 199 capture registers made ``sg13g2_sdfrbpq_2`` (0.6 pF)
where ``capture_registers.tcl`` places them, ran ``make place backend`` beside this run:

.. list-table::
   :header-rows: 1

   * - figure
     - R08
     - P4-a
   * - setup after repair at global route
     - +0.046 ns
     - +0.064 ns
   * - before the ECO stage: slew, capacitance misses, setup, hold
     - 0, 6, -0.173, -0.013 ns
     - 1, 1, -0.217, -0.023 ns
   * - nets buffered by the first round / nets changed
     - 55 / 136
     - 23 / 78
   * - after the first round: setup, hold
     - -0.014, +0.036 ns
     - -0.029, +0.036 ns
   * - cells resized by the second round / setup after it
     - 4 / +0.111 ns
     - 0 / -0.029 ns

P4-a removed every capture-register net from the first round's list. Its worst path after the first round, from
``g_engine[0].u_engine.op_na_low`` to ``u_multiplier_b.product_sum[45]``, runs through an ``sg13g2_xnor2_1``
(``_28888_``) that drives 124 fF with a 1.61 ns edge (1.46 ns). The kit has no larger XNOR, so the second round,
which only sizes, found no move, and the trial was not signed off. R08 keeps the ``sg13g2_sdfrbpq_1`` registers.
The same gate drives 118 fF in R08, where the repair at placement put an ``sg13g2_buf_8`` behind it.

Results of the base revision
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R07
     - R08
   * - after the first round of the ECO stage: setup, hold (flow's extraction)
     - -0.014, +0.036 ns
     - -0.014, +0.036 ns
   * - after the second round: setup, hold (flow's extraction)
     - not run
     - +0.111, +0.036 ns
   * - setup at sign-off, slow corner
     - -0.014 ns (1 of 14,965 endpoints)
     - +0.111 ns
   * - hold at sign-off, fast corner
     - +0.056 ns
     - +0.056 ns
   * - merge loop (``make check-timing-routed``)
     - 4.171 ns
     - 4.171 ns
   * - nets buffered by the ECO stage / nets changed by both rounds
     - 55 / 136
     - 55 / 136 + 15
   * - routed nets over 2 / 3 times their Steiner length, worst ratio
     - 3 / 0, 2.44
     - 3 / 0, 2.44
   * - clock insertion, slow / typical / fast (own script)
     - 2.437 / 1.569 / 1.090 ns
     - 2.437 / 1.569 / 1.090 ns
   * - clock skew, slow / typical / fast
     - 0.306 / 0.192 / 0.126 ns
     - 0.306 / 0.192 / 0.126 ns
   * - port registers from the mean, slow; clock slew, typical
     - 0.185 ns; 0.120 ns
     - 0.185 ns; 0.120 ns
   * - power, IR drop
     - 36.13 mW, 0.098%
     - 36.13 mW, 0.098%
   * - wire length, cell area
     - 2.817 m, 966,375 um2
     - 2.817 m, 966,389 um2

Up to the first round of the ECO stage, R08 repeated R07 figure for figure: the same commit content for those
stages, the same thread count. The second round changed only the four cells above and their nets.

Sign-off (``signoff run signoff/heze_cfu.toml -j 4`` in ``make signoff``), with R07's pending row still in place::

    FAIL  slack        36 of 37 items passed
      fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
      heze_cfu:slack:setup/func/slow_1p08V_125C: remove the row
    PASS  record       18 of 18 items passed
    figures: ... setup_slack_ns=0.11104 hold_slack_ns=0.055836 ...
    SIGNOFF FAIL heze_cfu (not signed off): 28 passed; failed: slack

Every other check passed: DRC (no marker, density rules not run), LVS, electrical, antennas, crossings,
equivalence, gate-level simulation, mutants and IR drop. The only failure was the pending row, which commit
9a2c669 removed for both revisions.

The project's own checks on the base layout passed: the floorplan check (25 items), the merge loop, the clock
script at every corner in both modes, the scan shift through 9 chains of 7,309 flops, the four-state reset
simulation, the detour report and the hand-off SDC check with its two bad inputs.

Respin
------

``make respin`` synthesised the patched RTL and ran the ECO script on R08's base database, as in R07: nine spare
cells of groups 133 and 134 (three for the gap rule, six for the sticky bit), the fanout hand-over of
``counters_clear`` to a buffer of its tree, 21 nets changed and 28 routed again with the trunk nets
(``6_0_respin_eco.log``). Its sign-off (``signoff run signoff/heze_cfu_eco.toml -j 4`` in ``make signoff``), with
R07's pending row still in place::

    FAIL  slack        36 of 37 items passed
      fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
      heze_cfu_eco:slack:setup/func/slow_1p08V_125C: remove the row
    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  goals        7 of 7 items passed
    figures: ... setup_slack_ns=0.11104 hold_slack_ns=0.055841
    SIGNOFF FAIL heze_cfu_eco (not signed off): 29 passed; failed: slack

The respin keeps the base's setup (+0.111 ns) and hold (+0.056 ns): the rerouted nets of the two changes do not
reach the base's worst paths. DRC without a marker (density rules not run), LVS clean, IR drop 0.098%, power
36.13 mW. ``make gds-compare`` (``runs/gds_compare.txt``) found nothing changed below Metal1 and no device cell
moved; Metal1 to Metal5 and Via1 to Via4 changed (382 polygons on Metal2, 199 on Metal3). ``make spare-map`` wrote
the same map as in R07. The own scripts passed on the respin's layout: the scan shift through 9 chains of 7,309
flops, the four-state reset simulation, the clock report at every corner in both modes, the floorplan check, and
the gate-count check with its bad input.

Release
-------

``signoff run ... --release`` on both configurations, from a checkout at commit 9a2c669 (the pending list
empty) on R08's layouts::

    SIGNOFF PASS heze_cfu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS heze_cfu_eco: 31 passed; not applicable: rebuilt, levels, faults

The lock check passed in both (2 of 2 items). Each release run noted that the kit's extra DRC rules were not run,
since the design has over 10,000 cells; they ran, without a marker, in the two sign-offs of ``make signoff`` above.
Density rules were run in neither (plan, Metal density). Release 1.0 is commit 9a2c669 with these layouts.

Course of the run
-----------------

* The clean clone at 9644268 ran synthesis, placement, the tree, routing, both ECO rounds, finish and GDS in 1
  hour 31 minutes, and ``make signoff`` ended after 2 hours 48 minutes, its only failures the two sign-offs'
  pending rows. It ran without a break.
* The release runs came from a checkout at 9a2c669 on the same build folder: the base's once its sign-off in
  ``make signoff`` had finished, the respin's once the whole run had.

* R09 repeated ``make signoff`` in a fresh clone at 9a2c669, at 4 threads, beside the CI run. It ended without
  a failure after 2 hours 47 minutes, with the same figures as R08 (setup +0.111 ns, hold +0.056 ns)::

      SIGNOFF PASS heze_cfu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
      SIGNOFF PASS heze_cfu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
      RESULT PASS: 34 layers compared, 0 changed below Metal1, 9 changed at Metal1 and above, 0 device placements differ

  Every own check passed on both layouts, and the layer comparison equals R08's. The lock check had no lock to
  compare in that clone; it passed in the release runs.

Not run or not met
------------------

* DRC without the density rules (plan, Metal density).
* The routed repair still buffers 55 nets (capture-register outputs, and SRAM inputs at 75 to 80% of a slew
  limit), none of them over a limit before it. Trial P4-a removed the capture-register nets (23 buffered) but lost
  setup on a path that only a buffer can mend, so the aim of a handful of repaired nets is not met; R08 keeps 55.
