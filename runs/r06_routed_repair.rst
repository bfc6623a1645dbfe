R06: repair on the routed database, make signoff from a clean checkout
=====================================================================

R05 met setup and missed hold by 4 ps at one SRAM address input, slew on 43 pins and capacitance on 6. This run is
``make signoff`` in a fresh clone with an empty build folder, at 4 threads. It ran from commit de23b49 through
synthesis, placement, the tree and the detailed route. The ECO stage of that commit left five trunk nets open, so
the clone was moved to commit 5c7ee4f, which changes only the ECO stage, and ``make eco finish gds layout
handoff``, the floorplan and clock scripts, the scan and reset simulations and ``signoff run --record`` ran again
from the routed database. The stages before the ECO gave the same results as trial P2-i of the same scripts,
violation for violation in the detailed route, so the flow repeats exactly at a fixed thread count.

Back end before the route
-------------------------

Three trials on the placement of R02 led to the scripts of this run:

* P2-g: side groups on the channel mouths' line and ``sg13g2_buf_16`` gate buffers. A hold margin of 0.12 ns took
  1,493 hold cells, most on scan paths, against 384 at 0.1 ns, and the global route read -0.360 ns, so it was
  stopped there.
* P2-h: 0.1 ns of hold uncertainty on the macros' clock pins inside the flow, 20% slew and capacitance margins
  after global routing. The setup repair then strung 61 ``sg13g2_buf_1`` in a row on a scan input path and
  failed on it (-0.41 ns). Removing the chain by ``remove_buffers`` crashed (``GlobalRouter::removeNet``).
* P2-i: the same without rebuffering after global routing. Its full sign-off passed hold (+0.043 ns) and setup
  (+0.005 ns) and left 23 slew and 8 capacitance misses.

The misses are routed wires that detour round a macro. One ``sg13g2_a22oi_1`` of the scanner's multiplexer, placed
above the lower queue macro, drives two loads between the two queue macros, 0.25 mm away in a straight line and
about 1.2 mm by the route (0.244 pF, 3.2 ns at the slow corner). The repairs before routing see the straight line.

ECO stage
---------

``make eco`` reads the filled, routed database, extracts it at the slow and fast corners (scaled by 1.11 and 0.89
as the clock script does), and puts an ``sg13g2_buf_4`` beside the driver of every net at 75% of a slew or
capacitance limit or more. It repairs hold with 0.03 ns of margin, makes a clock-tree buffer whose net ends over
0.19 ns at the slow corner an ``sg13g2_buf_16``, legalises only the new and resized cells, routes the changed nets
again, repairs antennas and fills. Each of these came from a failure on trial P2-j:

* Extracting in the session that then routes made the router refuse the wires (``DRT-1010``, non-orthogonal
  wires), so the extraction has a session of its own.
* ``repair_design`` found the nets but sized its buffers by Steiner trees, and its new wires detoured in turn
  (setup -0.51 ns). The stage now buffers at the driver.
* At 85% of the limits one neighbour's detour grew past the limit (2.52 ns). A second round on the first one's
  result broke four trunk nets in the detailed route (``DRT-0206``), so the stage runs once, at 75%.
* The router wrote the trunk nets, which carry a non-default rule, back in pieces: sign-off found 5 opens, 10
  minimum-area markers and partial parasitics on them. The stage now routes them again from their guides, and
  stops when the extraction after the repair finds a driver that reaches its loads only in part. That check found
  5 such drivers on the broken database and none on this run's.

This run's ECO (``5_4_eco_extract.log`` and ``5_4_eco.log``)::

    [INFO FLW-9200] ECO before: 20 slew and 6 capacitance violations, worst setup 0.008 ns, worst hold 0.004 ns
    [INFO FLW-9202] ECO: 3 clock-tree buffers made sg13g2_buf_16: clock_balance_34825418 ...
    [INFO FLW-9201] ECO: 111 nets changed, 62 routed wires removed
    [INFO FLW-9200] ECO after: 0 slew and 0 capacitance violations, worst setup 0.028 ns, worst hold -0.003 ns

It placed 45 buffers. Its hold figure is the flow's extraction; sign-off read +0.064 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R05
     - R06
     - limit
   * - setup slack, slow corner (sign-off)
     - +0.024 ns
     - +0.010
     - 0
   * - hold slack, fast corner (sign-off)
     - -0.004 ns
     - +0.064
     - 0
   * - pins over the slew limit, slow corner
     - 43
     - 0
     - 0
   * - pins over the capacitance limit
     - 6 slow, 1 typical
     - 0
     - 0
   * - clock insertion and skew, slow (own script)
     - 2.590, 0.328 ns
     - 2.641, 0.384 ns
     - 2.7, 0.6 ns
   * - clock insertion and skew, fast
     - 1.138, 0.162 ns
     - 1.152, 0.163 ns
     - 2.7, 0.6 ns
   * - clock insertion and skew, typical
     - not recorded
     - 1.688, 0.249 ns
     - 2.7, 0.6 ns
   * - port registers from the mean
     - within 0.096 ns
     - within 0.098 ns
     - 0.3 ns
   * - clock-tree pins over 0.15 ns, typical
     - 2 (0.165 ns)
     - 0 (worst 0.128 ns)
     - 0
   * - IR drop, worst rail
     - 0.09%
     - 0.094%
     - 3%
   * - power
     - 37.3 mW
     - 37.5 mW
     -
   * - cell area (with tree and repair)
     - 966,380 um2
     - 972,640
     -

Sign-off (``signoff run signoff/heze_cfu.toml -j 8 --record``)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    figures: ... cell_area_um2=9.7264e+05 wire_length_um=2.7336e+06 power_mw=37.493 period_ns=7.142
      setup_slack_ns=0.00998 hold_slack_ns=0.064413 timed_endpoints=32420 ...
    SIGNOFF PASS heze_cfu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in the clone, which has no lock folder beside it; the same database in the
working checkout (trial P2-j, identical ECO figures) passed it with the rest. DRC ran without the density rules.
The worst setup and hold path of each mode and corner are in ``r06_paths.txt``.

The project's own checks on this run: the floorplan script passed every item, with the farthest cell 94.6 um from
a spare cell. The clock script passed at every corner in both modes. ``make check-scan`` shifted all nine chains
(7,302 flops) exactly on the final netlist. Its structural trace, which serves only to pick the flops of the
bad-input case, stopped at the hold delay cells in the scan paths and printed short chain lengths. The trace now
follows those cells, and ``check-scan-bad`` on this run's final netlist failed as it must (2 of 9 chains). ``make check-xreset`` saw no unknown control output after reset and warned, as in R05,
on 9 record words with unknown bits from a dispatcher data flop without reset.

A second ``make signoff`` ran without a break in another fresh clone at commit b4f0c5d (4 threads, 2 hours 2
minutes). It ended ``SIGNOFF PASS heze_cfu: 29 passed`` with the same figures (setup +0.00998 ns, hold
+0.064413 ns, 37.493 mW), and its ``record`` check found them equal to those of ``runs/signoff.csv``.
