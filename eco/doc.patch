--- a/doc/design/cluster.rst
+++ b/doc/design/cluster.rst
@@ -119,8 +119,9 @@
 * Merge stage. The strip joins or closes its cluster, and the beat for the dispatcher is formed.
 * Sum stage. S0 and S1 are accumulated. This register is the divider input.
 
-A strip joins the open cluster when its distance from the previous strip of the window is at most gap + 1 and the
-cluster holds fewer than 16 strips. A gap register value of 3 acts as 2. The previous strip is always the last
+A strip joins the open cluster when the cluster holds fewer than 16 strips and either its distance from the
+previous strip of the window is 1, or the distance is at most gap + 1 and the previous strip's charge is strictly
+above the seed threshold. A gap register value of 3 acts as 2. The previous strip is always the last
 merged strip, because a strip that does not join opens a new cluster. With the scanner's lookahead the decision is
 taken on the strip itself, as whether the next strip will join. A cluster therefore closes on its own last strip
 (``scan_last`` or a next strip too far away or a full cluster) and never waits for the next beat.
@@ -131,11 +132,11 @@
 * ``seed_seen``, the OR of ``strip_above_seed`` over those strips,
 * ``offset``, the offset u of the strip waiting in the input stage.
 
-The decision itself is a few gates on the near flag, the step, the registered gap and ``open_count``.
-``strip_above_seed`` is a register of the input stage, one stage ahead of the merge stage, and ``seed_seen`` is a
-register of the merge stage. A later metal change can gate the registered gap bits (``input_gap``) with these two
-bits without touching the rest of the stage. The loop must keep at least 0.6 ns of setup slack at the slow corner
-for that change.
+The decision itself is a few gates on the near flag, the step, the registered gap, ``strip_above_seed`` and
+``open_count``. The strip in the input stage is the strip before the gap, and its ``strip_above_seed`` is a
+register of the input stage, one stage ahead of the merge stage. The distance-2 and distance-3 terms are ANDed
+with it. The base revision had no such term, and the production revision adds it as two spare AND gates on the
+registered gap bits (``input_gap``). The loop keeps at least 0.6 ns of setup slack at the slow corner for them.
 
 The offset is carried as a register because the product w u must start at the beginning of the merge stage. A
 cluster spans at most 46 strips (15 steps of three), so u fits six bits. The product is registered in the merge
--- a/doc/design/control.rst
+++ b/doc/design/control.rst
@@ -434,7 +434,11 @@
 
 Unmapped word addresses read 0 and ignore writes, with OKAY. Writes to read-only registers are
 ignored, with OKAY. ``apb_addr[1:0]`` is ignored, and the whole 12-bit word address is decoded, so
-there are no aliases. FIT_STATUS bit 3 reads 0.
+there are no aliases.
+
+FIT_STATUS bit 3 is ``exhausted_seen``, a core flop with the counters' reset. It is set at the edge at which
+``exhausted_step`` is not 0, that is where EXHAUSTED_FITS counts, and cleared at the edge of ``counters_clear``
+unless a step arrives in that cycle. No write reaches it, and the APB reset does not reach the core flops.
 
 The event pulses are registered at the register file before they are counted, because they come
 from units across the die. Each set bit of ``late_hit`` and ``fit_exhausted`` counts once, so up to
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -274,17 +274,18 @@
    * - 0x000
      - ``ID``
      - RO
-     - [31:16] 0x4843, [15:8] revision 0x01, [7:4] 0, [3:0] fit engines
+     - [31:16] 0x4843, [15:8] revision 0x01 (also in the production revision), [7:4] 0, [3:0] fit engines
      - 0x4843_010N
    * - 0x004
      - ``CONTROL``
      - W
-     - [0] write 1 to clear every counter; reads 0
+     - [0] write 1 to clear every counter and ``FIT_STATUS[3]``; reads 0
      - 0
    * - 0x008
      - ``CLUSTER_CFG``
      - RW
-     - [9:0] seed threshold, [17:16] gap tolerance (3 acts as 2)
+     - [9:0] seed threshold, [17:16] gap tolerance (3 acts as 2), applied only after a strip above the seed
+       threshold
      - 0x0001_0010
    * - 0x00C
      - ``FIT_CFG``
@@ -319,8 +320,8 @@
    * - 0x030
      - ``FIT_STATUS``
      - RO
-     - [2:0] engine busy, one bit per engine, [3] reserved, reads 0, [31:16] fits that ended with both refits used
-       and the largest residual still above the cut
+     - [2:0] engine busy, one bit per engine, [3] set once a fit counts in [31:16] (sticky), [31:16] fits that
+       ended with both refits used and the largest residual still above the cut
      - 0
    * - 0x034
      - ``DROPPED``
