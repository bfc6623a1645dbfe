Heze-CFU plan
=============

Heze-CFU is the strip cluster and micro-TPC fit unit of a gaseous-detector readout ASIC. It takes zero-suppressed
strip hits from three 128-channel digitizers, stores them per trigger window, and turns every closed window into
cluster records that carry a charge centroid and a straight-line fit of the drift heights. It is one flat block,
``heze_cfu``, in IHP SG13G2 at 140 MHz, with eight two-port 256x32 SRAMs, full scan and clock gating.

This note is the specification. What is seen at the ports and registers is in the interface note, which the
testbench is written from. Figures that come from a run name that run in ``runs/``.

The RTL is frozen at commit 72e9b6c, whose function equals that of commit 6c9d5ba, from which run R05 was built.
Run R06 was built from the frozen RTL.
A later RTL change needs a reason from a report, a review or a failing test.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - hit writer
     - ``cfu_hit_lane`` (x3)
     - input register per stream, slot check, bank and address decode, write to its own two banks, map bit set
   * - occupancy map
     - ``cfu_occupancy_map``
     - 4 windows x 384 strips in flops, set by the lanes, cleared by the scanner
   * - scanner
     - ``cfu_scanner``
     - slot state and ``trig_busy``, queue of closed windows, strip-order search, bank read, read mux
   * - cluster former
     - ``cfu_cluster_former``
     - merge decision, 16-strip limit, seed test, cluster sums
   * - centroid divider
     - ``cfu_centroid_divider``
     - pipelined restoring divider, one quotient bit per stage
   * - dispatcher
     - ``cfu_fit_dispatcher``
     - strip buffer, pairs clusters with centroids, hands clusters to free engines, keeps dispatch order
   * - fit engine
     - ``cfu_fit_engine`` (x ``FIT_ENGINES``)
     - heights, weighted sums, solve, residual test, up to two refits, final division
   * - record assembler
     - ``cfu_record_assembler``
     - takes results in dispatch order, builds cluster records and trailers
   * - record queue
     - ``cfu_record_queue``
     - 256 x 64 FIFO in two macros with an output register
   * - control
     - ``cfu_apb_slave``, ``cfu_registers``
     - APB in the ``pclk`` domain, registers in the ``clk`` domain, request/acknowledge crossing
   * - wrappers
     - ``cfu_sram_2p_256x32``, ``cfu_clock_gate``, ``cfu_sync``, ``cfu_reset_sync``
     - the only modules that name kit cells

``FIT_ENGINES`` sets the number of fit engines. Both revisions have one, and their strip buffer is sized for one.
The derivative's sources take one to three engines, and there throughput scales with the count (Dual-engine
derivative note).

Hit writer
----------

A hit on stream k is for strip 128k + channel. Bank b holds strips 64b to 64b+63, so stream k writes only banks 2k
and 2k+1 and the lanes never contend for a memory. The bank address is {slot, strip[5:0]} and the bank word is
the hit's charge and time, data[22:0], with zeros above.

A hit is checked against the slot state in the cycle in which it is taken, and the check is registered with it.
In the next cycle the lane writes the bank and sets the strip's map bit. A later hit to the same strip and window
writes the same address again, so it replaces the earlier one.

A close takes the same two cycles to reach the scanner's window queue as a hit takes to reach the map. Every hit
accepted up to and including the close's cycle is therefore in the map before the window's scan starts.

Scanner
-------

The scanner takes closed windows in the order of their closes. When a window's scan starts it samples the
settings (seed threshold, gap, t0, velocity, cut), which then travel with every strip and cluster of the window.

The search finds the lowest occupied strip of the window's row in two levels: a group-occupied vector over six
64-strip groups picks the group, and a 64-bit search inside it picks the strip. The strip's map bit is cleared and
its bank read is issued. One occupied strip leaves per cycle while the dispatcher has room. With each strip the
scanner passes the next occupied strip of the window, or that there is none, so the cluster former can close a
cluster on its own last strip. After the last strip the scanner sends a window-end beat with the window's strip
count and sequence number, and the slot opens again.

The bank read takes two cycles: the macro samples the address at the end of the issue cycle, and the read data
goes straight into a capture register in the channel at the end of the next one.

Cluster former
--------------

