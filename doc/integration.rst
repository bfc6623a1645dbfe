Heze-CFU integration notes
==========================

Heze-CFU is one flat hard block, ``heze_cfu``, in IHP SG13G2: the strip cluster and micro-TPC fit unit of the
readout ASIC, with a 140 MHz core clock ``clk``, a 40 MHz APB clock ``pclk``, eight two-port 256x32 SRAMs, full
scan and clock gating. It is delivered in two revisions. The base revision goes to the engineering run, and the
respin, a metal-only revision with two function changes, to the production run. Both have the same outline, pins,
placement and clock tree.

Figures for both revisions come from run R08, the ``make signoff`` of commit 9644268 from a clean checkout
(record ``runs/r08_second_eco_round.rst``), unless a row says otherwise.

Views
-----

``make handoff`` writes the base revision's views from the flow's ``6_final.odb`` into ``build/heze_cfu/views``.
``make handoff REVISION=respin`` (or ``make handoff-respin``) writes the respin's from the respin variant of the
flow (``results/ihp-sg13g2/heze_cfu/respin/6_final.odb``) into ``build/heze_cfu_eco/views``. Both end with
``make check-handoff-sdc``, which reads each hand-off SDC alone in a fresh OpenROAD session, on the hand-off
netlist and SPEF with the kit's LEF and Liberty, and fails on any warning or error while it is read and on any
unconstrained endpoint.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``heze_cfu.gds``
     - layout, the final GDS of the flow, with the kit's SRAM cells
   * - ``heze_cfu.lef``
     - abstract: outline, pins, and obstructions on Metal1 to TopMetal1 over the whole block
   * - ``heze_cfu.v``
     - flat gate-level netlist with the scan chains and the clock tree
   * - ``heze_cfu_slow.lib``, ``heze_cfu_typ.lib``, ``heze_cfu_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (SRAMs at -55 C), written with ideal input
       drivers and the functional constraints
   * - ``heze_cfu_slow.spef``, ``heze_cfu_typ.spef``, ``heze_cfu_fast.spef``
     - parasitics extracted as sign-off extracts them (Heze-CFU plan, section Corners and parasitics)
   * - ``heze_cfu_func.sdc``, ``heze_cfu_shift.sdc``
     - constraints of the functional and the shift mode, written out by OpenSTA, with no file to source

The views of one revision belong together: its SDC names a register pin of its own netlist (see Port timing).
Read in a fresh OpenROAD session with only the kit's LEF and Liberty beside them, the base views of R06 gave a
worst setup slack of +0.010 ns (slow corner) and a worst hold slack of +0.064 ns (fast corner) in the functional
mode, the figures of sign-off. Those of R08 were read alone by ``make check-handoff-sdc`` without a warning or an
unconstrained endpoint.

Outline and pins
----------------

The die is 2086.56 x 1304.10 um (2,721,083 um2). Signal pins are 0.2 um wide, on Metal3 on the left and right
edges and on Metal2 on the top and bottom edges. Positions are pin centres in um from the lower-left corner.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - position
     - layer
   * - ``clk``
     - left
     - y 15.12
     - Metal3
   * - ``rst_n``, ``pclk``, ``presetn``
     - left
     - y 44.94, 49.56, 54.18
     - Metal3
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - left
     - y 59.22, 63.84, 68.88
     - Metal3
   * - ``apb_addr[0]`` to ``[11]``
     - left
     - y 73.50 to 126.42
     - Metal3
   * - ``apb_wdata[0]`` to ``[31]``
     - left
     - y 131.04 to 279.72
     - Metal3
   * - ``apb_rdata[0]`` to ``[31]``, ``apb_ready``, ``apb_slverr``
     - left
     - y 284.34 to 433.02, 437.64, 442.68
     - Metal3
   * - ``trig_close``, ``trig_slot[0]`` to ``[1]``, ``trig_busy[0]`` to ``[3]``
     - left
     - y 447.30, 451.92 to 456.96, 461.58 to 476.28
     - Metal3
   * - ``hit0_valid``, ``hit0_data[0]`` to ``[31]``, ``hit0_ready``
     - top
     - x 731.04, 737.28 to 924.96, 931.20
     - Metal2
   * - ``hit1_valid``, ``hit1_data[0]`` to ``[31]``, ``hit1_ready``
     - top
     - x 943.20, 949.44 to 1137.12, 1143.36
     - Metal2
   * - ``hit2_valid``, ``hit2_data[0]`` to ``[31]``, ``hit2_ready``
     - top
     - x 1155.36, 1161.12 to 1349.28, 1355.52
     - Metal2
   * - ``rec_data[0]`` to ``[63]``, ``rec_valid``, ``rec_ready``
     - right
     - y 262.92 down to 149.94, 264.60, 266.70
     - Metal3
   * - ``scan_en``, ``test_mode``
     - bottom
     - x 85.92, 131.52
     - Metal2
   * - ``scan_in[k]``, ``scan_out[k]``, k = 0 to 8
     - bottom
     - x 177.60 + 91.68 k and 223.68 + 91.68 k
     - Metal2

