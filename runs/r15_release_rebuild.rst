R15 and R17: release 1.0 rebuilt beside release 1.2's derivative
================================================================

Release 1.2 changed shared files of the flow for the derivative alone: the tree hook (clock buffer sizes,
balance stages ahead of a tree's driver or gate, early launch), the trunk hook (centre halves, gate moves), the
outline and floorplan-check scripts (frozen die) and the own reports (power estimate, parasitics). Each change
acts only under a setting that ``flow/dual.mk`` makes, and the base's values stay the defaults. To show that
release 1.0 still builds from main with its figures, ``make signoff NUM_CORES=4`` ran in fresh clones with an
empty build folder beside the derivative's runs:

* R15 at commit 1d250ca (2 h 46 min), beside the derivative's run R14.
* R17 at commit ef261bc (3 h 13 min), beside the derivative's run R18: SIGNOFF PASS heze_cfu (29 passed) and
  heze_cfu_eco (30 passed), the layer comparison and the spare map passing, with the same figures as R15.

The commits after 1d250ca up to 43f180d, the commit of the derivative's release candidate, change the derivative's settings, the
tree hook's early launch (which runs only with ``CLOCK_EARLY_REGISTERS`` set), the power scripts, which ``make
signoff`` does not run, and documents. R15 ended without a failure::

    SIGNOFF PASS heze_cfu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS heze_cfu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    RESULT PASS: 34 layers compared, 0 changed below Metal1, 9 changed at Metal1 and above, 0 device placements differ
    PASS 135 groups, 1080 cells, 9 used in the respin

Its tree and global-route logs equal R10's line for line, and its figures are R08's:

.. list-table::
   :header-rows: 1

   * - figure
     - R08 and R10
     - R15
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
     - 966,389 um2
   * - power on the workload, typical (clock, sequential, combinational, macros)
     - 36.13 mW (18.39, 12.58, 5.08, 0.08)
     - 36.13 mW (18.39, 12.58, 5.08, 0.08)