Strips arrive in strip order. A strip joins the open cluster when its distance from the last merged strip is at
most gap + 1 and the cluster holds fewer than 16 strips. Otherwise it starts a new cluster. A gap setting of 3
acts as 2. A cluster spans at most 15 x 3 + 1 = 46 strip positions, so the offset u of a strip from the cluster's
first strip takes 6 bits.

The merge decision is a one-cycle loop, because a gap can only be judged once the previous strip has merged. It
keeps at least 0.6 ns of setup slack at the slow corner, for the metal-only revision's spare gates.

A cluster is kept only if at least one strip's charge is strictly above the seed threshold. That per-strip bit,
``strip_above_seed``, is registered one stage ahead of the merge stage, so the revision's gap qualifier can use
it without new logic in front of the loop. A cluster that is not kept makes no record and uses no engine; it
counts in ``DROPPED``.

Centroid
--------

For a kept cluster with charges w and offsets u, the centroid is the first strip plus sum(w u) / sum(w),
truncated to 6 fraction bits:

   centroid = 64 x first + floor(64 x S1 / S0)

with S0 = sum(w) and S1 = sum(w u). A kept cluster has S0 of at least 1. The quotient has 6 integer and 6
fraction bits, and a restoring divider with one quotient bit per stage forms it in 12 stages.

Fit
---

Every kept cluster is fitted by one engine. For strip i with time t, the height is

   z = clamp(floor((t - t0) x v / 64), -32768, 32767)

where t0 and the velocity v are the window's settings and the floor is an arithmetic shift. The engine accumulates
the weighted sums and solves the weighted least-squares line z = a + b u:

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
   * - S0, S1, S2
     - sum(w), sum(w u), sum(w u^2)
   * - Sz, Suz
     - sum(w z), sum(w u z)
   * - D
     - S0 S2 - S1^2 (never negative)
   * - Nb
     - S0 Suz - S1 Sz, so the slope b = Nb / D
   * - Na
     - S2 Sz - S1 Suz, so the intercept a = Na / D, the height at the cluster's first strip
   * - rD
     - z D - Na - Nb u = r D for a strip with residual r

The residual test needs no division. The worst strip is the one with the largest \|rD\|. On a tie the first one in
strip order is the worst. The worst strip is rejected when \|rD\| > cut x D, more than three strips remain, and
fewer than two refits have been used. A rejection subtracts the strip's terms from the five sums and the engine
fits again. After every fit, the last one included, the engine computes the worst \|rD\| and compares it with
cut x D. When a fit ends with two refits used and the worst residual still above the cut, the engine raises
``fit_exhausted`` for one cycle. It counts in ``FIT_STATUS[31:16]``. A fit that stops because only three strips
remain does not count.

D = 0 means that all remaining weight sits at one offset, as in a one-strip cluster or where every other strip
has zero charge. Such a fit is flagged degenerate: the slope is 0, the intercept is taken from Sz / S0 (0 when S0
is 0), the residual field is 0, no further strip is rejected, and the refits field keeps the refits already
used.

Only the final results are divided. Each is rounded toward minus infinity and then saturated:

.. list-table::
   :header-rows: 1

   * - field
     - value
     - range
   * - slope
     - floor(16 Nb / D)
     - -2048 to 2047
   * - intercept
     - floor(Na / (16 D)), degenerate floor(Sz / (16 S0))
     - -2048 to 2047
   * - residual
     - floor(worst \|rD\| / (16 D)) of the final fit, degenerate 0
     - 0 to 7

The cluster charge in the record is S0 of the cluster as formed, saturated at 4095, and the size is the strip count
as formed.

Arithmetic widths
-----------------

The widths follow the word-growth rules of the fixed-point discussion in the myhdl-list archive (myhdl-list
Mailing List for MyHDL, page 139, the fxintbv thread of December 2009): a product is as wide as its two operands
together, and a sum of N like terms grows by ceil(log2 N) bits. With n at most 16 strips, sums grow by 4 bits.
A signed quantity carries its sign bit in the count.