Bus bits run upwards on the left edge and left to right on the top edge. On the right edge ``rec_data[0]`` is the
top bit position. The chip's clock pad should sit near the lower-left corner, which ``clk`` reaches in 15.1 um.

The supply pins are the block's vertical TopMetal1 straps, 2.2 um wide at a 75.6 um pitch, from about y 11 to
y 1293: 27 for ``VDD`` (centres x 61.48 to 2027.08) and 28 for ``VSS`` (centres x 23.68 to 2064.88). The block
draws nothing on TopMetal2, which is left to the chip's grid, and its signals stay on Metal1 to Metal5. The IR
figure below assumes every strap fed, so the chip's TopMetal2 grid should connect to each of them. Chip routing
over the block can only use TopMetal2, because the abstract obstructs every layer below it.

Clocks
------

``clk`` enters at the lower-left corner and drives a designed trunk of strong buffers on Metal4 and Metal5 that
feeds each SRAM channel from its mouth, with a tree below it (Heze-CFU plan, section Clock tree). ``pclk`` enters
on the left edge and drives only the 79 flops of the APB domain. The chip must deliver both clocks at the pins. The
block's own insertion delay is then as follows.

.. list-table::
   :header-rows: 1

   * - figure (R08)
     - slow
     - typical
     - fast
   * - ``clk`` insertion, latest sink (clock script, estimate at slow and fast)
     - 2.437 ns
     - 1.569 ns
     - 1.090 ns
   * - ``clk`` skew over all flops and macros (clock script, estimate at slow and fast)
     - 0.306 ns
     - 0.192 ns
     - 0.126 ns
   * - ``clk`` mean arrival at the registers (sign-off)
     - 2.208 ns
     - 1.425 ns
     - 0.990 ns
   * - ``pclk`` mean arrival at the registers (sign-off)
     - 0.489 ns
     - 0.312 ns
     - 0.215 ns

The clock script's slow and fast figures rest on a scaled extraction that differs slightly from sign-off's
(Heze-CFU plan, section Corners and parasitics). The limits are 2.7 ns insertion and 0.6 ns skew at every corner.
The two clocks are asynchronous, and every crossing inside the block goes through a two-flop synchronizer or a hold
register read after a synchronized handshake.

Port timing
-----------

Every output comes from a flop, every input is assumed driven by ``sg13g2_buf_4``, and every output is loaded
with 20 fF. The budgets below are the external delays of the hand-off SDC, counted from the mean clock arrival at
the block's registers rather than from the clock pin. The SDC expresses this with ``-reference_pin`` on a
register clock pin whose arrival is nearest the mean at the slow and fast corners. In R08's views that is
``u_map.g_row[0].bits[350]$_DFF_PN0_/CLK`` for ``clk`` and ``u_apb_reset.first_stage$_DFF_PN0_/CLK`` for ``pclk``. The budgets are what the chip must meet outside the block, and the timing models give the block's
side of each port at each corner. Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, maximum
     - output, maximum
   * - ``hitk_valid``, ``hitk_data``, ``hitk_ready``
     - ``clk``
     - 2.9 ns
     - 2.9 ns
   * - ``trig_close``, ``trig_slot``, ``trig_busy``
     - ``clk``
     - 3.6 ns
     - 3.6 ns
   * - ``rec_ready``, ``rec_valid``, ``rec_data``
     - ``clk``
     - 3.2 ns
     - 3.2 ns
   * - ``apb_*``
     - ``pclk``
     - 11 ns
     - 11 ns
   * - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - ``clk``
     - 1.43 ns in func, 10 ns in shift
     - 1.43 ns in func, 10 ns in shift
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 5 ns in func, 10 ns in shift
     - 5 ns in func, 10 ns in shift

