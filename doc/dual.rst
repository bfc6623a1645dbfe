Dual-engine derivative
======================

``heze_cfu_dual`` is the block with two fit engines, for a chip that needs one eight-strip cluster with two
refits every 40 cycles. Its function is the production revision's: the gap rule of the respin (a gap is bridged
only after a strip above the seed threshold) and the sticky bit ``FIT_STATUS[3]``. Ports, registers, clocks,
modes and port budgets are those of the base revision, so ``doc/interface.rst`` holds for it with two engines.
The top module keeps the name ``heze_cfu``.

Sources
-------

The derivative has no RTL of its own. ``make dual-source`` copies the frozen sources to ``build/dual/src``,
applies the respin's patches of ``eco/`` and then the patches of ``dual/``:

.. list-table::
   :header-rows: 1

   * - patch
     - change
   * - ``dual/rtl.patch``
     - ``FIT_ENGINES`` of ``heze_cfu`` defaults to 2, so sign-off runs the copy with no parameter override; the
       dispatcher's strip buffer is as deep as the engine count needs; 23 more clock gates (Clock and register
       power, below)
   * - ``dual/bench.patch``
     - the design file names the copy, and its runs play the derivative's cases
   * - ``dual/model.patch``, ``dual/cases.patch``
     - the generator's cases for two engines (``dual_order``, ``dual_drain``, ``dual_stall``) and the files it
       writes
   * - ``dual/doc.patch``
     - the testbench and model notes of the copy list those cases and the probe, and its cluster notes and plan
       derive the strip buffer's depth

The bench is the respin's. The engine count reaches the bench through the ID register, and the bench scales its
pace checks by it. The sign-off configuration is ``signoff/heze_cfu_dual.toml``, which includes the
specification's limits for the derivative (``signoff/heze_cfu_dual.limits.toml``): at most 108,000 cells, the
base's clocks, modes and port budgets, and the goals ``bench_cluster_interval`` at most 40 and
``bench_fit_engines`` equal to 2.

With two engines the dispatcher hands each kept cluster to the first engine that can load it, and the record
assembler takes results in dispatch order, so a short cluster that one engine finishes early waits for the long
cluster dispatched before it on the other engine. The record order stays the cluster order of the window.

The dispatcher's strip buffer holds 24 entries with one engine, the frozen depth, 40 with two and 48 with three,
so that the next cluster and its centroid are in place when an engine becomes free. The copy's cluster notes
(section Strip buffer depth) derive these figures. The slot run of
the bench holds three windows of 16-strip clusters to 47 / ``ID[3:0]`` cycles, and ``make dual-pace`` builds the
copy with one, two and three engines and measures every cluster size from 1 to 16 strips, without rejection and
with two refits. On the patched copy every interval meets its bound:

.. list-table::
   :header-rows: 1

   * - clusters
     - one engine
     - two engines
     - three engines
   * - 8 strips, no rejection
     - 31.00
     - 15.50
     - 10.33
   * - 16 strips, no rejection
     - 47.00
     - 23.50
     - 17.03 (load bus, 17)
   * - 8 strips, two refits
     - 68.00
     - 34.00
     - 22.67
   * - 16 strips, two refits
     - 100.00
     - 50.00
     - 33.33

The frozen depth of 24 entries misses with 16-strip clusters at two and three engines (``make dual-pace-bad``).

Size and outline
----------------

