R13: clock-power trials of the derivative at the tree
=====================================================

Each trial ran the tree stage (``make cts`` with the derivative's settings, 4 threads) on a copy of run R12's
placed database, except trial H, which ran synthesis, floorplan, placement and the tree from the sources with the
new clock gates (8 threads). Power is the flow's estimate at the tree (``make power-estimate``: placement
parasitics, the typical corner and the activity of R12's sign-off workload), which on R12's own tree read
26.87 mW of clock network against sign-off's 26.80 and 55.25 mW in all against 55.41. Insertion, skew and slew
are the project's clock report at the tree, in the functional mode. Setup is the clock report's worst slack at the
slow corner after the tree's timing repair, hold the repair's count of hold buffers.

What each trial changed
-----------------------

* A: buffers of four and eight only (``-buf_list``, ``-sink_clustering_buffer`` and ``-tree_buf`` of
  ``sg13g2_buf_8``), no dummy loads, balance stages of ``sg13g2_buf_2`` behind each tree's driver.
* B: as A, with ``sg13g2_buf_4`` at the sinks.
* C and D: every buffer of the tree builder resized by its load after the tree (R12's tree and A's), without a
  timing check.
* E: R12's tree, then each tree resized by ladders of load limits and kept only where it stays 0.1 ns ahead of
  the latest tree, judged after a new parasitic estimate; balance stages of ``buf_2`` ahead of each driver.
* F: as E, with ``buf_2`` leaves in the first ladder.
* E2: E with the centre column's groups split at mid-height (``CLOCK_CENTRE_HALVES``).
* E3: E2 with a repeater halfway on each gate branch longer than 450 um.
* E4: E3 with every leaf of a tree sized by its heaviest leaf, and the macro taps left as built.
* E5: E4 with the far gates moved towards their registers (``CLOCK_GATE_MOVE_DISTANCE``) instead of repeaters.
* E6: E5 with each leaf sized by its own load again. These are the settings that the release carries.
* H: E6's settings on the first placement with the 23 new clock gates and the copies of ``op_nb`` and
  ``op_na_high``. Its power uses R12's activity, which does not name the new gates' enables, so the timer
  propagates them and the figure is rough.
* I: H's placement with the padding of a gate's only tree ahead of the gate's clock pin
  (``CLOCK_BALANCE_AHEAD_OF_GATES``).

Results
-------

.. list-table::
   :header-rows: 1

   * - trial
     - clock network (mW)
     - total (mW)
     - balance buffers
     - hold buffers
     - latest tree (ns)
     - insertion, skew (slow, ns)
     - worst clock slew, typical (ns)
     - pins over 0.15 ns, typical
     - setup (ns)
   * - R12
     - 26.87
     - 55.25
     - 582
     - 1,112
     - 2.750
     - 2.776, 0.295
     - 0.183
     - 11
     - -0.022
   * - A
     - 20.75
     - 49.10
     - 787
     - 1,411
     - 2.799
     - 3.125, 0.350
     - 0.284
     - 45
     - -0.181
   * - B
     - 19.93
     - 48.28
     - 784
     - 1,680
     - 2.799
     - 3.144, 0.608
     - 0.284
     - 44
     - -0.187
   * - C
     - -
     - -
     - 794
     - 1,367
     - 3.190
     - -
     - -
     - -
     - -
   * - D
     - -
     - -
     - 767
     - 1,248
     - 3.176
     - -
     - -
     - -
     - -
   * - E
     - 13.77
     - 42.01
     - 339
     - 742
     - 2.749
     - 2.775, 0.352
     - 0.183
     - 9
     - -0.016
   * - F
     - 13.47
     - 41.68
     - 264
     - 762
     - 2.749
     - 2.820, 0.479
     - 0.218
     - 244
     - +0.001
   * - E2
     - 14.26
     - 42.52
     - 337
     - 839
     - 2.740
     - 2.766, 0.371
     - 0.175
     - 1
     - +0.004
   * - E3
     - -
     - -
     - 379
     - 811
     - 2.780
     - 2.817, 0.349
     - 0.137
     - 0
     - +0.095
   * - E4
     - 17.23
     - 45.54
     - 398
     - 974
     - 2.780
     - 2.806, 0.329
     - 0.137
     - 0
     - +0.005
   * - E5
     - 18.55
     - 46.86
     - 249
     - 844
     - 2.620
     - 2.646, 0.285
     - 0.150
     - 0
     - 0.000
   * - E6
     - 15.38
     - 43.64
     - 239
     - 882
     - 2.620
     - 2.646, 0.354
     - 0.150
     - 0
     - +0.061
   * - H
     - 13.13
     - 40.93
     - 443
     - 688
     - 2.713
     - 2.771, 0.325
     - 0.143
     - 0
     - +0.096
   * - I
     - -
     - -
     - 361
     - 713
     - -
     - -
     - -
     - -
     - +0.094

Cause and fix
-------------

The tree builder made every buffer a ``sg13g2_buf_16`` in R12, whatever its load. Smaller cells for the tree
builder itself (A, B) made the trees slower, and the balance stages of ``buf_2`` behind the tap drivers then drove
the macro branches (0.39 ns edges), so the insertion rose to 3.1 ns. Resizing every buffer after the tree (C, D)
slowed the latest trees by 0.44 ns. Resizing only the trees that arrive early (E) kept the latest tree at 2.75 ns
and halved the clock network's power, because the early trees are the free ones, which switch on every cycle.

The remaining slew faults sat on the centre group's net, which reached six taps over 1,100 um (0.183 ns), and on
gate branches of up to 700 um (0.175 ns). The halves (E2) cleared the first. Repeaters on the long gate branches
(E3) cleared the second but made those trees the latest (2.78 ns). The branches are long because the placer put
those six gates by their enable logic, so E5 moved them halfway towards their registers before the tree, which
cleared the slew and took the latest tree to 2.62 ns. A uniform size for the leaves of a tree (E4, E5) cost
3.2 mW and gave no better slack, so E6 dropped it (review case P3).

On its own placement with the new gates (H) the latest tree came out at 2.713 ns, on the dispatcher's load gate,
and the insertion at 2.771 ns, 0.005 ns under R12's at the same stage. R12's routed layout read 2.689 ns. The
copies of the operand selects took the setup slack after the tree's repair from -0.022 ns (R12) to +0.096 ns, and
the placement repair ended at +0.101 ns. A placed netlist of H passed sign-off's crossings, structure, size and
equivalence checks (``--only``). Not run on any trial: routing, and sign-off's power, which needs the final
layout.

The first attempt of run R14 (commit 8fe1aa9, H's settings) was stopped after global routing. Its repair there
ended at -0.021 ns on the enable of engine 1's worst-strip gate (``u_worst_gate``), whose clock pin stands at
1.21 ns while the residual registers that compute the enable are clocked at 2.34 ns. That gate's tree was padded
by one stage behind the gate. Trial I moves such padding ahead of the gate's clock pin, which makes the gate's
clock 0.1 ns later with its tree as late as before. After the tree's own repair the gate checks read the same
(+0.094 ns against +0.096 ns), since that repair works only to its margin and H had already sized the path, but
I leaves the path's cells for the repair after global routing. Trial I was not routed; the second attempt of R14
is the run that measures it.