``rst_n`` and ``presetn`` have no clocked budget. Their paths to the reset synchronizers are bounded by 7.142 ns.
The shift SDC keeps the functional ports at their functional budgets, so that every endpoint stays constrained.
The block closed with +0.111 ns of setup slack at the slow corner and +0.056 ns of hold slack at the fast corner
(sign-off, R08). No port path is near its budget, but the chip must meet each
budget as written.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain (Heze-CFU interface, section Resets). Each is
asserted asynchronously and released through a two-flop synchronizer in its own domain. Each must be held low
for at least 4 ``pclk`` cycles (100 ns at 40 MHz) with both clocks running. ``test_mode`` bypasses the
synchronizers, so in test the resets come straight from the pins.

Power and IR drop
-----------------

Sign-off measured 36.1 mW at the typical corner on the bench workload, and a static drop of 1.18 mV on ``VDD``
and 1.00 mV on ``VSS`` with ideal supplies at the block's TopMetal1 pins. That is 0.098% of 1.2 V on the worse
rail, against the block-level limit of 3% per rail. Since the drops of the levels add, the chip's grid up to the
block's pins can take the rest of the chip's own IR-drop budget less 0.098%.

Fill and density
----------------

The block carries no metal fill, only fill cells in its rows, and its GDS does not meet the kit's density rules
on its own (Heze-CFU plan, section Metal density). On R06's GDS the global densities are 28.95% on Metal1, 17.04%
on Metal2, 22.33% on Metal3, 15.80% on Metal4, 14.57% on Metal5 and 5.70% on TopMetal1, against 35% (25% for
TopMetal1), and Metal2 to Metal5 fall under 25% in most 800 um windows, down to 8.1% on Metal4. Activ (35.37%)
and GatPoly (21.11%) meet their minimums on the block alone, no Activ window is under its limit, and no maximum is
exceeded, so the block needs metal fill only.

The kit's filler (``filler.py``) fills only inside the chip's seal ring, so it covers the block once the block
is merged into the chip's GDS. A fill step that works from the abstract would leave the block out, because the
LEF obstructs every layer up to TopMetal1. Run at its batch defaults over the block, the kit's filler lifts
TopMetal1 and TopMetal2 above their minimums but leaves Metal1 to Metal5 at 23% to 31% globally and 26 windows
under 25%, the lowest 14.4% on Metal2 over the centre column. The chip must therefore:

* Fill the block's area from the merged GDS with a denser pattern than the filler's default spacing (its squares
  keep 1.5 um to 2 um from each other and 0.42 um from drawn metal), and check density on the whole chip, every
  window over the block included.
* Keep Metal1 to Metal4 fill out of the eight SRAM outlines (702.83 x 136.97 um each), which are the kit's layout
  and obstruct those layers in their abstracts. The SRAMs carry no no-fill marker of their own, so the chip adds
  one. Filling inside them gained at most 1.1 points in our trial.
* Fill Metal5, TopMetal1 and TopMetal2 over the whole block, between the block's straps.

Whether a denser fill can reach 25% in every window over the centre column has not been tried. If it cannot, the
block has to be revisited (a fill step of its own before sign-off, or wider spacing of its wiring there). Fill
adds capacitance that neither sign-off nor the hand-off SPEF contains, so the chip's own timing run should
extract the filled layout.

Scan and test
-------------

Every flop is a scan flop. The flow stitches nine chains by location and writes their order to its chain report
(``scan_chains.txt``).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops (R08)
     - ports
   * - 0 to 7
     - ``clk``
     - 903 in chains 0 and 4, 904 in each of the others
     - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
   * - 8
     - ``pclk``
     - 79
     - ``scan_in[8]``, ``scan_out[8]``