The first synthesis of the derivative (Yosys, the base's script, slow corner) gave these figures:

.. list-table::
   :header-rows: 1

   * - item
     - base (R01, one engine)
     - derivative
   * - cells, with buffers and ties
     - 33,613
     - 49,536
   * - logic cells, without buffers and ties
     - 31,850
     - 47,003
   * - flops
     - 7,167
     - 9,040
   * - clock gates
     - 121
     - 160
   * - cell area without buffers (um2)
     - 606,717
     - 838,783
   * - macro area (um2)
     - 770,133
     - 770,133

The second engine adds 15,153 logic cells and 232,066 um2. The specification's ceiling of 108,000 cells is twice
an earlier count of 54,000 with two engines (53,556 logic cells in run R01), made with the synthesis script that
run R02 replaced. The count above is from the current script.

The outline script (``flow/scripts/outline.tcl``) derives the outline from these figures as for the base:
(838,783 + 770,133) / 0.52 = 3,094,069 um2 of core, with the die 1.6 times as wide as tall. It then rounds the
core height up to whole rows of 3.78 um and the die width up to whole sites of 0.48 um at the same aspect, so
the utilization can only fall, by at most one row across the die. That gives a core of 2235.84 x 1387.26 um and
a die of 2256.00 x 1409.94 um (3,180,806 um2, aspect 1.6001), at a starting utilization of 0.5187, inside the
floorplan check's tolerance of 0.005. The base's outline happened to land within 0.0001 of 0.52.

Floorplan
---------

The arrangement is the base's, because the data flow is unchanged: hit pins on top over the centre column, the
six banks in the two upper columns, the record queue in the lower right with its channel towards the record pins
on the right edge, APB, registers and trigger logic under the bank column beside the left-edge pins, and ``clk``
at the lower-left corner. The macro, pin, keep-out, spare and trunk scripts find every place from the core and
the placed macros, so the base's layout comes out of them unchanged.

.. code-block:: text

    +------------------+----------------------------+------------------+
    | bank 0   R0      |  hit pins (top)            | bank 4   R0      |
    |  channel A       |  hit lanes, map, scanner   |  channel C       |
    | bank 1   MX      |                            | bank 5   MX      |
    | bank 2   R0      |  read mux, cluster former, +-------+          |
    |  channel B       |  divider, dispatcher       | engine|  (kept   |
    | bank 3   MX      |                            |   1   |   free)  |
    |                  |  engine 0    assembler     |       |          |
    +------------------+                            +-------+----------+
    | APB, registers,  |                            | record queue R0  |
    | trigger (left)   |                            |  channel D -> rec pins (right)
    | clk corner       |  scan pins (bottom)        | record queue MX  |
    +------------------+----------------------------+------------------+

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - base
     - derivative
   * - centre column
     - between the macro columns' halos, as placed
     - 636.7 um
     - 805.8 um
   * - below the left column
     - core height - (4 x 136.97 + 2 x 120 + 12) - 12
     - 469.5 um
     - 575.4 um
   * - pocket between bank 5 and the queue
     - core height - 4 x 136.97 - 2 x 120, less two halos
     - 469.5 um of rows
     - 575.4 um of rows
   * - channels A to D
     - as the base
     - 120 um
     - 120 um
   * - hit pins
     - 34 pins a stream over a third of the centre column
     - 6.1 um pitch
     - 7.7 um pitch
   * - record pins
     - 66 pins over the 120 um of channel D's mouth
     - 1.79 um pitch
     - 1.79 um pitch

Fit engines
~~~~~~~~~~~

At the base's fill of 61%, the open rows hold the cells as follows (movable cells as placed, estimated from the
base's run R06 and the synthesis above):

.. list-table::
   :header-rows: 1

   * - area
     - open rows (um2)
     - holds at 61% (um2)
     - planned contents
   * - upper centre column, above the pocket band
     - 327,000
     - 200,000
     - hit lanes, occupancy map, scanner
   * - centre column beside the pocket
     - 463,000
     - 282,000
     - read multiplexer, cluster former, divider, dispatcher (about 125,000), then engine 1's left part
   * - open strip of the pocket
     - 270,000
     - 165,000
     - engine 1
   * - lower centre column, beside the queue
     - 327,000
     - 200,000
     - record assembler, queue logic at channel D's mouth, engine 0
   * - corner under the left column
     - 404,000
     - 246,000
     - APB slave, registers and trigger logic (about 40,000), engine 0

Each engine is about 307,000 um2 once placed (232,066 x 1.324), so neither fits in one area: engine 1 takes the
pocket strip and about 140,000 um2 of the centre column beside it, and engine 0 the lower centre column and most
of the corner under the left column. The dispatcher stays between the two at mid-height, and the assembler at
the mouth of channel D below it.

Left to itself, the global placer spread both engines over these areas without shape and split engine 0 in two
(run R11, trial D-P1). Each engine therefore gets a fence for the global placement alone
(``flow/scripts/engine_regions.tcl``). A combinational cell belongs to an engine when every register in its
fan-in cone is one of that engine's, which takes about 14,950 cells and 258,000 um2 into each. The fence is as
tall as the pocket's rows for engine 1, ending at the pocket's open strip, and as tall as the corner under the
left column for engine 0, starting 250 um from the left edge so that the APB side and the trigger logic keep the
rows beside their pins. Each is wide enough for its cells at the placement density with 10% to spare, which
comes to 746 um for engine 1 (x 1254 to 2001 um) and 750 um for engine 0 (x 260 to 1010 um). The fences are
removed after the global placement, so that the repairs and the legalizer place buffers freely. The placer counts
every soft blockage into each fence's fixed area (GPL-0301), so fixed fill cells stand in for the keep-outs
during that placement. Three more control registers of each engine get copies, as ``a2_accumulate`` does in the
base (``a2_use_na``, ``op_d``, ``a_negate``), since they started the worst paths of trial D-P5. So do the bits of
the dispatcher's ``strip_read``, which select the head of the 40-entry strip buffer (521 loads on bit 0 in run
R19).

