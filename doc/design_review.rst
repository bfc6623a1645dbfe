Design review
=============

The plan was read against the requirements by reviewers who had not written it. They worked concrete cases through
it and reported the faults they could show. Each row gives the failing case, its severity, what we changed, and the
test or run that covers it. Bench runs are named by their plusargs (``test=...``), and flow checks by their make
target.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a 4-bit offset, sixteen strips at 100, 103, ..., 145 merged at gap 2 wrap u at 16, so equal charges give
       a centroid of 107.5 instead of 122.5 and the fit sees scrambled offsets. Gap 1 overflows at the ninth strip.
     - high
     - u is 6 bits, and every sum, product and the divider are regrown from it (plan, arithmetic widths). The
       centroid quotient has 6 integer and 6 fraction bits in 12 stages.
     - ``test=gaps`` (gap 1 and gap 2 clusters up to 46 strips wide, against the model)
   * - R2
     - A lane that held its stream for a closed slot let a following hit for an open slot in after that slot had
       closed, so it joined the slot's next window unrecorded.
     - high
     - Lanes never hold a stream. A hit for a slot that is not open is dropped and counted, a close of a busy slot is
       refused and counted, and ``trig_busy[3:0]`` tells the trigger logic which slots are busy.
     - ``test=slots``, and ``test=workload`` paced by ``trig_busy``
   * - R3
     - A stock clock tree from the lower-left pin to the far channel (about 3.1 mm) with repeaters every 200 um
       reaches 3.2 to 3.6 ns, over the 2.7 ns insertion cap.
     - medium
     - A designed trunk of strong buffers on Metal4 and Metal5 (0.9 ns), the tree below it at 1.5 ns, one strong
       buffer per clock gate, port registers within 0.3 ns of the mean.
     - ``make clock-report``: insertion, skew and port-register arrival over every flop and macro clock pin, at
       the slow and fast corners in both modes
   * - R4
     - SRAM inputs need about 1.0 ns (data) and 0.85 ns (address) of hold at the slow corner, more than a launching
       flop gives, and an early macro clock would break the 0.6 ns skew.
     - medium
     - No early macro clock. Delay cells on the switching macro inputs in the channels, hold repaired at both
       corners.
     - hold after the tree at the slow and fast corners, reported by macro pin group in ``make clock-report``
   * - R5
     - Spare groups on a 140 um square grid leave 99 um at each square's centre and can miss a channel: a channel
       flop was 229 um from the nearest group.
     - medium
     - A staggered grid (rows 121 um apart, groups 140 um apart, alternate rows shifted by 70 um) plus one line of
       groups along each channel.
     - the spare-reach item of ``make check-floorplan`` on the placed database, and ``make test-check-floorplan``,
       which moves one spare group and must fail
   * - R6
     - A base seed test of "reaches" against a revision test of "above" would need a 10-bit equality, about 30 spare
       gates, inside the merge loop.
     - medium
     - The seed test is strictly above, and ``strip_above_seed`` is registered a stage ahead of the merge stage.
     - ``test=gaps`` (charges equal to and one above the threshold); the respin's bench run ``test=respin``
       (gaps after a strip at and above the threshold, at gap settings 1 and 2) and its equivalence run, both in
       the respin's sign-off of run R08
   * - R7
     - Two spare gates and about 200 um of wire add about 0.5 ns to the one-cycle merge loop, and a metal-only
       revision can neither move nor resize cells.
     - medium
     - The merge loop keeps at least 0.6 ns of setup slack at the slow corner, with a spare group beside the cluster
       former.
     - the merge-loop item of ``make check-timing`` on the placed design and of ``make check-timing-routed``
       (4.171 ns in run R08); the respin's setup slack at sign-off in run R08 (+0.111 ns)
   * - R8
     - A core reset during an APB read cleared the acknowledged data before the APB side saw it, so the read ended
       OKAY with 0. An APB reset during a write cleared the held address and data, so the core wrote 0 to address 0.
     - medium
     - Hold registers have no reset. Each side sees the other side's reset state only through a synchronizer of its
       own, and no handshake starts or completes while it is set.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both`` (a reset in each cycle of a transfer, each reset
       alone and both together, an access in the first cycle after each reset)
   * - R9
     - Settings sampled at each window's scan start were overwritten before the window's last clusters were fitted,
       up to about 90 cycles later.
     - medium
     - Settings sampled at a window's scan start travel with each of its clusters.
     - ``test=settings``, checked against the model's per-window settings
   * - R10
     - An eight-strip cluster with two refits needs about 58 wide products. One multiplier per engine takes about
       80 cycles, over the 72-cycle budget.
     - low
     - Two pipelined wide multipliers per engine, and the engine's cycle schedule in the plan.
     - ``test=workload`` (``FIGURE cluster_interval`` and ``FIGURE fit_engines``)
   * - R11
     - An empty record queue could read the entry it writes in the same cycle, which the two-port macro does not
       define.
     - low
     - An empty queue forwards from the write side and never reads the entry being written.
     - ``test=drain``
   * - R12
     - The platform's default 40 um macro halo leaves no rows in an 80 um channel.
     - low
     - Channels of about 120 um with halos set by the floorplan script.
     - ``make check-floorplan`` (rows and keep-outs)

