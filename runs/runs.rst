Runs
====

Timing is at the slow corner with the flow constraints. Placement figures use ideal clocks and placement
parasitics. Hold is at the fast corner where a run built a clock tree. Overflow is the global router's. Cell area
is standard cells without macros. A dash means the run did not reach that figure.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - synthesis, 1 to 3 engines
     - R01
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 617,857 (1 engine)
   * - 0
     - R02
     - detailed placement
     - -4.84
     - -21,319
     - -
     - -
     - -
     - 813,508
   * - r1
     - R02
     - detailed placement
     - -1.71
     - -1,055
     - -
     - -
     - -
     - 822,252
   * - s1
     - R02
     - detailed placement
     - -0.31
     - -22.1
     - -
     - -
     - -
     - 823,808
   * - r3
     - R02
     - detailed placement
     - -0.40
     - -8.2
     - -
     - -
     - -
     - 824,786
   * - r5
     - R02
     - detailed placement
     - +0.128
     - 0
     - -
     - -
     - -
     - 832,218
   * - ci (commit 6c9d5ba)
     - R02
     - detailed placement, trial global route
     - +0.053 (placed), -1.61 (global route)
     - 0 (placed), -42.16 (global route)
     - -
     - 0
     - -
     - 830,171
   * - stock tree, full sign-off
     - R03
     - GDS, sign-off
     - -3.43 (sign-off)
     - -830 (sign-off)
     - -0.038 (fast)
     - 0
     - 0
     - 962,310 (with tree and repair)
   * - designed trunk, full sign-off
     - R04
     - GDS, sign-off
     - -0.180 (sign-off)
     - -0.46 (sign-off)
     - -0.025 (fast)
     - 0
     - 0
     - 956,062 (with tree and repair)
   * - repair margins 0.1 ns, full sign-off
     - R05
     - GDS, sign-off
     - +0.024 (sign-off)
     - 0
     - -0.004 (fast)
     - 0
     - 0
     - 966,380 (with tree and repair)
   * - routed repair, make signoff from a clean checkout
     - R06
     - GDS, sign-off
     - +0.010 (sign-off)
     - 0
     - +0.064 (fast)
     - 0
     - 0
     - 972,640 (with tree and repair)
   * - P3-a, bank channels at 35%, pocket strip 150 um
     - R07
     - ECO stage
     - -0.045 (flow extraction)
     - -0.10
     - -0.031 (fast)
     - 0
     - -
     - -
   * - P3-b, bank channels at 0%, density 0.70
     - R07
     - placement, stopped
     - -4.99 (placed)
     - -
     - -
     - -
     - -
     - -
   * - P3-c, bank channels at 0%, pocket strip 300 um
     - R07
     - global route, stopped
     - -
     - -
     - -
     - -
     - -
     - -
   * - P3-g, copies of strip_read as well (33 copies)
     - R07
     - detailed route, stopped
     - -0.513 (routed, before the ECO stage)
     - -
     - -0.004 (fast)
     - 0
     - -
     - -
   * - keep-outs, capture registers, register copies, make signoff, base
     - R07
     - GDS, sign-off
     - -0.014 (sign-off)
     - -0.014
     - +0.056 (fast)
     - 0
     - 0
     - 966,375 (with tree and repair)
   * - E1, second ECO round on R07's routed database
     - R08
     - ECO stage
     - +0.111 (flow's extraction)
     - 0
     - +0.036 (fast, flow's extraction)
     - 0
     - 0 (router)
     - -
   * - P4-a, capture registers sg13g2_sdfrbpq_2
     - R08
     - ECO stage, stopped
     - -0.029 (flow's extraction)
     - -
     - +0.036 (fast, flow's extraction)
     - 0
     - 0 (router)
     - -
   * - second ECO round, make signoff, base
     - R08
     - GDS, sign-off, release
     - +0.111 (sign-off)
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 966,389 (with tree and repair)
   * - make signoff at the release commit, both revisions
     - R08 (R09)
     - GDS, sign-off
     - +0.111 (sign-off)
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 966,389 (with tree and repair)
   * - make signoff from a clean checkout, both revisions, beside the derivative
     - R10
     - GDS, sign-off
     - +0.111 (sign-off)
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 966,389 (with tree and repair)
   * - derivative D-P1, unguided placement
     - R11
     - placement repair, stopped
     - -2.726
     - -2,632
     - -
     - -
     - -
     - -
   * - derivative D-P5, fenced placement, buffers removed
     - R11
     - detailed placement
     - -0.592 (repair)
     - -74.4
     - -
     - -
     - -
     - -
   * - derivative D-P6, fenced placement, register copies
     - R11
     - detailed placement
     - +0.107 (repair), -0.103 (placed)
     - -0.29 (placed)
     - -
     - -
     - -
     - -
   * - derivative, make signoff-dual from a clean checkout
     - R12
     - GDS, sign-off
     - +0.001 (sign-off)
     - 0
     - +0.057 (fast)
     - 0
     - 0
     - 1,335,598 (with tree and repair)
   * - derivative, clock-power trials E to E6 on R12's placement
     - R13
     - clock tree
     - +0.061 (E6, after the tree's repair)
     - 0
     - +0.093 (fast, E6)
     - -
     - -
     - -
   * - derivative H, first placement with the new clock gates
     - R13
     - clock tree
     - +0.101 (placement repair), +0.096 (after the tree)
     - 0
     - +0.100 (fast)
     - -
     - -
     - -
   * - derivative, first attempt at 8fe1aa9, stopped after global route
     - R14
     - global route
     - -0.021 (repair)
     - -
     - -
     - 0
     - -
     - -
   * - derivative, second attempt at 1d250ca, sign-off not run
     - R14
     - GDS
     - -0.003 (flow's extraction)
     - -
     - +0.030 (fast, flow)
     - 0
     - 0
     - -
   * - release 1.0 at 1d250ca, both revisions
     - R15
     - GDS, sign-off
     - +0.111 (sign-off)
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 966,389 (with tree and repair)
   * - derivative at ef261bc, stopped after global route
     - R16
     - global route
     - -0.017 (repair)
     - -
     - -
     - 0
     - -
     - -
   * - release 1.0 at ef261bc, both revisions
     - R17
     - GDS, sign-off
     - +0.111 (sign-off)
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 966,389 (with tree and repair)
   * - derivative at 43f180d, release 1.2's candidate, failed on a clock fanout
     - R18
     - GDS, sign-off
     - +0.100 (sign-off)
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 1,239,620 (with tree and repair)
   * - derivative at 555b08d, the 40-entry strip buffer, stopped in the ECO stage
     - R19
     - ECO stage
     - +0.091 (ECO repair round)
     - 0
     - +0.029 (fast)
     - 0
     - 0
     - -
   * - release 1.0 at 555b08d, the base signed off, the respin not finished at this record
     - R20
     - GDS, sign-off
     - +0.111 (sign-off, base)
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 966,390 (with tree and repair)
   * - derivative at 045b166, release 1.2
     - R21
     - GDS, sign-off
     - +0.075 (sign-off)
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 1,298,904 (with tree and repair)
   * - release 1.0 at 496c4b8, both revisions signed off and compared
     - R22
     - GDS, sign-off
     - +0.111 (sign-off, base and respin)
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 966,390 (with tree and repair)