.. list-table::
   :header-rows: 1

   * - quantity
     - operands
     - width
   * - w
     - charge
     - 10
   * - u
     - offset 0 to 45
     - 6
   * - t - t0
     - 13-bit times, signed difference
     - 14
   * - (t - t0) v
     - 14 x 10
     - 24, shifted by 6 and clamped to 16
   * - z
     - height
     - 16 signed
   * - S0
     - 10 + 4
     - 14
   * - S1
     - 10 + 6 + 4
     - 20
   * - S2
     - 10 + 12 + 4
     - 26
   * - Sz
     - 10 + 16 + 4
     - 30 signed
   * - Suz
     - 10 + 6 + 16 + 4
     - 36 signed
   * - D
     - 14 + 26 and 20 + 20, difference
     - 41
   * - Nb
     - 14 + 36 and 20 + 30, difference
     - 51 signed
   * - Na
     - 26 + 30 and 20 + 36, difference
     - 57 signed
   * - z D, Nb u
     - 16 + 41, 51 + 6
     - 57 signed
   * - rD
     - z D - Na - Nb u
     - 59 signed
   * - cut x D
     - 16 + 41
     - 57
   * - centroid dividend, divisor
     - S1, S0
     - 20, 14

The weights are unsigned, so the products with w gain no extra sign bit beyond the one that z or u z carries.

Fit engine schedule
-------------------

Each engine has two pipelined radix-4 Booth multipliers, A and B, shared by the load, the solve, the residual scan
and the removal of a rejected strip, and three small serial dividers for the final results. The next cluster loads
while the current one is divided, and its result then waits in the result register. The design notes of the fit
engine give the operand widths of every product and what each stage holds.

For an eight-strip cluster with two refits, counted from its first beat:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - count
   * - load of 8 beats
     - 0 to 7
     - 8
   * - height, A and B of the last strip
     - 8 to 13
     - 6
   * - fit 1: solve, cut x D, 8 strips, tail, decision
     - 14 to 29
     - 16
   * - rejection 1
     - 30 to 33
     - 4
   * - fit 2: solve, cut x D, 7 strips, tail, decision
     - 34 to 48
     - 15
   * - rejection 2
     - 49 to 52
     - 4
   * - fit 3: solve, cut x D, 6 strips, tail, decision
     - 53 to 66
     - 14
   * - first beat of the next cluster
     - 67
     -

An engine therefore holds such a cluster for 67 cycles, against 72 allowed (10% under the 80 that two engines at
one cluster per 40 cycles give). About 58 wide products are needed, and the two multipliers issue one each per
cycle. Rejected strips are skipped in later scans. Without that the count would be 70. Other sizes take 2n + 14
cycles without rejection and 4n + 35 with two refits, and a one-strip cluster takes 15, set by the dividers.

The sustained interval is the engine time divided by the engine count, because the dispatcher hands each cluster
to the first engine that can load it.

Centroid latency
----------------

A centroid must reach the dispatcher at most 22 cycles after its cluster's last strip leaves the scanner, because
the order queue pairs each cluster with its centroid. We count from the bank read of the last strip.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - register
   * - bank read
     - 2
     - macro and capture register
   * - transport
     - 1
     - scanner output register
   * - seed test
     - 1
     - former input stage, holds ``strip_above_seed``
   * - merge
     - 1
     - former merge stage
   * - divider input
     - 1
     - former sum stage
   * - divider
     - 12
     - one quotient bit per stage; the first strip is added in the seventh
   * - total
     - 18
     - limit 22

The divider has a fixed latency and never stalls, so the figure holds under back-pressure too.

Record queue
------------

The queue holds 256 records in two macros (low and high word) and drives ``rec_valid`` and ``rec_data`` from an
output register, with a skid register beside it so that a drain after a stall runs at one record per cycle. It
never reads the entry that it writes in the same cycle: an empty queue forwards the record around the macros.
When it is full, the assembler waits, then the engines, the dispatcher and the scanner. The hit streams never
wait.

Control and crossing
--------------------