@@ -332,6 +333,11 @@
 end OKAY. Every counter saturates at its all-ones value and clears with ``CONTROL[0]`` and with the core reset.
 Bits of an engine that is not built read 0.
 
+``FIT_STATUS[3]`` is set when a fit counts in ``FIT_STATUS[31:16]`` and stays set until it is cleared. It reads 0
+after the core reset. It is cleared by ``CONTROL[0]``, in the same cycle as the counters, and by the core reset,
+never by the APB reset alone or by a write to ``FIT_STATUS``. After every clear and reset it therefore reads 1
+exactly when such a fit has been counted since, even once ``FIT_STATUS[31:16]`` has saturated.
+
 A settings write takes effect for every window whose scan starts after the write has completed on the APB port.
 A window's settings are sampled when its scan starts and stay with all of its clusters, so a write never reaches
 a window whose scan has started.
@@ -403,3 +409,5 @@
      - the fit engines and the scanner wait; no hit, close or record is lost, and the hit streams stay ready
    * - counter increment and clear in one cycle
      - the counter restarts at that cycle's count
+   * - exhausted fit counted in the cycle of a clear
+     - ``FIT_STATUS[3]`` reads 1
--- a/doc/model.rst
+++ b/doc/model.rst
@@ -25,7 +25,8 @@
    * - ``Settings``
      - seed, gap, t0, velocity and cut of one window, reset values as defaults
    * - ``form_clusters``, ``is_seeded``
-     - merge rule with the 16-strip limit (gap 3 acts as 2), seed test (strictly above)
+     - merge rule with the 16-strip limit (gap 3 acts as 2), gaps bridged only after a strip above the seed
+       threshold (``bridges``), seed test (strictly above)
    * - ``centroid_q``
      - 64 x first strip + floor(64 x S1 / S0)
    * - ``height``, ``fit_cluster``
@@ -35,7 +36,7 @@
    * - ``process_window``
      - one closed window to its cluster records and trailer
    * - ``Core``
-     - hit rows of the four slots, settings, sequence number, counters and register reads
+     - hit rows of the four slots, settings, sequence number, counters, ``FIT_STATUS[3]`` and register reads
 
 ``fit_cluster`` keeps every pass of a fit (sums, D, numerators, every r x D and the worst strip), which makes a
 mismatch against the RTL easy to trace.
@@ -113,6 +114,18 @@
      - 37
      - residual ties, a residual equal to the cut, the three-strip stop, cut 0, saturation of heights, slope,
        intercept, residual and charge sum, floors of negative values, the widest sums, velocity 0, strips 0 and 383
+   * - ``respin_gaps``
+     - 6
+     - 73
+     - 35
+     - gaps of distance 2 and 3 after a strip at the seed threshold (split) and one above it (joined) at gap 1, 2
+       and 3, gap 0, charge 0, clusters that only the base rule merges, seeds 0 and 1023
+   * - ``respin_sticky``
+     - 7
+     - 84
+     - 19
+     - ``FIT_STATUS`` read after a three-strip stop, two refits inside the cut, an exhausted fit, a write to
+       ``FIT_STATUS``, ``CONTROL`` 0 and 1, an exhausted five-strip fit and a window with one exhausted fit
 
 In ``settings`` the window before each changed one is drained with ``E`` before that window closes, so the scanner
 is idle and starts the window within a few cycles of its close. The writes follow after ``D 20`` (32 cycles) and an
@@ -139,8 +152,8 @@
 Where the rules leave room, the model takes the following readings:
 
 - A fit whose second rejection leaves three strips, with the worst residual still above the cut, counts as
-  exhausted, because it ends with two refits used. Only a fit that stops with fewer than two refits because three
-  strips remain is not counted. The ``fit`` case contains one such cluster.
+  exhausted and sets ``FIT_STATUS[3]``, because it ends with two refits used. Only a fit that stops with fewer
+  than two refits because three strips remain is not counted. The ``fit`` case contains one such cluster.
 - The charge sum in a cluster record is taken over every strip of the cluster as formed, rejected strips included.
 - The sequence number is not cleared by ``CONTROL[0]``. The ``random`` case clears the counters half way and
   expects the sequence to continue.
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -13,6 +13,10 @@
 Run R06 was built from the frozen RTL.
 A later RTL change needs a reason from a report, a review or a failing test.
 
+This copy of the plan is the specification of the production revision, a metal-only change of the base layout.
+It differs from the base in the gap rule of the cluster former and in bit 3 of ``FIT_STATUS`` (section Production
+revision).
+
 Data flow
 ---------
 
@@ -93,18 +97,23 @@
 Cluster former
 --------------
 