The 7,309 flops include the spare flops and the register copies, which are clocked and stitched into their local chains. For shift, the
tester holds ``scan_en``, ``test_mode``, ``rst_n`` and ``presetn`` at 1, runs ``clk`` and ``pclk`` at 50 ns,
drives ``scan_in`` and strobes ``scan_out`` 10 ns from the mean clock arrival. With ``test_mode`` at 1 the clock
gates are open and the resets come from the pins. In functional use ``scan_en`` and ``test_mode`` are tied or
driven to 0. The two constraint sets cover the functional and the shift mode only. A capture cycle (``scan_en``
0 with ``test_mode`` 1) has no constraint set of its own.

Revisions
---------

The respin is built by a script on the base revision's routed database. Devices, contacts and placement stay
exactly as in the base, and only Metal1 and above, with their vias, change. Its two function changes come from
spare cells (Heze-CFU plan, section Respin preparation).

.. list-table::
   :header-rows: 1

   * - item
     - base
     - respin
   * - gap tolerance
     - a strip joins a cluster within the gap setting
     - the gap is tolerated only after a strip above the seed threshold
   * - ``FIT_STATUS[3]``
     - reserved, reads 0
     - sticky, set when an engine exhausts its refits with the residual still above the cut
   * - pins, outline, placement, clock tree
     - as above
     - the same
   * - layers that change
     -
     - Metal1 and above, with their vias
   * - views
     - ``build/heze_cfu/views``
     - ``build/heze_cfu_eco/views``

Figures of the respin:

.. list-table::
   :header-rows: 1

   * - figure
     - base (R08)
     - respin (R08)
   * - setup slack, slow corner (sign-off)
     - +0.111 ns
     - +0.111 ns
   * - hold slack, fast corner (sign-off)
     - +0.056 ns
     - +0.056 ns
   * - ``clk`` mean arrival, slow, typical, fast (sign-off)
     - 2.208, 1.425, 0.990 ns
     - 2.208, 1.425, 0.990 ns
   * - IR drop, worse rail
     - 0.098%
     - 0.098%
   * - power, typical
     - 36.1 mW
     - 36.1 mW
   * - DRC (without density), LVS
     - clean
     - clean
   * - chain lengths
     - 2 x 903 and 6 x 904 on ``clk``, 79 on ``pclk``
     - as the base
   * - SDC reference pins
     - as in Port timing
     - as the base

Dual-engine derivative
----------------------

``heze_cfu_dual`` is the same block with two fit engines, for a chip that needs one eight-strip cluster with two
refits every 40 cycles (Dual-engine derivative note). Its function is the production revision's: the respin's
gap rule and ``FIT_STATUS[3]`` are in its netlist from the start, and ``ID`` reports two engines. Its top module
is also named ``heze_cfu``, with the same ports, so its views replace the block's rather than stand beside
them. The table below gives release 1.1's figures from run R12 (record ``runs/r12_dual_signoff.rst``) and the
base's from run R10, which rebuilt release 1.0 with R08's figures. What release 1.2 changes follows the table.

``make dual-handoff`` writes its views into ``build/heze_cfu_dual/views``, with the same file names as the base's,
and checks its SDC in the same way. ``make signoff-dual`` builds it from a clean checkout and writes them too.

The derivative differs from the base in the following, and in nothing else that integration sees.

.. list-table::
   :header-rows: 1

   * - item
     - base (R10)
     - derivative (R12)
   * - die
     - 2086.56 x 1304.10 um (2,721,083 um2)
     - 2256.00 x 1409.94 um (3,180,806 um2)
   * - cells at synthesis, logic cells
     - 31,850
     - 47,003
   * - throughput, bench workload
     - 68 cycles per eight-strip cluster with two refits
     - 33.86 cycles
   * - ``ID[3:0]`` (fit engines)
     - 1
     - 2
   * - ``FIT_STATUS[3]``, ``FIT_STATUS[2:0]``
     - reserved, engine 0 busy
     - sticky exhausted fit, engines 0 and 1 busy
   * - setup slack, slow corner (sign-off)
     - +0.111 ns
     - +0.001 ns
   * - hold slack, fast corner (sign-off)
     - +0.056 ns
     - +0.057 ns
   * - ``clk`` insertion, slow, typical, fast (clock script)
     - 2.437, 1.569, 1.090 ns
     - 2.689, 1.732, 1.195 ns
   * - ``clk`` skew, slow, typical, fast (clock script)
     - 0.306, 0.192, 0.126 ns
     - 0.405, 0.271, 0.184 ns
   * - ``clk`` mean arrival at the registers, slow (sign-off)
     - 2.208 ns
     - 2.413 ns
   * - port registers from the mean, slow
     - within 0.185 ns
     - within 0.119 ns
   * - power on the workload, typical (clock, sequential, combinational, macros)
     - 36.13 mW (18.39, 12.58, 5.08, 0.08)
     - 55.41 mW (26.80, 18.09, 10.35, 0.18)
   * - IR drop, worse rail
     - 0.098%
     - 0.096% (1.16 mV)
   * - scan chains
     - 8 of 903 or 904 on ``clk``, 79 on ``pclk``
     - 8 of 1,146 or 1,147 on ``clk`` (9,248 scan flops in all), 79 on ``pclk``
   * - four-state reset simulation of the final netlist
     - passes
     - passes