Cases from the second review
----------------------------

A second reading of the plan gave three more cases. Each was worked into the specification before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reset flag set asynchronously by the other domain's raw reset reached running logic. A core write ending
       as ``presetn`` fell could load some bits of a register and not others, and an APB access could hang when its
       state flop and its ready flop saw the flag differently.
     - medium
     - Running logic reads the other side's reset state only through a two-flop synchronizer in its own domain, for
       assertion and release. The minimum reset length of 4 ``pclk`` cycles covers that delay, and the hold
       registers stay stable meanwhile.
     - ``test=reset_apb`` and ``test=reset_both`` (a reset in each cycle of a transfer), and the crossing check of
       sign-off
   * - S2
     - The base schedule need not compare the last fit's residual with the cut, since no rejection can follow it,
       so the revision's sticky bit would need another wide product.
     - medium
     - Every fit, the last one included, compares the worst residual with the cut. ``fit_exhausted`` is a registered
       pulse of every engine and feeds the ``FIT_STATUS`` counter, so the revision only adds a flop. Stopping at
       three strips does not count as exhausted.
     - ``test=workload`` and ``test=random`` (``FIT_STATUS[31:16]`` against the model); the respin's bench run
       ``test=respin`` (the sticky bit after three outliers, after a stop at three strips, its clear, and the
       resets) and its equivalence run, both in the respin's sign-off of run R08
   * - S3
     - ``trig_busy`` read low for a few cycles after a close, and during the core reset, when the slot was not open.
     - medium
     - ``trig_busy`` is set in the cycle after an accepted close and reads 1111 during the core reset. The interface
       note gives the timing and the trigger logic's rule.
     - ``test=slots`` and ``test=reset_core``

Cases from the first full sign-off
----------------------------------