The APB slave runs on ``pclk`` and the registers on ``clk``. An access crosses by a four-phase request and
acknowledge, each through a two-flop synchronizer. The address, write data and read data sit in hold registers
without reset, which stay stable until the other side has finished with them. The APB side's hold registers load on
the ``pclk`` edge at which ``req`` rises, and the core first reads them three ``clk`` edges after its
synchronizer's first stage takes ``req``. ``read_hold`` loads one ``clk`` edge before ``ack`` rises. Each side sees
the other side's reset state only through a two-flop synchronizer of its own. The core acts on a request only once
it has seen the request low after its own reset, and never while it sees the APB side in reset. The APB side starts
a request only when it sees the core out of reset and the acknowledge low, and ends an access with ``apb_slverr``
when it sees the core in reset. The control notes give the recovery cycle by cycle.

A core reset of 4 ``pclk`` cycles (100 ns at 40 MHz) is enough: in the worst case the APB side raises its request at
the fourth ``pclk`` edge after ``rst_n`` falls and drops it at the fifth, and the core takes its first request
sample at least two core cycles after ``rst_n`` rises. The margin is about 14 ns. The APB reset has no lower bound
of its own, and 100 ns is used for both.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - core
     - ``clk``
     - 7.142 ns, uncertainty 0.21 ns setup, 0.05 ns hold
     - 50 ns, chains 0 to 7
   * - APB
     - ``pclk``
     - 25 ns, uncertainty 0.8 ns setup, 0.05 ns hold, asynchronous to ``clk``
     - 50 ns, chain 8

The functional mode holds ``scan_en`` and ``test_mode`` at 0. The shift mode holds both at 1, so the clock gates
are open and the resets come straight from the pins. Every flop is a scan flop. The eight core chains are
balanced in length and stitched by location, and the APB chain holds the ``pclk`` flops. No chain ends on a
synchronizer's first stage.

Clock gates (``cfu_clock_gate``, test enable from ``scan_en``) sit on the map's window rows, the fit engine's wide
registers, the divider stages, the dispatcher's buffer rows and the record queue's registers.

Floorplan
---------

The core area is the synthesized standard-cell area without buffers plus the macro area, divided by the starting
utilization of 0.52, and the die is 1.6 times as wide as it is tall. Run R02 (commit 6c9d5ba) gave 606,717 um2 of
cells and 770,133 um2 of macros (eight of 702.83 x 136.97 um), so the core is 2066.40 x 1281.42 um after
snapping to the row and track grid, and the die 2086.56 x 1304.10 um.

.. code-block:: text

    +------------------+------------------------+------------------+
    | bank 0   R0      |  hit pins (top)        | bank 4   R0      |
    |  channel A       |  hit lanes, map,       |  channel C       |
    | bank 1   MX      |  scanner               | bank 5   MX      |
    | bank 2   R0      |                        |                  |
    |  channel B       |  cluster former,       |  (kept free)     |
    | bank 3   MX      |  divider, dispatcher,  |                  |
    |                  |  fit engine            |                  |
    +------------------+                        +------------------+
    | APB, registers,  |                        | record queue R0  |
    | trigger (left)   |                        |  channel D -> rec pins (right)
    | clk corner       |  scan pins (bottom)    | record queue MX  |
    +------------------+------------------------+------------------+

The macros stay unrotated, because their supply pins run upright on Metal4 and the horizontal Metal5 straps cross
them. Their signal pins are all on one long edge, so each pair faces a shared channel. The sizes follow from the
macros:

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - size
   * - channel
     - pin rows, capture registers and hold delay of two macros
     - 120 um, with 12 um halos, leaving 90.7 to 94.5 um of rows
   * - left column
     - 4 x 136.97 + 2 x 120 + 12 (banks 1 and 2 back to back)
     - 799.9 um from the top
   * - below the left column
     - 1281.42 - 799.9 - 12
     - about 470 um of rows for the APB slave, registers and trigger logic
   * - right column
     - two pairs of 2 x 136.97 + 120
     - 393.9 um each, with about 470 um of rows between them, kept free (see Keep-outs and capture registers)
   * - centre column
     - 2066.40 - 2 x 702.83 - 2 x 12
     - 636.7 um

The hit pins sit on the top edge over the centre column, stream 0 to 2 from left to right, the record pins on the
right edge at the mouth of channel D, the trigger, APB and reset pins on the left edge under the bank column, the
scan pins on the bottom edge in its left half, and ``clk`` on the left edge within 30 um of the lower-left corner,
where the chip's clock pad sits.