``scan_en`` is held at 0 and ``dont_touch`` during the fenced placement and released after it. The placer's
timing-driven rebuffering stopped with RSZ-2008 on the root of its fanout tree of 9,773 loads, and in the
functional mode ``scan_en`` is constant anyway. The resize stage's repair then buffers it.

An engine talks to the rest of the block over few nets, and every crossing ends in a register within one cycle:

* The dispatcher drives one shared load bus of 69 bits (strip offset, charge and time, and the window's t0,
  velocity and cut) from registers, and each engine captures it in registers. From the dispatcher at mid-height
  to the far side of either engine is up to 0.9 mm of wire.
* ``load_ready`` is a register output of each engine. It reaches the dispatcher's hand-over logic, which drives
  the dispatcher's own registers: one crossing of up to 0.9 mm.
* ``result_valid`` is a register output. The assembler multiplexes it by dispatch order, and ``result_ready``
  returns to the engine whose result it takes, where it moves the result register: two crossings of up to
  0.7 mm each (the assembler sits below the dispatcher, closer to both engines). ``load_ready`` depends on
  ``result_ready`` only through that engine's state register, so no path chains the two handshakes.

The budget of a setup path at the slow corner is 7.142 - 0.21 (uncertainty) - 0.1 (the flow's margin) = 6.83 ns,
about 6.5 ns after the 5% derate and up to 0.3 ns less where the skew works against it. A buffered Metal3 or
Metal4 wire costs about 0.3 ns per mm at the slow corner with a repeater every 300 um, so 1.4 mm of wire and ten
gates of logic (about 2.5 ns) take about 3 ns, half the budget. Hold on these paths is register to register and
is repaired like any other.

Keep-outs
~~~~~~~~~

The bank channels stay closed to the global placer and channel D is held at 50%, as in the base. The pocket is
106 um taller than the base's and must now hold part of the second engine. We size its open strip so that the
movable cells fill the same share of the open rows as in the base (61%, which routed clean at a placement density
of 0.66):

* The base's movable cells at placement were 1.324 times its synthesized area, so the derivative expects
  838,783 x 1.324 = 1,110,600 um2.
* The floorplan has 2,198,737 um2 of rows outside the macros and their halos.
* For 61%, the keep-outs may take 2,198,737 - 1,110,600 / 0.61 = 378,000 um2. The three bank channels take
  205,900 (96 um of rows over 714.9 um each) and channel D's half 34,300, which leaves 137,800 um2 of closed
  pocket, or 240 um of its 714.9 um width at 575.4 um of rows.

The open strip would be 475 um wide. We take 470 um (``KEEPOUT_POCKET_OPEN`` in ``flow/dual.mk``), so the far
245 um of the pocket stay closed. A wire from the far end of the strip into channel C or D runs at most 940 um
further than the straight line, so the first placement's detour report is read for the pocket's cells. The
placement density stays 0.66.

Clock tree
----------

The trunk script builds the base's trunk from the placed macros: a spine of ``sg13g2_buf_16`` along the bottom
edge from the ``clk`` pin to the centre column and up to a hub at mid-height, group buffers for the left mouths,
the centre column and the right mouths, one tap buffer for each region and sink kind, and two delay buffers
behind every flop tap. The regions are the four channels (tapped at their mouths), the pocket (the right column's
bay, tapped at its mouth), the corner under the left column, and the centre column.

The spine of the derivative is 1118 + 690 = 1808 um, against 1670 um in the base, in three segments of 603 um.
A segment of double-width Metal4 or Metal5 has about 0.2 ohm and 0.22 fF per um, so its wire adds under 0.01 ns
to its buffer's stage, and the spine reaches the hub at the base's time. Below the taps the tree builder repeats
every 150 um (``CTS_BUF_DISTANCE``), and the hook after the tree pads every tree to the slowest one, so the
insertion is set by the slowest gated tree: tap, tree to the clock gates, gate, gate buffer and the tree below it.

The first tree of the derivative (run R12, trial D-C1, the base's three centre thirds) read 2.965 ns at the slow
corner with placement parasitics, against 2.556 ns for the base's tree at the same stage and 2.437 ns for the
base routed:

.. list-table::
   :header-rows: 1

   * - stage, slow corner, placement parasitics
     - base (R10)
     - D-C1
     - D-C2
   * - hub output
     - 0.733 ns
     - 0.727 ns
     - 0.73 ns
   * - latest clock gate input
     - 1.486 ns
     - 1.750 ns
     - 1.655 ns
   * - latest gate buffer output
     - 2.203 ns
     - 2.630 ns
     - 2.438 ns
   * - insertion
     - 2.556 ns
     - 2.965 ns
     - 2.776 ns

The centre column of the derivative holds 160 clock gates where the base has 121, over a column 170 um wider,
and one centre third held 72 of them. The trees from the centre gate taps took 0.68 ns, against 0.42 ns in the
base. The derivative therefore splits each centre third at the column's middle (six centre regions), taps each
at its sinks' centroid, and hangs the six gate taps on a group buffer of their own
(``CLOCK_CENTRE_SPLIT = 1``), so that the hub drives four groups and no group more than eight taps. Trial D-C2
read 2.776 ns. In the base the routed insertion came out 0.12 ns under the estimate at the tree, so we expect
about 2.65 ns routed (run R12 measured 2.689 ns), against the cap of 2.7 ns at every corner, with the fast and typical corners about 0.55
and 0.74 times the slow one as in the base. The skew at the tree is 0.295 ns (limit 0.6 ns) and the port
registers lie within 0.072 ns of the mean (limit 0.3 ns). A two-segment spine (segments of 904 um) was tried in
D-C1 and reached the hub no earlier than three segments, because the longer wires slowed the edge at each
buffer input (0.16 ns against 0.09 ns), so the spine stays as in the base.

The specification's clock-slew limit is the sign-off command's, 0.15 ns at the typical corner on every clock
pin. The constraints set no clock-path transition limit. The project's clock report reads the slew at every
clock-tree pin at the slow, typical and fast corners in both modes and lists the pins over 0.15 ns at each.

Clock and register power
------------------------

Release 1.1's layout (run R12) drew 55.41 mW at the typical corner on the workload: the clock network 26.80 mW,
sequential cells 18.09 mW, combinational cells 10.35 mW and the macros 0.18 mW. The tables below split sign-off's
``power/instances.tsv`` of R12 by each cell's place in the clock network (``make power-estimate``, which classes
the cells of a database and, given sign-off's table, takes its figures).

.. list-table:: Clock network of run R12 (sign-off, typical corner, mW)
   :header-rows: 1

   * - class
     - branch
     - cells
     - internal
     - switching
     - total
   * - leaf buffers (drive register clock pins)
     - free
     - 372 ``buf_16``
     - 7.33
     - 3.18
     - 10.51
   * - leaf buffers
     - gated
     - 1,648 ``buf_16``
     - 3.35
     - 0.99
     - 4.34
   * - inner tree buffers
     - free
     - 130 ``buf_16``
     - 2.61
     - 1.80
     - 4.40
   * - inner tree buffers
     - gated
     - 467 ``buf_16``
     - 0.79
     - 0.61
     - 1.40
   * - tree roots
     - free, gated
     - 25, 160 ``buf_16``
     - 0.73
     - 0.69
     - 1.41
   * - balance buffers
     - free, gated
     - 123, 459 ``buf_8``
     - 1.57
     - 0.58
     - 2.15
   * - trunk, taps and tap delay buffers
     - free
     - 8 + 48
     - 0.90
     - 0.47
     - 1.37
   * - dummy loads of the tree builder
     - free, gated
     - 155, 524
     - 0.49
     - 0
     - 0.49
   * - clock gates, gate buffers, splits
     - 
     - 160, 160, 6
     - 0.63
     - 0.10
     - 0.73

The fanout limit of 8 alone needs about 1,160 leaf buffers for 9,248 flops. The tree builder made 2,020, since
it also limits a cluster's diameter to 60 um and a gate's registers often come in groups of fewer than eight, and
it made every one of them a ``sg13g2_buf_16``. Such a buffer takes 0.078 pJ of internal energy an edge at the
typical corner, four times a ``sg13g2_buf_4`` (0.019 pJ), and 17 fF of input, against 3.7 fF. The leaves of
eight flops has 24 fF of clock pins and some tens of fF of wire. The clock nets
switch 89.5 pF of pins and 73.6 pF of wire in all (the free branch 17.9 and 13.7 pF, the gated branch 71.6 and
59.9 pF before their enables). Of the pin capacitance only 27 pF are flop clock pins; most of the rest are the
inputs of ``buf_16`` buffers. The 582 balance buffers exist because the hook pads every tree to the latest one
(2.75 ns at the tree), and the early free trees and the macro taps take 3 to 11 of them.

The sequential 18.09 mW split 8.63 mW for 7,538 flops behind a clock gate and 9.46 mW for 1,726 without one,
so an ungated flop costs 5.5 uW against 1.1 uW, before its share of the free tree.

.. list-table:: Registers by unit, largest first (sign-off, mW)
   :header-rows: 1

   * - unit
     - gated flops
     - mW
     - free flops
     - mW
   * - fit engines (both)
     - 3,484
     - 7.17
     - 278
     - 1.73
   * - scanner
     - 0
     - 0
     - 366
     - 2.06
   * - registers
     - 0
     - 0
     - 244
     - 1.46
   * - dispatcher
     - 1,678
     - 0.70
     - 92
     - 0.49
   * - occupancy map
     - 1,536
     - 0.29
     - 33
     - 0.16
   * - cluster former and divider
     - 630
     - 0.42
     - 37
     - 0.22
   * - record queue and assembler
     - 210
     - 0.05
     - 155
     - 0.85
   * - banks and hit lanes
     - 0
     - 0
     - 243
     - 1.21
   * - other (APB side, resets, register copies, spares)
     - 0
     - 0
     - 278
     - 1.27

The enables of the 160 clock gates are high in 0% to 63% of the workload's cycles: the multiplier gates 63%
and 55%, the engines' feed and delay gates 43%, the dispatcher's row gates under 1%, the map rows 3%. Among the
ungated registers, the share of cycles in which a group's outputs change (a lower bound of the share in which it
loads) is under 2% for the scanner's map copy (128 flops, 0.71 mW), the record assembler's input word (64,
0.32 mW), the status counters and settings of the register file (about 225, 1.34 mW), the record queue's read
words (64, 0.39 mW), the scanner's window settings (89, 0.52 mW), the banks' read words (138, 0.68 mW) and the
map's group flags (24, 0.11 mW). The engines' control state and the hit lanes change in 3% to 16% of cycles.

The macros' 0.18 mW comes from the internal power of each SRAM's clock pins in its typical Liberty view:
scalar energies for each state of the port's ``MEN``, ``WEN`` and ``REN`` (33.4 pJ a write, 26.0 pJ a read,
0.3 to 1.1 pJ with the memory disabled) and small tables on the address and data pins, with 0.16 uW of leakage.
The timer weights each state by the product of the three pins' duties, as if they were independent. In the
wrapper a port's ``WEN`` or ``REN`` is the same signal as its ``MEN``, so a bank written in 3.7% of cycles is
counted as written in 0.14%. Counted by access, the eight macros draw about 2.1 mW. The macro figure is
therefore an estimate wherever it stands, and sign-off's total is low by about 1.9 mW.

