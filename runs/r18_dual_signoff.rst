R18: release 1.2's derivative from a clean checkout, failed on a clock fanout
=============================================================================

``make signoff-dual NUM_CORES=8`` ran in a fresh clone with an empty build folder at commit 43f180d, beside
``make signoff`` of release 1.0 at commit ef261bc (run R17, 4 threads). The derivative's workload is release
1.1's: the same cases and bench patch, 62,535 ns of workload and 240 cluster records in R12 and in R18 alike.

The flow
--------

Synthesis gave 46,649 logic cells with 183 clock gates (R12: 47,003 with 160). The floorplan took the frozen die.
The placement repair ended at +0.101 ns. The tree hook moved 7 clock gates towards their registers, resized 190
of 199 trees (``sg13g2_buf_4`` 1,605, ``sg13g2_buf_8`` 606, ``sg13g2_buf_16`` 38), padded them with 361
``sg13g2_buf_2`` stages and clocked 26 operand-select registers one tree level early. The repair after global
routing ended at -0.061 ns on engine 1's worst-strip gate enable (-0.03 ns in our own reading of the global route,
every other endpoint at +0.06 ns or more), and detailed routing ended without a violation.

.. list-table:: The ECO stage
   :header-rows: 1

   * - round
     - what it changed
     - setup, slow (flow's extraction)
     - hold, fast
   * - repair
     - nets buffered at 75% of a limit, 25 clock-tree roots made ``sg13g2_buf_16`` (FLW-9202), 295 nets changed
     - -0.052 ns
     - +0.028 ns
   * - size
     - cells sized up on the routed wires, 70 nets changed
     - +0.100 ns
     - +0.033 ns

The size round reached the project margin, so the extra sizing rounds did not run. The worst path is engine 1's
``op_nb`` (a copy) to ``product_sum[26]`` of multiplier B (``make check-timing-routed``), and the merge loop
has 3.013 ns.

What failed
-----------

The run took 2 h 36 min. Its own sign-off ended ``SIGNOFF FAIL heze_cfu_dual (not signed off): 28 passed; failed:
electrical``, and the ``--record`` run on the same layout, which ran beside it, ``27 passed; failed: electrical``
with its record written.

Sign-off's ``electrical`` check and the project's clock report fail on one clock net, at every corner and in
both modes::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_2_3_0_clock_tap_centre_middle_east_flops_net/X 14 (at most 8)
    FAIL 1 clock nets over a fanout of 8

The early launch moved ten of engine 1's operand-select registers and their copies, which share the centre
middle east flop tap, onto the same parent buffer, which had four loads. The step did not count the parent's
loads. Commit 06eb1bc keeps every parent within the fanout limit of 8. That was judged at the tree on R18's
placement (20 of the 26 registers move and 6 stay, and the tree's repair ends at +0.07 ns of setup and +0.10 ns of hold
as before) and has not run through routing and sign-off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R12 (release 1.1)
     - R18
   * - clock network (mW)
     - 26.80
     - 13.62
   * - sequential (mW)
     - 18.09
     - 14.31
   * - combinational (mW)
     - 10.35
     - 9.94
   * - macros, estimate (mW)
     - 0.18 (about 2.1 by access)
     - 0.18 (about 2.1 by access)
   * - total (mW)
     - 55.41
     - 38.05
   * - energy per cluster (workload energy over 240 cluster records)
     - 14.44 nJ (3,465 nJ)
     - 9.92 nJ (2,380 nJ)
   * - clock-tree buffers (leaf, inner, root)
     - 2,020, 597, 185, all ``buf_16``
     - 2,035, 524, 211: 1,574 ``buf_4``, 606 ``buf_8``, 590 ``buf_16``
   * - balance buffers, dummy loads
     - 582 ``buf_8``, 679
     - 361 ``buf_2``, none
   * - clock nets: wire and pin capacitance
     - 73.6 pF, 89.5 pF
     - 71.2 pF, 55.1 pF
   * - setup slack, slow corner (sign-off)
     - +0.001 ns
     - +0.100 ns
   * - hold slack, fast corner (sign-off)
     - +0.057 ns
     - +0.030 ns
   * - insertion, slow, typical, fast (own script)
     - 2.689, 1.732, 1.195 ns
     - 2.687, 1.706, 1.183 ns
   * - skew, slow, typical, fast
     - 0.405, 0.271, 0.184 ns
     - 0.456, 0.292, 0.220 ns
   * - worst clock-tree slew, typical (slow, fast)
     - 0.152 ns (one pin over 0.15 ns)
     - 0.116 ns (0.188, 0.079 ns)
   * - logic cells at synthesis, placed cells
     - 47,003, 74,579
     - 46,649, 72,614
   * - cell area
     - 1,335,598 um2
     - 1,239,620 um2

The clock network fell by half (R13's trials predicted 12 to 15 mW) and the registers by a fifth, from the 23
gates on about 740 flops that load in under 2% of cycles. The clock nets' pin capacitance fell from 89.5 to 55.1 pF
because small buffers have small inputs. The power figures are sign-off's, from the ``--record`` run on R18's layout
(``make power-estimate`` with its table gives the classes above). Not run on R18: ``signoff run --release``,
since the layout fails a check, and the ``--record`` rows were not committed for the same reason.