Keep-outs and capture registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No vertical signal layer crosses a macro: the macros block Metal1 to Metal4, and Metal5 runs horizontally. A cell
placed across a macro from its fan-in or fan-out therefore costs a wire round the macro's end, while the global
placer sees only the straight line. In run R06 the routed repair buffered 45 such nets, the longest 1.2 mm of wire
for 0.25 mm between the pins. The dead-end areas between the macros are kept for the cells that belong there by
soft blockages, which the global placer honours and the legaliser, the repairs and the spare groups do not:

.. list-table::
   :header-rows: 1

   * - area
     - cells that belong there
     - placer density
   * - channels A, B and C (banks)
     - the capture registers of the two banks, placed by script, their hold and repair buffers and the spare
       groups on the channel line
     - 0%
   * - channel D (record queue)
     - the queue's read, skid and output registers and the record port registers, about 24,000 um2 in run R06,
       and the queue's spare groups
     - 50% of 68,600 um2 of rows, about 1.4 times that area
   * - pocket between bank 5 and the queue
     - none: its edges carry no macro pin and it reaches the rest only through its mouth
     - 0%, except a 300 um strip along the mouth

A first trial held the bank channels at 35%. The global placer then filled them with the cells most strongly
pulled there, which were the scanner's read multiplexer cells next to the capture registers, and read data from
channels B and C ran through channel A (trial P3-a, 0.37 pF on one capture register). An empty bank channel
leaves those cells in the centre column at the channel mouths. A wire from the pocket's open strip into channel
C or D runs at most 600 um further than the straight line.

The keep-outs take about 435,000 um2 of rows from the global placer, so the movable cells (803,558 um2 in run
R06's placement) fill 61% of the rest, and the placement density is 0.66. A density of 0.70 with the same
keep-outs left the global placer short of its routing target, and the repair after it at -5 ns (trial P3-b). The
fit engine, which this plan first put in the pocket, now stands in the centre column next to the dispatcher that
feeds it.

A register whose data input hangs on an SRAM output alone (the read-data capture registers of the banks and the
queue, 200 in all) is placed beside its pin after global placement. The SRAM's read access takes 5.6 ns of the
7.14 ns period at the slow corner, and in run R06 such a register stood in the centre column, four wire buffers
away, with 0.03 ns of setup slack. ``make check-floorplan`` holds the five blockages to these figures and every
capture register to within 60 um of its pin.

Clock tree
----------

Most sinks (the map, the scanner and the fit engine) sit far from the clock corner, and the farthest, in channel C,
are about 3 mm away. A stock tree with repeaters every 200 um reaches 3.2 to 3.6 ns there, over the cap. We budget
a trunk of hand-placed strong buffers every 600 to 800 um on Metal4 and Metal5 at 0.9 ns, feeding each channel
from its mouth, and the tree below it at 1.5 ns. That is 2.4 ns against the cap of 2.7 ns, a margin of 0.3 ns.
Each clock gate drives one strong buffer. The skew limit is 0.6 ns over every flop and macro clock pin at each
corner, and port registers stay within 0.3 ns of the mean arrival. IHP's fanout limit of 8 binds the tree too.

The macro inputs need about 1.0 ns (data) and 0.85 ns (address) of hold at the slow corner, more than a launching
flop gives, and no early macro clock fits inside the skew limit. The switching macro inputs therefore get delay
cells in their channels, and hold is repaired at the slow and fast corners.

Power grid
----------

Metal1 rails follow the rows (0.44 um). Horizontal Metal5 straps of 1.8 um at a 30.24 um pitch run over the
whole core, the macros included, where they join the macros' Metal4 supply pins. Vertical TopMetal1 straps of
2.2 um at a 75.6 um pitch join the Metal5 straps and are the block's supply pins. Nothing is drawn on TopMetal2,
which the chip keeps for its own power. The static drop limit is 3% per rail.

Metal density
-------------

The kit's density rules are written for a whole chip after its metal fill: a global minimum on every metal layer
(35% on Metal1 to Metal5, 25% on TopMetal1 and TopMetal2) and a minimum of 25% on Metal1 to Metal5 in every
800 x 800 um window, stepped by 400 um. The block carries no metal fill. The flow's fill step places fill cells
in the rows, which add nothing above their Metal1 rails. The block therefore cannot meet these rules on its own,
and sign-off runs DRC without them (the ``density`` setting of its decks stays off). The chip's fill step covers
the block's area, as the integration notes describe.

We ran the kit's density deck alone on the GDS of run R06 (commit b4f0c5d, the GDS of the clean ``make signoff``
run), with ``run_drc.py --density_only`` at 4 threads (6 minutes). The die holds 15 windows of 800 um.

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - minimum
     - 800 um windows under 25%
   * - Activ
     - 35.37%
     - 35%, at most 55%
     - none (rules AFil)
   * - GatPoly
     - 21.11%
     - 15%
     -
   * - Metal1
     - 28.95%
     - 35%
     - none
   * - Metal2
     - 17.04%
     - 35%
     - 14 of 15, lowest 12.1%
   * - Metal3
     - 22.33%
     - 35%
     - 12 of 15, lowest 16.1%
   * - Metal4
     - 15.80%
     - 35%
     - 13 of 15, lowest 8.1%
   * - Metal5
     - 14.57%
     - 35%
     - 15 of 15, lowest 12.8%
   * - TopMetal1
     - 5.70%
     - 25%
     -
   * - TopMetal2
     - 0%
     - 25%
     -

