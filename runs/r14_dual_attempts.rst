R14 and R16: attempts at release 1.2's derivative that did not close
====================================================================

Both attempts were ``make signoff-dual NUM_CORES=8`` from a clean checkout, beside ``make signoff`` of release
1.0 at 4 threads (run R15 for the second).

First attempt, commit 8fe1aa9
-----------------------------

Synthesis, floorplan, placement and the tree came out as trial H of record R13, figure for figure. The repair
after global routing ended on the enable of engine 1's worst-strip gate::

    final |  2 |  217 |  0 |  0 |  118 |  +0.0% |  -0.021 |  -103.8 |  -0.0 |  3 | g_engine\[1\].u_engine.u_worst_gate.u_gate/GATE

The gate's clock pin stands at 1.21 ns at the slow corner, the residual registers that compute its enable at
2.34 ns, and the enable takes 17 levels of logic (5.4 ns). The gate's tree was padded by one stage behind the
gate. The run was stopped there, and commit 1d250ca puts the padding of a gate's only tree ahead of the gate's
clock pin (trial I, review case P9).

Second attempt, commit 1d250ca
------------------------------

The tree gave 361 balance buffers and 713 hold buffers (trial I). The repair after global routing ended at
-0.011 ns, still on the same gate, and the routed layout had no router violation. The ECO stage then read:

.. list-table::
   :header-rows: 1

   * - round
     - what it changed
     - setup, slow (flow's extraction)
     - hold, fast
   * - repair
     - nets buffered at 75% of a limit, 23 clock-tree buffers made ``sg13g2_buf_16`` (FLW-9202)
     - +0.004 ns
     - +0.017 ns
   * - size
     - 11 cells sized up
     - -0.024 ns
     - +0.030 ns
   * - resize, round 1
     - 4 cells sized up
     - -0.001 ns
     - +0.030 ns
   * - resize, round 2
     - 3 cells sized up
     - -0.003 ns
     - +0.030 ns

On the final database, extracted at the slow corner, the worst gate enable read +0.11 ns, so the padding ahead of
the gate had done its part. The one failing endpoint was engine 1's ``product_sum[27]`` of multiplier B::

    g_engine[1].u_engine.op_nb$_DFF_PN0_/CLK   2.62 ns   centre middle east flop tap, 5 balance stages, three buf_4 levels
    op_nb/Q .. place22224/X                    or3, a221oi, mux2, and2, two buf_16, 11 xor2/xnor2 levels   6.31 ns
    u_multiplier_b.product_sum[27]/CLK         2.26 ns   multiplier B's gated tree (early derate)

The capture clock is 0.36 ns earlier than the launch with the 5% derate on both branches. The operand selects
have time to spare on their inputs (``op_nb`` +5.7 ns, ``op_na_low`` +5.6 ns, ``op_na_high`` +2.9 ns,
``a_negate`` +4.5 ns), so commit ef261bc clocks them one tree level earlier, onto the input net of their leaf
buffer (``CLOCK_EARLY_REGISTERS``), which moves their launch about 0.25 ns earlier. The sign-off tail of this
attempt was stopped so that the release runs R16 and R17 could start at ef261bc, so this layout has no sign-off
figures.

The ECO stage made 23 clock-tree buffers the strongest buffer (review case P4). They are roots of gated trees
that the hook had resized to ``sg13g2_buf_4`` for a load estimated from placement, and their routed wires edge
over 0.19 ns at the slow corner. Each such tree then arrives earlier than its padding assumed. This is listed
as a weakness of the resize rule, which judges a buffer's load on estimated wires.

Run R16, commit ef261bc
-----------------------

With the four operand selects clocked one level early (12 registers with their copies), the repair after global
routing ended at -0.017 ns, again on ``product_sum[27]`` of engine 1's multiplier B, now from engine 1's ``op_d``
(launch 2.51 ns, capture 2.14 ns with the early derate, -0.03 ns in our own reading of the global route).
``op_d`` of engine 1 has +0.77 ns on its own input, and engine 0's only +0.18 ns, so commit 43f180d adds engine
1's ``op_d`` alone to ``CLOCK_EARLY_REGISTERS``, and the run was stopped after global routing.