Changes, in order, with what each should save
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Clock buffer sizes. After the tree is built, each tree that arrives at least 0.1 ns ahead of the latest one
   gets the smallest buffers that drive their loads within a ladder of limits (``CLOCK_RESIZE_LOADS``:
   ``buf_4`` to 0.06 pF, ``buf_8`` to 0.12 pF, else ``buf_16``), from the leaves up, and a milder ladder where
   the first makes it too late. The latest trees keep their buffers, so the insertion does not move. A leaf of
   eight flops at a ``buf_4`` edges in about 0.08 ns at the typical corner. This should take the leaves and
   inner trees from 20.7 mW to between 9 mW (every buffer a ``buf_4``) and 12 mW (every one a ``buf_8``).
2. Balance buffers. The padding uses ``sg13g2_buf_2`` (0.13 ns a stage at the slow corner) ahead of each
   tree's driver, which keeps driving the wire, in place of ``buf_8`` behind it. Resized trees arrive later and
   need fewer stages. This should take 2.15 mW to about 0.6 mW.
3. No dummy loads. The tree builder's 679 dummy cells (``-dont_use_dummy_load``) take 0.49 mW and their input
   capacitance.
4. Clock gates on the ungated groups above that load in under 2% of cycles (a patch of the derivative's
   sources in ``dual/``). About 730 flops and 4.1 mW of register power, with their free leaves, should fall by
   about four fifths, about 3.5 mW. The patch adds 23 gates on about 740 flops: the scanner's held groups and
   window settings, the record assembler's word, the register file's settings, counters and read hold, the
   map's group flags, and the capture register of each macro, whose gate opens on the read of the cycle before.
   Each always block on a gated clock has no enable of its own, so the enable multiplexers go (synthesis gives
   49,168 cells against 49,544). The gates of registers with a non-zero reset value also open in reset, so
   that a reset that starts without an edge still loads them.