Every maximum passes, and so do the slit rules. Only minimum rules fail: the global ones of Metal1 to TopMetal2
(M1.j to M5.j, TM1.c, TM2.c) and the windows of Metal2 to Metal5 (M2Fil.h to M5Fil.h).

To see what the chip's fill can do over the block, we then ran the kit's metal filler (``filler.py`` with its
batch defaults, metal and top metal only) on a copy of the same GDS. The filler fills only inside a seal ring,
so the copy got a frame on the seal-ring layer around the die, which was removed again before the density deck
ran. With Metal1 to Metal4 kept out of the SRAM outlines, TopMetal1 and TopMetal2 pass (32.26% and 47.12%), but
Metal1 to Metal5 stay under 35% globally (31.29%, 23.38%, 26.58%, 28.01% and 27.67%), and 26 windows of Metal2
to Metal5 stay under 25%. The lowest is 14.4% on Metal2 over the centre column, where the cell rows and their
wiring leave the filler little room. Filling inside the SRAMs as well changed the figures by at most 1.1 points
(Metal4 29.07%, 25 windows). Fill at the kit's default spacing therefore does not bring the block's area to the
window minimums, and the chip needs a denser fill over it (see the integration notes).

Sign-off levels and routed repair
---------------------------------

``heze_cfu`` is one level: the block has no partition and no child timing view, and sign-off times the whole
layout flat in each mode and at each corner. The comparison of flat timing across a hierarchy with the timing of
its partitions therefore does not apply, and the sign-off command reports its ``levels`` check as not applicable.

The repairs before routing see estimated wires only. Routed wires that leave a channel detour round a macro, and
a few came out over the Liberty slew and capacitance limits (runs R04 and R05). The flow therefore has an ECO
stage on the routed database (``make eco``): it extracts the layout at each corner, puts a buffer beside the
driver of each net at 75% of a limit or more, repairs hold with 0.03 ns of margin, makes any clock-tree buffer
whose net ends in a slow edge the strongest buffer, and routes the changed nets again. The nets with a
non-default rule (the trunk) are routed again from their guides in every round: a second round that left them
as the first round had written them broke the connectivity of four trunk nets in the detailed route (trial
P2-j).

Since run R07 the first round also sizes cells up, and only that, on every path with less than 0.08 ns of setup
slack at the slow corner, ahead of the hold repair. That sizing sees the wires from before the round, and in R07
the routing of the nets that it changed took 0.085 ns from the path that it had brought to +0.071 ns
(``u_dispatcher.strip_read[2]`` to ``strip_space``, -0.014 ns at sign-off). Since run R08 a second round reads
the first round's extraction, sizes cells up for setup with 0.1 ns of margin and repairs hold, and routes only the
nets of the cells that it resized and the trunk. The metal-only respin can neither move nor resize a cell, and its
router moves neighbouring wires, so the base revision keeps a project margin of 0.05 ns of setup slack at the slow
corner and 0.03 ns of hold slack at the fast corner, in both modes. The two registers that start the worst setup
paths of run R06 (``a2_accumulate`` of the fit engine, 58 loads, and the dispatcher's ``order_read[0]``, 109
loads) reached their logic through four levels of buffers, 0.87 ns at the slow corner. The flow copies each after
the first global placement, so that no copy drives more than 20 loads (7 copies), and the copies join the scan
chains like any other register.

