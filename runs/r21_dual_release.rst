R19 and R21: the derivative with the deeper strip buffer, release 1.2
====================================================================

Release 1.2's derivative carries the dispatcher's strip buffer of 40 entries, so that clusters of 16 strips with
two engines come every 23.5 cycles instead of 34.04 (derivative cluster notes, section Strip buffer depth). The
buffer adds 16 rows of 31 flops with their clock gates, and the change needed a new run of the flow. Both runs
are ``make signoff-dual NUM_CORES=8`` in a fresh clone with an empty build folder. The workload is release 1.1's:
the same cases and bench patch, 62,535 ns of workload and 240 cluster records in R12, R18 and R21 alike.

R19: the first placements of the deeper buffer
----------------------------------------------

At commit 652a25a the fenced timing-driven placement stopped after 1 min 49 s::

    [CRITICAL RSZ-2008] buffering pin fanout16361/X: wire step options empty

The same step at the previous commit fbe49a7 ran through. The pin is a buffer of the placer's repair that the
rebuffering treats as a port's driver. With ``scan_en`` (9,773 loads) held at 0 and ``dont_touch`` during that
placement only, both timing-driven iterations passed (a trial of the step on R19's database, 4 min 47 s), so we
take it to be the root of ``scan_en``'s fanout tree. The pin's net was not read out, since the stop ends the
process. Commit 555b08d makes that the flow's. ``scan_en`` is constant
in the functional mode, and the resize stage's repair buffers it afterwards.

R19 was then started again at 555b08d. Its placement ended at -0.197 ns with ideal clocks
(``make dual-run TARGET=check-timing``)::

    setup_wns -0.197 ns, u_dispatcher.strip_read[0]$_DFFE_PN0P_/Q to u_dispatcher.window_read[3]$_DFFE_PN0P_/D

The read pointer selects the head of the 40-entry buffer. Bit 0 drove 521 multiplexer loads through seven
levels of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` (3.2 ns) before the head flags and the trailer decision. Commit
045b166 gives the ``strip_read`` bits copies of at most 20 loads each (``DUPLICATE_REGISTERS``), as
``order_read[0]`` has had since the base. R21 was started at once. R19 ran on beside it at a lower priority and
reached the ECO stage (setup -0.213 ns before its repair round and +0.091 ns after it, hold +0.029 ns, in the
flow's own extraction; 18 clock-tree roots made ``sg13g2_buf_16``). It was stopped in the size round once R21 had
its layout, and was not signed off.

R21: the release run
--------------------

R21 ran at commit 045b166 beside run R20 (release 1.0). Synthesis gave 50,330 cells (sign-off's count; R12
49,536). The register copies numbered 83 for 8 names. The placement repair ended at +0.114 ns, and the placement
read +0.089 ns with ideal clocks, on a bank's read path. The tree hook moved 4 clock gates towards their
registers, resized 204 trees (``sg13g2_buf_4`` 1,482, ``sg13g2_buf_8`` 868, ``sg13g2_buf_16`` 180), padded them
with 285 ``sg13g2_buf_2`` stages and clocked 20 of the 26 operand-select registers one tree level early. The other
6 stayed, since their parent buffer had 8 loads. The repair after the tree ended at +0.049 ns and the one after
global routing at +0.003 ns, with no overflow. Detailed routing ended without a violation.

.. list-table:: The ECO stage
   :header-rows: 1

   * - round
     - what it changed
     - setup, slow (flow's extraction)
     - hold, fast
   * - repair
     - 14 nets buffered at 75% of a limit, 1 clock-tree root made ``sg13g2_buf_16`` (FLW-9202), 148 nets changed
     - +0.068 ns
     - +0.028 ns
   * - size
     - 3 cells sized up on the routed wires, 59 nets changed
     - +0.075 ns
     - +0.035 ns

The worst path of the routed layout runs from engine 0's ``a2_use_na`` to ``residual[58]``
(``make check-timing-routed``), and the merge loop has 3.766 ns.

The run took 4 h 9 min beside R19 and R20, and sign-off's DRC with the kit's extra rules took 82 min of it. Its
own checks passed: the floorplan check (utilization 0.5275 on the frozen die), the clock report at every corner in
both modes, the scan shift of 9 chains of 9,804 flops, the four-state reset of the final netlist, and the hand-off
SDC checks. Its sign-off ended::

    SIGNOFF FAIL heze_cfu_dual (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The ``record`` check compared R21's figures with release 1.1's rows of ``runs/signoff.csv`` (power 39.07 mW
against 55.41, cell area, wire length and endpoint counts), as R12's first sign-off did. The ``--record`` run on
the same layout, started once the GDS was written, passed every check and wrote the new rows::

    SIGNOFF PASS heze_cfu_dual: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Commit 5b886ce empties ``signoff/pending`` and commit 7911907 commits those rows. A first ``--release`` run at
5b886ce was stopped, since that checkout still held release 1.1's rows.

``signoff run signoff/heze_cfu_dual.toml --release`` at 7911907 on R21's layout gave::

    SIGNOFF PASS heze_cfu_dual: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the ``record`` check comparing every figure with the new rows (17 of 17). The release run leaves out the kit's
extra DRC rules for a design of over 10,000 cells, which the two other sign-offs ran without a marker.

Sign-off's figures: setup +0.075 ns at the slow corner (engine 0's ``a2_use_na`` to ``residual[58]``), hold
+0.056 ns at the fast corner (a divider stage's ``valid`` to a strip buffer row), IR drop 0.084% (VSS, 1.01 mV),
power 39.07 mW. The mutant draw left the two survivors that the testbench notes list as equivalent.

Before and after
----------------

The power figures are sign-off's, from the ``--record`` run on R21's layout, and ``make dual-run
TARGET=power-estimate`` on it gives the classes. R18 is release 1.2's earlier candidate without the deeper
buffer (record ``runs/r18_dual_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - R12 (release 1.1)
     - R18
     - R21 (release 1.2)
   * - clock network (mW)
     - 26.80
     - 13.62
     - 13.96
   * - sequential (mW)
     - 18.09
     - 14.31
     - 14.83
   * - combinational (mW)
     - 10.35
     - 9.94
     - 10.10
   * - macros, estimate (mW)
     - 0.18 (about 2.1 by access)
     - 0.18 (about 2.1 by access)
     - 0.18 (about 2.1 by access)
   * - total (mW)
     - 55.41
     - 38.05
     - 39.07
   * - energy per cluster (workload energy over 240 cluster records)
     - 14.44 nJ (3,465 nJ)
     - 9.92 nJ (2,380 nJ)
     - 10.18 nJ (2,443 nJ)
   * - clock-tree buffers (leaf, inner, root)
     - 2,020, 597, 185, all ``buf_16``
     - 2,035, 524, 211: 1,574 ``buf_4``, 606 ``buf_8``, 590 ``buf_16``
     - 2,235, 666, 226: 1,477 ``buf_4``, 868 ``buf_8``, 782 ``buf_16``
   * - balance buffers, dummy loads
     - 582 ``buf_8``, 679
     - 361 ``buf_2``, none
     - 285 ``buf_2``, none
   * - clock nets: wire and pin capacitance
     - 73.6 pF, 89.5 pF
     - 71.2 pF, 55.1 pF
     - 80.6 pF, 62.2 pF
   * - setup slack, slow corner (sign-off)
     - +0.001 ns
     - +0.100 ns
     - +0.075 ns
   * - hold slack, fast corner (sign-off)
     - +0.057 ns
     - +0.030 ns
     - +0.056 ns
   * - insertion, slow, typical, fast (own script)
     - 2.689, 1.732, 1.195 ns
     - 2.687, 1.706, 1.183 ns
     - 2.585, 1.654, 1.145 ns
   * - skew, slow, typical, fast
     - 0.405, 0.271, 0.184 ns
     - 0.456, 0.292, 0.220 ns
     - 0.437, 0.293, 0.220 ns
   * - worst clock-tree slew, typical (slow)
     - 0.152 ns (one pin over 0.15 ns)
     - 0.116 ns (0.188 ns)
     - 0.147 ns (0.189 ns)
   * - clock nets over a fanout of 8
     - 0
     - 1 (14 loads)
     - 0
   * - 16-strip clusters, two engines (bench slot run)
     - 34.04 cycles
     - 34.04 cycles
     - 23.37 cycles
   * - scan chains on ``clk`` (8 each), flops per chain
     - 1,146 or 1,147
     - 1,147 or 1,148
     - 1,215 or 1,216
   * - placed cells, cell area
     - 74,579, 1,335,598 um2
     - 72,614, 1,239,620 um2
     - 74,623, 1,298,904 um2

The clock network grew by 0.34 mW and the registers by 0.52 mW over R18, for the 16 new buffer rows (496 flops
behind their own gates) and the 83 register copies. Every target of the derivative holds: the clock network and
the total stay 39% and 30% under R12, the setup margin is met with 0.025 ns to spare and hold with 0.026 ns, and
the worst clock-tree pin at the typical corner is 0.003 ns under its limit. The clock nets carry 9 pF more wire than
in R18 for the larger buffer and the copies.