5. Routing rule. The tree below the taps keeps the default rule (``-apply_ndr none``), the least switched
   capacitance. Only the trunk nets (0.48 mW) are routed at double width and spacing, for their resistance
   across the die.

Together these should bring the clock network from 26.8 to about 12 mW and the total to about 40 mW, against the
targets of 22.8 and 51.0 mW. Two other candidates are not taken. A tree whose near sinks hang on the hub instead
of on padded taps would save some of the balance buffers left after step 2 (about 0.5 mW) at the cost of a new
trunk. Power recovery by sizing down on paths with slack acts on the 10.35 mW of combinational cells and would
eat into the setup margin, which this release must also close.

Run R21, release 1.2's run with the dispatcher's deeper strip buffer, measured the outcome at sign-off on the
same workload: the clock network 13.96 mW, sequential cells 14.83 mW, combinational 10.10 mW, macros 0.18 mW,
39.07 mW in all (10.18 nJ per cluster record against 14.44). The leaves and inner trees took 9.5 mW (R12: 20.7
mW), the balance stages 1.15 mW (2.15 mW).

The flow's estimate at the tree (placement parasitics, the same workload's activity) tracks sign-off's figure
on R12: 26.87 mW of clock network against 26.80, 18.07 against 18.09 of sequential, 10.13 against 10.35 of
combinational (the hold buffers and routed repairs come later), 55.25 against 55.41 mW in all.

