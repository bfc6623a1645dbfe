R11: placement of the dual-engine derivative
=============================================

The derivative's first synthesis and floorplan (``make dual-synth``, then the floorplan stage, 8 threads, commit
83761d7) gave 49,536 cells, 838,783 um2 without buffers, and a die of 2256.00 x 1409.94 um at a starting
utilization of 0.5187. The placement trials below ran in ``build/dual/flow`` at 8 threads, each from that
floorplan, and are judged by the placement repair's last line and by where each engine's cells landed. Spread
is the 10% to 90% span of the cells in the twelve-level fan-in cone of one product register, in x and y.

Trial D-P1: the base's scripts with the derivative's settings
-------------------------------------------------------------

The derived settings alone (open pocket strip of 470 um, spare pitch 122 um, 25% repair margins) left both engines
without shape. Engine 1 filled the corner under the left column, and engine 0 was split between the pocket and the
lower centre column. Its height multiplier's cone spread over 650 um::

    e1 u_height_multiplier.product_sum[11]  x 39 to 374 um, y 61 to 499 um
    e0 u_height_multiplier.product_sum[11]  x 263 to 917 um, y 54 to 293 um
    base u_height_multiplier.product_sum[11]  x 497 to 630 um, y 402 to 471 um

The worst path before repair ran through 17 minimum-size gates of engine 1's height multiplier, each driving up to
0.15 pF of wire (-8.41 ns). The repair ended at -2.726 ns::

    final |  1 |  531 |  530 | 0 | 391 | +0.5% | -2.726 | -749.5 | -2632.4 | 2517

Trials D-P2 to D-P4: fences
---------------------------

Each engine got an exclusive region for the global placement, sized from the area of its cells.
``engine_regions.tcl`` takes a combinational cell into an engine when every register in its fan-in cone is one of
that engine's (14,952 and 14,917 cells, 258,320 and 257,189 um2).

* D-P2 stopped at once. The placer counts every soft blockage into each region's fixed area, wherever the
  blockage lies, and found the region 749% full::

      [INFO GPL-0015] Region area:                428648.894 um^2
      [INFO GPL-0017] Fixed instances area:       390573.187 um^2
      [ERROR GPL-0301] Utilization 749.146 % exceeds 100%.

  With the blockages removed in a scratch session the same regions read 66.5% full. The fixed area equals the
  blockages' own, so this is the placer's accounting, not the floorplan.
* D-P3 placed with the fences and without the blockages, then let the flow's timing-driven placement start
  from that result with ``-skip_initial_place``. The flow also passes ``-force_center_initial_place``, which
  moves every cell back to the centre (in a scratch session one register moved by 243 um in a few iterations),
  and the engines came out swapped and split again.
* D-P4 ran the timing-driven placement in the hook as well, from the fenced result, with the fences removed and
  the blockages back. The engines drifted out of their fences (engine 1's height multiplier moved next to the
  dispatcher, 600 um from its store). D-P3 and D-P4 ran at the same time in one folder, so their repair figures
  are not reported.

Trials D-P5 and D-P6: the fenced placement in the hook
------------------------------------------------------

In D-P5 the hook replaces each soft blockage by fixed fill cells over its rows (25,323 cells, every other row for
the queue channel's 50%), runs the timing-driven, routability-driven placement with the fences, and removes the
fill cells and fences and restores the blockages. The flow's own call (``-skip_nesterov_place``) keeps the
result. The engines now stand in their fences:

.. list-table::
   :header-rows: 1

   * - cone
     - D-P1
     - D-P5
     - base (R08)
   * - e0 height multiplier
     - 654 x 239 um
     - 104 x 46 um
     - 133 x 69 um
   * - e0 multiplier A
     - 259 x 135 um
     - 241 x 326 um
     - 446 x 125 um
   * - e1 height multiplier
     - 335 x 438 um
     - 155 x 45 um
     - (one engine)
   * - e1 multiplier B
     - 338 x 308 um
     - 208 x 273 um
     - (one engine)

The repair still ended at -0.592 ns. The flow's placement step removes every buffer ahead of a timing-driven
placement, and with the placement done in the hook that came after it, so the placer's buffering was lost and
``repair_design`` inserted 7,177 buffers in 1,183 nets instead of 602. The worst paths at the placed database
started at high-fanout control registers of the engines (``a2_use_na``, 54 endpoints; ``op_d`` and ``a_negate``,
23) and at the dispatcher's ``strip_read`` (48).

D-P6 removes the buffers in the hook before its placement, sets ``GPL_TIMING_DRIVEN = 0`` so that the flow's call
keeps the placer's buffers, and copies ``a2_use_na``, ``op_d`` and ``a_negate`` of each engine as the base copies
``a2_accumulate``::

    [INFO RSZ-0038] Inserted 164 buffers in 114 nets.
    final |  2 |  71 |  0 | 0 | 0 | +0.0% | 0.107 | 0.0 | 0.0 | 0

.. list-table::
   :header-rows: 1

   * - trial
     - after the placement repair: WNS (ns)
     - TNS (ns)
     - endpoints under 0
   * - D-P1
     - -2.726
     - -2,632
     - 2,517
   * - D-P5
     - -0.592
     - -74.4
     - 833
   * - D-P6
     - +0.107
     - 0
     - 0

After detailed placement ``make check-timing`` read -0.103 ns with ideal clocks (bound -0.357 ns), the merge loop
3.680 ns. ``make check-floorplan`` passed all 25 items: 181 spare groups of 1.97% of cell area, every cell within
86.8 um of one, eight core chains of 1,146 or 1,147 flops and the ``pclk`` chain of 79, the keep-outs as planned,
202 capture registers within 60 um of their pins. The placed legality and constraints check passed in all three
modes. D-P6 is the placement of the derivative's first back end (record R12).