Release 1.2 of the derivative (run R21, record ``runs/r21_dual_release.rst``) keeps the ports, pins, die and
function, and its views replace release 1.1's. It changes what integration sees as follows. The ``clk`` pin drives
the same first trunk buffer (``sg13g2_buf_16``). Insertion is 2.585, 1.654 and 1.145 ns at the slow, typical and
fast corners (release 1.1: 2.689, 1.732 and 1.195 ns), skew 0.437, 0.293 and 0.220 ns, and setup and hold slack
at sign-off are +0.075 ns (slow) and +0.056 ns (fast). Power on the workload at the typical corner is 39.07 mW
(clock network 13.96, sequential 14.83, combinational 10.10, macros 0.18) against 55.41 mW. The macro figure is
the timer's reading of the SRAM's typical view, and counted by access the macros draw about 2.1 mW, so a chip
budget should carry about 41.0 mW for the block. 23 more clock gates have ``scan_en`` as their test enable, as
the others, so shift mode keeps its form. The dispatcher's strip buffer holds 40 entries, which lengthens the
chains to 8 of 1,215 or 1,216 flops on ``clk`` (9,804 scan flops in all), with 79 on ``pclk``. Clusters of 16
strips then sustain one every 23.5 cycles, and the bench workload's interval stays 33.86 cycles.

Pins keep their edges, order and layers. Their positions follow the larger die:

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - position
   * - ``clk``
     - left
     - y 15.12
   * - ``rst_n``, ``pclk``, ``presetn``, ``apb_sel``, ``apb_enable``, ``apb_write``
     - left
     - y 45.78, 52.08, 57.96, 63.84, 69.72, 75.60
   * - ``apb_addr[0]`` to ``[11]``, ``apb_wdata[0]`` to ``[31]``
     - left
     - y 81.48 to 147.00, 152.88 to 337.26
   * - ``apb_rdata[0]`` to ``[31]``, ``apb_ready``, ``apb_slverr``
     - left
     - y 343.14 to 527.10, 533.40, 539.28
   * - ``trig_close``, ``trig_slot[0]`` to ``[1]``, ``trig_busy[0]`` to ``[3]``
     - left
     - y 545.16, 551.04 to 556.92, 562.80 to 580.86
   * - ``hit0_valid``, ``hit0_data[0]`` to ``[31]``, ``hit0_ready``
     - top
     - x 732.48, 740.16 to 978.24, 985.92
   * - ``hit1_valid``, ``hit1_data[0]`` to ``[31]``, ``hit1_ready``
     - top
     - x 1001.28, 1008.96 to 1247.04, 1254.72
   * - ``hit2_valid``, ``hit2_data[0]`` to ``[31]``, ``hit2_ready``
     - top
     - x 1270.08, 1277.76 to 1515.36, 1523.04
   * - ``rec_data[0]`` to ``[63]``, ``rec_valid``, ``rec_ready``
     - right (x 2255.64)
     - y 262.92 down to 149.94, 264.60, 266.70
   * - ``scan_en``, ``test_mode``
     - bottom
     - x 89.76, 139.68
   * - ``scan_in[k]``, ``scan_out[k]``, k = 0 to 8
     - bottom
     - x 189.60 + 99.84 k and 239.52 + 99.84 k

The supply pins are again the vertical TopMetal1 straps at a 75.6 um pitch over the whole die.