Run R06 passed sign-off with 0.010 ns of setup slack, and its routed repair buffered 45 nets. Reading its record
gave the cases below. Their fixes change the floorplan and the placement, so they are kept here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A multiplexer cell placed in the pocket above the record queue drives two loads in channel D, 0.25 mm away
       in a straight line and 1.2 mm by the route, since no vertical layer crosses the macro (0.244 pF on an
       ``sg13g2_a22oi_1``, 3.2 ns of slew at the slow corner).
     - medium
     - Soft blockages keep the bank channels empty for the global placer, channel D at 50% and the pocket
       closed but for a 300 um strip at its mouth (plan, Keep-outs and capture registers). The fit engine
       leaves the pocket for the centre column.
     - the keep-outs item of ``make check-floorplan`` and its bad-input case; ``make detour-report`` and the
       routed repair's count of changed nets in each run record
   * - F2
     - An SRAM read capture register stood in the centre column, four wire buffers from the SRAM output,
       with 0.028 ns of setup slack (bank 4, slow corner).
     - medium
     - Every register that an SRAM output drives alone is placed beside its pin after global placement.
     - the capture-registers item of ``make check-floorplan`` and its bad-input case
   * - F3
     - The respin can neither move nor resize a cell, and its router moves neighbouring wires, so 0.010 ns of
       setup slack will not survive it.
     - medium
     - Copies of the two registers that start the worst paths (0.87 ns of buffer tree), and sizing-only setup
       repair in the ECO stage: with 0.08 ns of margin on the wires from before the stage, then a second round
       with 0.1 ns of margin on the first round's extraction.
     - the setup slack of both revisions at sign-off, against a project margin of 0.05 ns: +0.111 ns in run
       R08 (-0.014 ns in R07, before the second round)

Considered and not adopted
--------------------------

* A cell count of 33,000 as a sign-off limit. The limit stays at 66,000 as a ceiling for the size check, because
  33,000 is an estimate that ``FIT_ENGINES`` aims at and synthesis settings alone move the count by half. The
  README reports the count against 33,000.
* Clock latency and skew as goals on the sign-off command's figures. Those figures count registers only, without
  the macro clock pins, so our own script measures insertion and skew over every sink.
* Starting utilization after scan replacement. Starting utilization is taken on the netlist that enters the
  floorplan. Growth from scan, the tree and repair is tracked in ``runs/``.

Dual-engine derivative
----------------------

The derivative's plan (Dual-engine derivative note) changes the architecture, so it was read against the
requirements in the same way, by a reviewer who had not written it and had only the requirements, the base plan,
the derivative's plan and its limits. The rows below are the faults that the review showed, each with the
change made before the first placement.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The clock slew was promised at the typical corner only. Slow insertion is 1.55 times typical in the base,
       so a tree at 0.12 ns typical is near 0.19 ns at the slow corner.
     - high
     - Not a change of the tree: the specification's clock-slew limit is the sign-off command's, 0.15 ns at the
       typical corner, and the constraints set no clock-path transition limit, which is what would bind the
       slow corner. The plan now says so, and the clock report lists the pins over 0.15 ns at every corner and
       mode.
     - ``make clock-report`` on the derivative at the slow, typical and fast corners in both modes; the
       ``clocks`` check of its sign-off
   * - D2
     - The insertion estimate (2.61 ns) left out the longer tree below the taps: the centre column's farthest
       sinks are 140 um further from the hub, and engine 1's far end about 1,160 um. At 0.6 to 1.2 ns per mm of
       tree that is 2.68 to 2.85 ns against the cap of 2.7 ns.
     - medium
     - The plan named the pocket's tap and a spine of two segments. The first tree (run R12, trial D-C1) read
       2.965 ns at the tree, and the two segments saved nothing, so the spine is the base's again. The centre
       column's taps now cover halves of its thirds, its gate taps hang on a group buffer of their own
       (``CLOCK_CENTRE_SPLIT``), and trial D-C2 read 2.776 ns at the tree.
     - ``make clock-report`` on the derivative's final layout, insertion and skew at every corner (run R12)
   * - D3
     - The two engines need about 614,500 um2 of placed cells, and the band beside the pocket holds 484,600 um2
       at a density of 0.66, so the engines cannot all sit where the plan drew them.
     - medium
     - The plan gives each area's open rows against its planned cells: engine 1 takes the pocket strip and part
       of the centre column, engine 0 the lower centre and the corner under the left column. The wire figures
       are taken from those areas (up to 0.9 mm). The first placement showed the engines unshaped and split
       (run R11, trial D-P1), so each engine is fenced to those areas for the global placement.
     - the engines' fan-in spreads and the placement repair in record R11 (+0.107 ns in trial D-P6), and
       setup slack at sign-off
   * - D4
     - The plan gave two distances for the load path (0.8 and 0.5 mm) and no budget, and did not rule out a chain
       of ``result_ready`` into ``load_ready`` within one cycle.
     - low
     - The plan gives each crossing, up to 0.9 mm, against a budget of 6.5 ns after uncertainty, margin and
       derate. ``load_ready`` and ``result_valid`` are register outputs, so no path chains the two handshakes.
     - setup slack at sign-off, slow corner
   * - D5
     - The spare share falls to about 1.7 to 1.9% on the base's grid, under the specification's 2%.
     - low
     - Groups 122 um apart on each row instead of 140 (``SPARE_GROUP_PITCH``), about 181 groups and 2%.
     - the spare-share and spare-reach items of ``make check-floorplan`` on the derivative
   * - D6
     - The outline's snap was not stated, and the centre column and pin pitch were off by 0.5 um and 0.2 um.
     - low
     - The plan states the snap (core height up to whole rows, die width up to whole sites at the aspect) and
       gives the figures from the floorplan.
     - the outline items of ``make check-floorplan`` on the derivative
   * - D7
     - The limits say that synthesis gives 54,000 cells with two engines, and the plan 49,536.
     - low
     - The plan says where each figure comes from: 54,000 is run R01's count with the earlier synthesis script,
       49,536 the current one's.
     - the ``size`` check of the derivative's sign-off against the ceiling of 108,000