Setup and clock slew
~~~~~~~~~~~~~~~~~~~~

R12's worst setup path ran from engine 1's ``op_d`` through four wire buffers and four gates to the partial
products of multiplier B, with its capture clock 0.26 ns earlier than its launch. On R12's placement with the
resized tree the worst paths start at the operand selects ``op_nb`` and ``op_na_high`` of engine 1. Each drives
the selects of a multiplier's 34 rows 450 um away through a tree of ``buf_1`` and ``buf_2`` (1.5 ns from the
clock pin to the first gate). Both get copies of their own (``DUPLICATE_REGISTERS``), like ``op_d``, so that each
copy is placed by its share of the rows. On the routed layout of run R14 the worst path still ran from ``op_nb`` to multiplier B's
partial products, with 0.36 ns of clock skew against it at the slow corner (the launch on the late side of a
free tap's tree, the capture on a gated tree). The operand selects have 2.9 to 5.7 ns to spare on their own
inputs, so ``op_nb``, ``op_na_low``, ``op_na_high`` and ``a_negate`` with their copies, and engine 1's ``op_d``
(+0.77 ns on its input, against +0.18 ns for engine 0's), are clocked one level up their tree, from the input net of
their leaf buffer (``CLOCK_EARLY_REGISTERS``), about 0.25 ns earlier. A parent buffer takes them only while it
has fewer than 8 loads, the kit's fanout limit (run R18 put 14 on one).

A clock gate's enable is checked at the gate's clock pin, which arrives a gated tree's depth (about 1.1 ns)
before the registers that compute the enable. Where a gate drives only one tree, the hook puts that tree's
padding ahead of the gate's clock pin instead of behind the gate (``CLOCK_BALANCE_AHEAD_OF_GATES``), so the
enable check gains the padding and the registers see the same arrival (case P9 of the review).

The one pin over the clock-slew limit in R12 (0.152 ns at the typical corner) was a centre flop tap's input on the
centre group's net, which reaches six taps over 1,100 um of the centre column. The derivative splits the centre
column's two groups at mid-height into four (``CLOCK_CENTRE_HALVES``), each group buffer halfway up its half's
taps, so the hub drives six groups.

On R12's placement six clock gates stand 450 to 700 um from their registers, where the placer put them by their
enable logic, and their gate buffers drive that wire to the root of the gated tree (0.175 ns at the typical
corner at the tree). These trees were also the latest ones. Before the tree is built, a gate farther than 450 um
from its registers' centroid moves halfway towards them (``CLOCK_GATE_MOVE_DISTANCE``), and its enable takes the
longer wire (the enables have over 3 ns of slack). A repeater halfway on such a branch was tried first (trial E3)
and added 0.04 ns to the latest tree. With the moves the latest tree's mean fell from 2.74 to 2.62 ns (trial E5),
and the resized trees must stay 0.1 ns ahead of it. The macro taps keep the tree builder's buffers, since a slower
edge at an SRAM clock pin raises its address hold.

The outline is frozen at R12's die (``OUTLINE_DIE``, 2256.00 x 1409.94 um). The clock gates of step 4 change the
synthesized area, so the starting utilization moves from R12's 0.5187 by the area that they add or remove, and
the floorplan check then holds the die to the frozen one.

Power, spares, scan and layers
------------------------------

* Power grid as the base: Metal5 straps over the whole core and the macros, TopMetal1 straps as supply pins,
  nothing on TopMetal2. The base dropped 0.098% at 36.1 mW. The derivative adds about a third of the cells and
  a quarter of the flops, so its drop stays far under the 3% limit.
* Spare groups on the base's staggered grid and along each channel, over the larger core. The base's grid
  (rows 121 um apart, groups 140 um apart, alternate rows shifted by half a pitch) gave 135 groups of about
  125 um2, 2.04% of 828,484 um2 of cells. On the derivative's core it would give about 158 groups, 1.7% of the
  about 1,140,000 um2 of cells expected at placement. For about 2% (181 groups) the derivative sets groups
  122 um apart on each row (``SPARE_GROUP_PITCH``), with the stagger and the least distance between groups at
  half of that. The lattice's farthest point from a group then falls from 81 to 76 um, and every cell stays
  within 100 um of a group. The floorplan check holds the share between 1.5 and 3%.
* The derivative has no metal-only revision planned, since it carries the production function. It keeps the
  spare groups and the merge loop's 0.6 ns of slack all the same, so that a later metal-only change can be made
  as on the base.
* Scan: the scan ports are the base's, so the chain count is too: eight chains on ``clk`` balanced to within
  three flops, about 1,150 flops each (shift length), and the chain of 79 ``pclk`` flops. Full scan and clock
  gating as the base.
* ``FIT_STATUS[31:16]`` counts exhausted fits of both engines, by one or two in a cycle, and the sticky bit
  ``FIT_STATUS[3]`` sets on either engine's exhausted fit.
* Layers as the base: signals on Metal1 to Metal5, the grid on Metal5 and TopMetal1.

Timing margins and repair
-------------------------

The derivative keeps the base's project margins: at least +0.05 ns of setup slack at the slow corner, +0.03 ns of
hold slack at the fast corner, and 0.6 ns of slack on the merge loop, routed. The flow's repairs aim 0.1 ns above
each, as in the base.

In the base, the routed repair buffers every net at 75% of a slew or capacitance limit, while the repairs at
placement and after the tree work to the limit itself. It therefore buffered 55 nets that were under every limit
before it (run R08). The derivative runs the earlier repairs (``repair_design`` at placement and after global
routing; the repair after the tree is a timing repair only) with a slew and a capacitance margin of 25% (``SLEW_MARGIN`` and ``CAP_MARGIN`` in
``flow/dual.mk``), the same 75%, so that the routed repair finds only what routing changed. In run R12 the routed repair
buffered 28 nets, against 55 in the base's run R10.

Where the ECO stage's size round leaves the worst setup slack of its own extraction under the project margin,
the sizing runs again on its own result, at most twice (``make eco-resize``). The base's size round ends at
+0.111 ns and skips it. In run R12 the derivative's ended at -0.011 ns, and the two extra rounds reached
+0.001 ns at sign-off, so the derivative misses the project margin by 0.049 ns.