Corners and parasitics
----------------------

Sign-off times the layout at the slow corner (1.08 V, 125 C) with the largest wire capacitance, at the fast corner
(1.32 V, -40 C) with the smallest, and at the typical corner. It extracts the final layout once with the kit's
nominal OpenRCX rules (``IHP_rcx_patterns.rules``, the same file as the flow's ``rcx_patterns.rules``) and
writes the slow and the fast SPEF from that extraction with every capacitance, to ground and coupling alike,
scaled by 1.12 and 0.88. Resistance stays nominal. It also sets the cut resistances of the technology LEF before
it extracts, which changes no value in the SPEF of R06's database. The kit's three Magic rule sets give a
comparable spread: over all their table entries, the maximum set is a median 10.5% above the nominal one in
coupling capacitance, 15.5% in capacitance to ground and 17% in resistance, and the minimum set 10.4%, 14.8% and
17% below it.

The hand-off SPEF (``make handoff``) is extracted the same way. On R06's final database the totals match those of
sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - corner
     - capacitance, hand-off
     - capacitance, sign-off
     - ratio
   * - slow
     - 503.477 pF
     - 503.477 pF
     - 1.0000
   * - typical
     - 449.533 pF
     - 449.533 pF
     - 1.0000
   * - fast
     - 395.589 pF
     - 395.589 pF
     - 1.0000

Both give 8.156 MOhm summed over all resistors at every corner. The typical files are identical apart from the
date line.

The ECO stage and the clock script still scale resistance and both capacitances alike by 1.11 and 0.89 after the
nominal extraction, which takes the "about 11% from nominal" of the sign-off tool's timing help for every
parasitic. Against sign-off that is 11% more resistance and 0.9% less capacitance at the slow corner, and
11% less resistance and 1.1% more capacitance at the fast corner. Their slow and fast figures are therefore
estimates: the ECO stage's slew, capacitance and hold counts, and the clock script's insertion, skew and port
register offsets at those corners. The typical corner is not scaled, so the clock script's typical figures,
clock slew included, rest on the same parasitics as sign-off's. On R06 the clock script put the mean ``clk``
arrival at 2.307 ns slow, 1.482 ns typical and 1.016 ns fast, where sign-off read 2.292, 1.482 and 1.033 ns.

Spare cells
-----------

A spare group is a scan flop, a mux2, a nand2, a nor2, an inverter and an and2 or or2, with a tie-high and a
tie-low cell, 125 um2. Groups sit on a staggered grid, rows 121 um apart and groups 140 um apart along a row,
with alternate rows shifted by 70 um, plus one line along each channel, one group beside the cluster former and
one beside the fit status register. The farthest point of a staggered lattice from its nearest group is the
centre of the circle through three neighbouring groups, 80.8 um for these pitches, so every cell can lie within
100 um of a group once groups are snapped to rows and kept off the macros. Run R02 placed 135 groups (2.04% of
cell area) with the farthest cell 94.6 um from a spare cell. The spare flops are clocked by ``clk`` and sit in
their local scan chains.

Respin preparation
------------------

The metal-only revision makes two changes, each under 30 gates from spare cells.

* Gap tolerance only after a strip above the seed threshold. The base registers ``strip_above_seed`` in the
  former's input stage, one stage ahead of the merge decision, and the merge loop keeps 0.6 ns of slack for the
  spare gates and their wire.
* A sticky bit in ``FIT_STATUS[3]``, set when an engine exhausts its refits with the residual still above the cut.
  The base computes that condition after every fit as the registered ``fit_exhausted`` pulse, which already feeds
  the exhausted-fits counter, so the revision adds one spare flop and its set and clear gates.

Unit notes
----------

The design notes in ``doc/design`` give each unit's stages cycle by cycle: Hit lanes, occupancy map and scanner;
Cluster former, centroid divider and fit dispatcher; Fit engine; Control and record path. The Reference model note
describes the model that generates the bench's cases.
