R20: release 1.0 rebuilt beside release 1.2's run
===============================================

The derivative's mend of the dispatcher is a patch of the derivative's sources, so the frozen RTL of release 1.0
is unchanged, and the flow changes of release 1.2 act only under settings of ``flow/dual.mk``
(``DUPLICATE_REGISTERS`` there, and the hold-out of ``scan_en`` in the derivative's fenced placement). The
testbench of release 1.0 gained the pace check of 16-strip clusters in its slot run, which one engine meets at 47
cycles. This machine's tools had not built release 1.0 before. ``make signoff NUM_CORES=4`` ran in a fresh clone
with an empty build folder at commit 555b08d, beside the derivative's runs R19 and R21, part of the time at a
lower priority.

The base revision came out with R08's figures, and its sign-off, with the ``record`` check comparing every figure
with the committed rows of release 1.0, passed::

    SIGNOFF PASS heze_cfu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - R08, R15 and R17
     - R20
   * - setup slack, slow corner (sign-off)
     - +0.111 ns
     - +0.111 ns
   * - hold slack, fast corner (sign-off)
     - +0.056 ns
     - +0.056 ns
   * - clock insertion, slow, typical, fast (own script)
     - 2.437, 1.569, 1.090 ns
     - 2.437, 1.569, 1.090 ns
   * - skew, slow, typical, fast
     - 0.306, 0.192, 0.126 ns
     - 0.306, 0.192, 0.126 ns
   * - cell area
     - 966,389 um2
     - 966,390 um2 (sign-off's figure)
   * - power on the workload, typical
     - 36.13 mW
     - 36.13 mW
   * - bench interval, engines
     - 68 cycles, 1
     - 68 cycles, 1

The ECO stage's repair round ended at -0.014 ns and its size round at +0.111 ns. The floorplan check,
the scan shift of 9 chains of 7,309 flops and the four-state reset passed on the base's netlists.

The respin's sign-off, the layer comparison and the spare map of R20 were still running when release 1.2 was
recorded, so this record has no result for them.
