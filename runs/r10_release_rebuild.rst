R10: release 1.0 rebuilt from a clean checkout
===============================================

The derivative's work changed shared files of the flow: the stamps read the design file and flow
configurations by option, the trunk, spare and floorplan-check scripts take the derivative's settings with the
base's values as defaults, and the patched copies of the respin come from a macro that the derivative's copy uses
too. To show that release 1.0 still builds from main with its figures, ``make signoff NUM_CORES=4`` ran in a fresh
clone with an empty build folder at commit 83761d7, beside the derivative's run R12. It took 2 h 52 min and ended
without a failure::

    SIGNOFF PASS heze_cfu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS heze_cfu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    RESULT PASS: 34 layers compared, 0 changed below Metal1, 9 changed at Metal1 and above, 0 device placements differ
    PASS 135 groups, 1080 cells, 9 used in the respin

.. list-table::
   :header-rows: 1

   * - figure
     - R08
     - R10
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
   * - routed repair, nets buffered
     - 55
     - 55
   * - cell area, wire
     - 966,389 um2, 2.817 m
     - 966,389 um2, 2.817 m
   * - IR drop, power
     - 0.098%, 36.13 mW
     - 0.098%, 36.13 mW

The workload run's power at the typical corner breaks down as follows (sign-off's power check, base revision):

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - clock network
     - 18.39
   * - sequential cells
     - 12.58
   * - combinational cells
     - 5.08
   * - macros
     - 0.08
   * - total (internal 26.49, switching 9.63, leakage 0.015)
     - 36.13

Afterwards ``signoff run signoff/heze_cfu.toml --record`` and ``signoff run signoff/heze_cfu_eco.toml --record``
ran on R10's layouts (SIGNOFF PASS, 28 and 29 passed), and ``runs/signoff.csv`` now holds R10's figures in place
of R07's (setup -0.014 to +0.111 ns, cell area 966,375 to 966,389 um2).

Later commits change shared files once more. The ECO stage's extra sizing rounds run only where the size round
leaves the setup slack under +0.05 ns, which the base's +0.111 ns does not; ``make clock-report`` now fails on a
report that says FAIL, and all six of the base's say PASS; ``make test`` runs its parts side by side. None of these
changes a result of the base flow, and ``make signoff`` was not run again at the release commit.
