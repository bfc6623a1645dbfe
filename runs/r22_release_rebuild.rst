R22: release 1.0 rebuilt whole, both revisions
==============================================

Run R20 signed off the base revision on this machine, but its respin, layer comparison and spare map had not
ended when it was recorded. R22 ran ``make signoff NUM_CORES=8`` in a fresh clone with an empty build folder at
commit 496c4b8. After R20's commit 555b08d, the files that release 1.0 builds from changed only in documents (the
plan's section Data flow and the respin's document patch), and the flow only in ``flow/dual.mk``, which the base
and the respin do not read, so the frozen RTL, the respin's other patches and the flow are those of R20. The
continuous-integration run of the same commit ran beside it for its first 23 minutes. The whole target ended
without a failure after about 3 h 50 min; the base's final database was written after about 1 h 50 min and the
respin's after about 2 h 15 min::

    SIGNOFF PASS heze_cfu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS heze_cfu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    RESULT PASS: 34 layers compared, 0 changed below Metal1, 9 changed at Metal1 and above, 0 device placements differ
    PASS 135 groups, 1080 cells, 9 used in the respin

The ``record`` check of both sign-offs compared every figure with the committed rows of release 1.0 and passed
(18 of 18 items each). The layer comparison's excerpt (``runs/gds_compare.txt``) and the spare map
(``runs/spare_map.rst`` and its picture) came out byte for byte as committed. A second sign-off of the respin,
started by hand at 4 threads with its own output folder beside the target's, passed the same 30 checks with the
same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - R08, R15, R17 and R20
     - R22, base
     - R22, respin
   * - setup slack, slow corner (sign-off)
     - +0.111 ns
     - +0.111 ns
     - +0.111 ns
   * - hold slack, fast corner (sign-off)
     - +0.056 ns
     - +0.056 ns (0.055836)
     - +0.056 ns (0.055841)
   * - clock insertion, slow, typical, fast (own script)
     - 2.437, 1.569, 1.090 ns
     - 2.437, 1.569, 1.090 ns
     - 2.437, 1.569, 1.090 ns
   * - skew, slow, typical, fast
     - 0.306, 0.192, 0.126 ns
     - 0.306, 0.192, 0.126 ns
     - 0.306, 0.192, 0.126 ns
   * - cell area (sign-off's figure)
     - 966,389 um2
     - 966,390 um2
     - 966,390 um2
   * - synthesized cells
     - 33,613 (base), 33,775 (respin)
     - 33,613
     - 33,775
   * - power on the workload, typical
     - 36.13 mW
     - 36.13 mW
     - 36.13 mW
   * - bench interval, engines
     - 68 cycles, 1
     - 68 cycles, 1
     - 68 cycles, 1

The own checks of the target passed on both revisions: the floorplan check (25 items), the routed timing check,
the scan shift of 9 chains of 7,309 flops on each final netlist and its swapped-chain input, which fails as it
must, the four-state reset simulation, the respin's gate check and its bad input, which fails as it must. The
sign-off bench took 55 s in all (52 s in the second respin sign-off), over its 40 s guide, as in R20 and R21. The
mutant draw of the respin left the two survivors that the testbench notes list as equivalent.

What was not run: the derivative, whose release 1.2 (run R21) is unchanged by this commit in its RTL, flow and
plan (its document patch puts back its own sentence of the plan).