The review also asked what the plan left unstated. The plan now names the tap of each engine, the places of the
dispatcher and the assembler, that the derivative has no metal-only revision planned but keeps the spares and the
merge loop's slack, and how ``FIT_STATUS`` counts exhausted fits of both engines. The placement ratio of 1.324 is
the base's, measured before the repairs at placement got their 25% margins, so the first placement measures the
derivative's own.

Clock and register power of the derivative
------------------------------------------

Release 1.2 changes the derivative's clock tree and, with new clock gates, its sources (section Clock and
register power of the Dual-engine derivative note). That plan was read in the same way, by a reviewer who had no
part in it and had only the requirements and the plans. The trials at the tree that the rows name ran on run R12's
placement (record R13), before the first placement of the changed design.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Four centre group buffers halfway up their halves put 1,100 to 1,400 um more trunk wire on the hub's net
       (0.6 pF against 0.3 pF), so the hub would edge in 0.175 ns at the typical corner and every sink would
       arrive 0.06 to 0.1 ns later, against 0.011 ns of headroom under the 2.7 ns cap.
     - high
     - None needed. With the halves (trial E2) the insertion at the tree read 2.766 ns against 2.775 ns without
       them (trial E), and no trunk pin is among the pins over 0.15 ns at any corner.
     - trials E and E2, and the clock report of the routed layout
   * - P2
     - A new clock gate moves its registers from a free tap to a gate tap, which adds the trees to the gates and
       the gate itself (0.23 ns), so a gated tree could become the latest and raise the insertion.
     - high
     - The far gates move towards their registers before the tree (``CLOCK_GATE_MOVE_DISTANCE``), which took the
       latest tree from 2.74 to 2.62 ns on R12's placement (trial E5). On the first placement with the 23 new
       gates (trial H) the insertion at the tree read 2.771 ns at the slow corner, against 2.776 ns for R12, whose
       routed layout read 2.689 ns. The latest sink hangs on the dispatcher's load gate, which R12 has too.
     - the clock report at the tree of the first placement with the gates, and of the routed layout
   * - P3
     - A leaf of 59 fF gets a ``buf_4`` (0.230 ns at the slow corner) and one of 61 fF a ``buf_8`` (0.170 ns), so
       one tree's leaves could differ by 0.06 ns, which its padding does not correct.
     - medium
     - Tried as a rule that gives every leaf of a tree the cell of its heaviest leaf (trial E5 against E6). It cost
       3.2 mW of clock power (18.55 against 15.38 mW) for 0.07 ns less skew at the slow corner (0.285 against
       0.354 ns), and the worst setup and hold slack at the tree came out no better (0.000 against +0.061 ns,
       +0.073 against +0.093 ns). It is left off (``CLOCK_RESIZE_UNIFORM_LEAVES``).
     - trials E5 and E6, and sign-off's timing on the routed layout
   * - P4
     - The ECO stage makes a clock-tree buffer with a slow edge the strongest buffer. If it acted at 75% of
       0.15 ns, every resized leaf would qualify and return to ``buf_16`` without its padding.
     - medium
     - The ECO stage acts from 0.19 ns at the slow corner, and a ``buf_4`` leaf at 0.06 pF edges in about 0.12 ns
       there. On the routed layout of run R14 it made 23 resized roots of gated trees the strongest buffer, since
       their routed wires came out longer than placement estimated. No fix in this release: those trees arrive
       earlier than their padding assumed, which the clock report and sign-off's timing measure. The weakness is
       listed.
     - the ECO log's count of such buffers (FLW-9202): 23 in run R14, 25 in run R18, 1 in run R21, and their clock
       reports
   * - P5
     - The banks' and the queue's read words load on every cycle, so a gate on them needs a new enable (the read
       of the cycle before), which the plan did not describe.
     - medium
     - Adopted as the second fix. The gate of each macro's capture register opens on the read of the cycle before
       (``read_last``, which synthesis merges with the existing registered read enables), so the register loads in
       exactly the cycles in which the macro's output has changed. An enable forced to 1 is the old register, which
       no test can tell apart.
     - the derivative's bench and mutants on the patched sources
   * - P6
     - Gates that remove the enable multiplexers of 730 flops would take the starting utilization from 0.5187 to
       about 0.515, the edge of the floorplan check's band.
     - low
     - The outline is frozen at R12's die, as the specification now sets, so the floorplan check holds the die to
       the frozen one and reports the utilization on it.
     - ``make check-floorplan`` and its ``frozen_die`` case in ``make test-check-floorplan``
   * - P7
     - The expected saving of step 1 (about 9 mW) assumes every buffer becomes a ``buf_4``. With ``buf_8``
       leaves it is about 12 mW.
     - low
     - The plan gives a range of 9 to 12 mW. Trial E6 measured 11.7 mW for the leaves and inner trees, a saving of
       9.0 mW.
     - trial E6
   * - P8
     - Resized macro taps edge more slowly at the SRAM clock pins (0.10 to 0.12 ns at the slow corner), which
       raises the SRAM address hold by 0.04 to 0.07 ns.
     - low
     - The macro taps keep the tree builder's buffers.
     - sign-off's hold at the fast and slow corners

The first attempt of run R14 showed one more case, which the review had judged clear.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P9
     - The enable of engine 1's worst-strip gate read -0.021 ns at global route. The gate's clock pin stands at
       1.21 ns, a gated tree's depth ahead of the residual registers (2.34 ns) whose 17 levels of logic compute
       the enable, and its tree was padded by one stage behind the gate.
     - high
     - Where a gate drives only one tree, its padding goes ahead of the gate's clock pin
       (``CLOCK_BALANCE_AHEAD_OF_GATES``), so the gate's clock moves later by the padding and its tree stays as
       late as before.
     - trial I (record R13) and sign-off's timing of run R14

The review found no fault in hold on the hit inputs (about +1.4 ns at the fast corner), in the enable setup of
the new gates (a budget of 5.5 ns against about 1.2 ns of path), in scan shift through gates whose test enable
opens them, in the port registers' offset from the mean, in the slew of the resized leaves and the balance stages,
or in the power arithmetic and the macro correction.