-Strips arrive in strip order. A strip joins the open cluster when its distance from the last merged strip is at
-most gap + 1 and the cluster holds fewer than 16 strips. Otherwise it starts a new cluster. A gap setting of 3
-acts as 2. A cluster spans at most 15 x 3 + 1 = 46 strip positions, so the offset u of a strip from the cluster's
-first strip takes 6 bits.
+Strips arrive in strip order. A strip joins the open cluster when the cluster holds fewer than 16 strips and
+either the strip is adjacent to the last merged strip (distance 1), or its distance is at most gap + 1 and the
+last merged strip has a charge strictly above the seed threshold. Otherwise it starts a new cluster. A gap
+setting of 3 acts as 2. A cluster spans at most 15 x 3 + 1 = 46 strip positions, so the offset u of a strip from
+the cluster's first strip takes 6 bits.
+
+The gap is judged by the strip before it, not by the cluster. For example, with gap 1 and seed threshold 100,
+strips 40, 42 and 44 with charges 300, 100 and 300 form two clusters, 40 to 42 and 44, because the charge of
+strip 42 equals the threshold. The base revision merges all three. Strips 40, 41 and 42 with the same charges
+form one cluster, since adjacent strips always join.
 
 The merge decision is a one-cycle loop, because a gap can only be judged once the previous strip has merged. It
 keeps at least 0.6 ns of setup slack at the slow corner, for the metal-only revision's spare gates.
 
 A cluster is kept only if at least one strip's charge is strictly above the seed threshold. That per-strip bit,
-``strip_above_seed``, is registered one stage ahead of the merge stage, so the revision's gap qualifier can use
-it without new logic in front of the loop. A cluster that is not kept makes no record and uses no engine; it
-counts in ``DROPPED``.
+``strip_above_seed``, is registered one stage ahead of the merge stage, so the gap rule adds only an AND gate in
+front of the loop. A cluster that is not kept makes no record and uses no engine; it counts in ``DROPPED``.
 
 Centroid
 --------
@@ -150,8 +159,10 @@
 fewer than two refits have been used. A rejection subtracts the strip's terms from the five sums and the engine
 fits again. After every fit, the last one included, the engine computes the worst \|rD\| and compares it with
 cut x D. When a fit ends with two refits used and the worst residual still above the cut, the engine raises
-``fit_exhausted`` for one cycle. It counts in ``FIT_STATUS[31:16]``. A fit that stops because only three strips
-remain does not count.
+``fit_exhausted`` for one cycle. It counts in ``FIT_STATUS[31:16]`` and sets the sticky bit ``FIT_STATUS[3]``. A
+fit that stops with fewer than two refits because only three strips remain neither counts nor sets the bit. A fit
+whose second rejection leaves three strips and whose worst residual is still above the cut has used both refits,
+so it counts.
 
 D = 0 means that all remaining weight sits at one offset, as in a one-strip cluster or where every other strip
 has zero charge. Such a fit is flagged degenerate: the slope is 0, the intercept is taken from Sz / S0 (0 when S0
@@ -667,17 +678,30 @@
 cell area) with the farthest cell 94.6 um from a spare cell. The spare flops are clocked by ``clk`` and sit in
 their local scan chains.
 
-Respin preparation
-------------------
-
-The metal-only revision makes two changes, each under 30 gates from spare cells.
+Production revision
+-------------------
 
-* Gap tolerance only after a strip above the seed threshold. The base registers ``strip_above_seed`` in the
-  former's input stage, one stage ahead of the merge decision, and the merge loop keeps 0.6 ns of slack for the
-  spare gates and their wire.
-* A sticky bit in ``FIT_STATUS[3]``, set when an engine exhausts its refits with the residual still above the cut.
-  The base computes that condition after every fit as the registered ``fit_exhausted`` pulse, which already feeds
-  the exhausted-fits counter, so the revision adds one spare flop and its set and clear gates.
+The production revision keeps every device, contact and placement of the base layout and changes only Metal1 and
+above. Its RTL is the frozen RTL with two changes, each under 30 gates from spare cells. The base was prepared for
+both: ``strip_above_seed`` is registered in the former's input stage, one stage ahead of the merge decision, and
+every fit, the last one included, compares its worst residual with the cut.
+
+* Gap rule (section Cluster former). In the merge stage the distance-2 and distance-3 terms of the join decision
+  are ANDed with ``strip_above_seed`` of the strip in the input stage, which is the strip before the gap. In the
+  netlist every functional load of ``input_gap[0]`` and ``input_gap[1]`` takes ``input_gap[k]`` AND
+  ``strip_above_seed`` instead, which is the same function because a gap setting of 0 allows distance 1 only.
+  That is two spare AND gates in the merge loop, which keeps 0.6 ns of slack for them and their wire.
+* Sticky bit ``FIT_STATUS[3]``. A new core register, ``exhausted_seen``, is set on every edge at which the
+  exhausted-fits counter counts and cleared by ``CONTROL[0]`` together with the counters. A fit that is counted in
+  the cycle of the clear is kept, as in the counters, so the next state is ``|exhausted_step`` OR
+  (``exhausted_seen`` AND NOT ``counters_clear``). The core reset clears it and the APB reset alone does not. In the
+  netlist it is one spare flop, whose reset pin moves from its tie to the core reset net of the register file,
+  with its set and clear gates, and the read path of ``read_hold[3]`` ORs in ``exhausted_seen`` for the
+  ``FIT_STATUS`` word.
+
+The ``ID`` register reads 0x4843_010N in both revisions. Its revision field is a constant of the register file's
+read multiplexer, so a new value would need gates in the read path and not only new tie connections, and nothing
+in the interface needs it. Software cannot tell the revisions apart by ``ID``.
 
 Unit notes
 ----------
--- a/doc/testbench.rst
+++ b/doc/testbench.rst
@@ -43,7 +43,7 @@
 runs. The model follows the plan (sections Cluster former, Centroid and Fit) with 64-bit integers, which hold
 every quantity of the plan's width table. It takes a window's settings at the cycle of its close, which equals the
 settings at its scan start because the bench changes settings only when no closed window waits for its scan.
-With ``+expect=model`` a case run is judged by the model instead of the file. Both agree on all seven cases in
+With ``+expect=model`` a case run is judged by the model instead of the file. Both agree on all nine cases in
 ``tests/cases``.
 
 Commands
@@ -102,7 +102,7 @@
 Runs are named by their plusargs. ``+period_ns`` is added last by the sign-off tool. Case files are read from
 ``tests/cases`` (``+cases=DIR`` moves them). ``+case=A,B`` plays several cases in one run with a reset of both
 domains between them, and without it a case run plays the case of its own name, except that ``random`` also plays
-``replace`` and ``settings`` also plays ``fit``.
+``replace``, ``settings`` also plays ``fit``, and ``respin`` plays ``respin_gaps`` and ``respin_sticky``.
 
 .. list-table::
    :header-rows: 1
@@ -154,8 +154,8 @@
      - reset values; every bit of each RW field written alone and read back; byte offsets ignored; unmapped
        addresses (also with address bits 6 to 11 set) read 0 and change nothing; read-only registers ignore
        writes; each counter made to count; engine busy flags seen while a large window is fitted, absent engines
-       and reserved bits 0; random settings reach the datapath; ``CONTROL`` 0 leaves the counters, 1 clears them;
-       66,000 late hits while a full record queue holds a slot busy
+       and reserved bits 0, ``FIT_STATUS[3]`` against the model; random settings reach the datapath; ``CONTROL`` 0
+       leaves the counters, 1 clears them; 66,000 late hits while a full record queue holds a slot busy
      - R9
    * - ``+test=traffic``
      - generated traffic: 50 windows with settings changed every six, written alternately after a large window's
@@ -182,12 +182,22 @@
      - reset values after every reset that includes the core, kept state after an APB reset alone, traffic after
        each reset against the model, reset rules
      - R8, S1
+   * - ``+test=respin``
+     - cases ``respin_gaps`` (gaps at distance 2 and 3 after a strip at the seed threshold and one above it, at gap
+       settings 1, 2, 3 and 0, clusters that only the base rule merges, seeds 0 and 1023) and ``respin_sticky``
+       (``FIT_STATUS`` after a three-strip stop, after two refits inside and above the cut, after a write to it and
+       to ``CONTROL``); then an APB reset alone with the block idle, a core reset in generated traffic with closes
+       held until ``FIT_STATUS`` has been read, one exhausted fit and a counter clear
+     - records and register reads of the cases; ``FIT_STATUS`` unchanged by the APB reset and 0 after the core
+       reset; counters and ``FIT_STATUS[3]`` against the model
+     - production revision
 
 In the transfer sweeps the reset starts 20 ns before the setup cycle and moves by one ``clk`` period, with a random
 phase, until 30 ns after the end of a normal access. Every fourth reset lasts 100 to 200 ns, the others 100 ns.
 With both resets, every third one is staggered: ``presetn`` first and released first.
 
-The runs take about 23 s of processor time together on the RTL.
+The twelve runs took 35 to 45 s of processor time together on the RTL in three sign-off runs on a loaded
+machine. The ``respin`` run takes about 1 s of that.
 
 Running it
 ----------
