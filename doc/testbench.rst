Heze-CFU testbench
==================

The testbench is written from the Heze-CFU interface note and the plan, without the RTL. It drives every port of
``heze_cfu`` as the digitizers, the trigger logic, the record serializer and an APB master would, and it judges
only what the ports and registers show. It is one module, ``heze_cfu_tb`` in ``tb/heze_cfu_tb.sv``, and a
package, ``heze_cfu_tb_model`` in ``tb/heze_cfu_tb_model.sv``, that holds the record model and the traffic
generator. The package file comes first in the file list.

Structure
---------

``clk`` runs at the period given by ``+period_ns`` (7.142 ns by default) and ``pclk`` at 25 ns, with its edges
offset from those of ``clk``. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

.. list-table::
   :header-rows: 1

   * - part
     - what it does
   * - hit drivers
     - one queue per stream; each word is held on ``hitk_data`` until it is taken, with optional random gaps
   * - close driver
     - one close per request, presented for one cycle
   * - cycle script
     - drives hits and closes cycle by cycle, for cases that need a hit and a close in a given cycle
   * - window model
     - builds each slot's window from the hits taken at the ports, using ``trig_busy`` of the same cycle, and
       computes the window's records when its close is accepted
   * - record monitor
     - compares every record with the next expected one, in order, and checks that a stalled record stays put
   * - ``rec_ready`` driver
     - high, low, or high with a given probability
   * - APB master
     - APB3 with wait states, one access at a time, with or without an idle cycle between accesses; it abandons
       an access when ``presetn`` falls, as a master in reset would
   * - command executor
     - runs a list of commands in the case-file format, from a file or from the traffic generator
   * - watchdog
     - ends a run with ``BENCH FAIL`` after 1.5 ms of simulated time; every wait has a time-out of 20,000 ``clk`` cycles

The expected records come from the case's ``.rec`` file in the case runs, and from the bench's model in the other
runs. The model follows the plan (sections Cluster former, Centroid and Fit) with 64-bit integers, which hold
every quantity of the plan's width table. It takes a window's settings at the cycle of its close, which equals the
settings at its scan start because the bench changes settings only when no closed window waits for its scan.
With ``+expect=model`` a case run is judged by the model instead of the file. Both agree on all seven cases in
``tests/cases``.

Commands
--------

The executor takes the commands of the case format (``W``, ``R``, ``H``, ``B``, ``C``, ``D``, ``E``) and two of its
own:

* ``A`` waits until every slot is open.
* ``K`` waits until the block is quiet and compares every counter, ``STATUS`` and the settings with the model.

The generator writes new settings either after ``A`` or 10 cycles after the close of a window that was closed
alone, so that the write falls inside that window's scan.

A ``C`` returns once the close has been seen at the ports, so a following ``E`` or ``B`` already counts its window.
In a case run, ``E`` waits until every accepted close has given its trailer.

Checks in every run
-------------------

* ``trig_busy[s]`` rises in the cycle after an accepted close, never rises without one, and falls in the order of
  the closes, no earlier than one cycle per occupied strip of the window.
* ``trig_busy`` reads 1111, every ``hitk_ready`` 0 and ``rec_valid`` 0 while ``rst_n`` is low. After ``rst_n``
  rises, ``trig_busy`` falls to 0000 and every ready rises in the same cycle, 3 to 5 ``clk`` edges later. Ready
  never falls otherwise.
* A record with ``rec_ready`` low stays valid and unchanged.
* ``apb_ready`` is 0 while ``presetn`` is low and for the two edges after it rises. An access that sees no
  ``apb_ready`` in 100 ``pclk`` cycles is reported as hung.
* An access ends with ``apb_slverr`` only where the reset rules below allow it.
* No record arrives that the model or the file does not expect, and none is left over at the end.

The first reset of a run is judged from the third ``clk`` edge after ``rst_n`` falls, because the simulator may
start with the reset synchronizer already low, which gives the flops no edge to act on.

Reset rules
-----------

The bench applies the interface note's section Resets and its table of where requests meet:

* An access whose setup cycle starts by the first ``pclk`` edge that follows ``rst_n`` rising by one ``clk``
  cycle must end with ``apb_slverr``, since the APB side's two-flop synchronizer cannot have seen the release yet.
  This includes every access in the first cycle after ``rst_n`` rises.
* An access that starts 2 ``clk`` plus 3 ``pclk`` cycles or more after ``rst_n`` rises must end OKAY.
* Between the two either outcome is accepted, and the effect must match it: a refused write leaves the register
  at its reset value, an accepted one sets it.
* An access that starts while ``rst_n`` is low, once the APB side can have seen it, must end with ``apb_slverr``.
* After ``presetn`` alone, an access in the first cycle waits and ends OKAY with its full effect.
* An access cut by ``presetn`` is either done whole or not at all: the register holds its old or its new value,
  and no other register changes.
* A read that ends OKAY around a core reset returns the value from before the reset. With both resets, where the
  master starts the access only after ``presetn`` rises, the value from after the core reset is accepted too.

Runs
----

Runs are named by their plusargs. ``+period_ns`` is added last by the sign-off tool. Case files are read from
``tests/cases`` (``+cases=DIR`` moves them). ``+case=A,B`` plays several cases in one run with a reset of both
domains between them, and without it a case run plays the case of its own name, except that ``random`` also plays
``replace`` and ``settings`` also plays ``fit``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 34 14

   * - plusargs
     - drives
     - checks
     - covers
   * - ``+test=workload``
     - case ``workload``: 40 windows of six eight-strip clusters with two refits each, every window opened on
       ``trig_busy`` (``B``), ``rec_ready`` high
     - all records in order, counters at the end; prints ``FIGURE cluster_interval`` (mean spacing of cluster
       records over the last three quarters of the run, in ``clk`` cycles) and ``FIGURE fit_engines`` (``ID[3:0]``)
     - R2, R10, S2
   * - ``+test=random``
     - cases ``random`` (mixed windows, settings changes, register reads) and ``replace`` (repeated strips,
       two slots open together)
     - records and every register read of the cases, counters
     - S2
   * - ``+test=gaps``
     - case ``gaps``: gap 1 and gap 2 clusters up to 46 strips wide, across bank and stream boundaries, charges
       equal to and one above the seed threshold
     - records, counters
     - R1, R6
   * - ``+test=settings``
     - case ``settings``: settings written while a window is scanned and fitted; case ``fit``: ties, residual
       equal to the cut, exhausted refits, three-strip stop, saturation
     - records against per-window settings, counters
     - R9, S2
   * - ``+test=drain``
     - case ``drain`` with ``rec_ready`` high; four records held with ``rec_ready`` low; case ``drain`` again with
       ``rec_ready`` low until ``STATUS`` reports full, then high
     - records in order on both passes; ``STATUS`` with four records held (level 4), and when full (level 256,
       full, not empty, busy bits equal to ``trig_busy``); ``rec_valid`` held; hit ready stays high; counters
     - R11
   * - ``+test=slots``
     - directed cycles: closes of three slots in consecutive cycles, hits on all three streams in one cycle, a hit
       with the close of its slot, hits and closes for a busy slot, two and three hits on one strip, an empty
       window, gap 2, gap 1 and gap 3 clusters, seed equal to the charge, final residuals of exactly 2048 and 4096
       times 16 height units (each cluster twice, so that both engines fit one), a window with all 384 strips, a
       window of 192 one-strip clusters, three windows of 22 clusters of 16 strips without rejection sent one
       after another, hits and closes during a core reset
     - records, the number of late hits and refused closes each case was built to give, counters, reset values
       after the reset, a window closed after the reset is empty with sequence 0, the one-strip window's cluster
       records at most 15 / ``ID[3:0]`` cycles apart once the pipeline is full, and those of the 16-strip windows
       at most 47 / ``ID[3:0]`` cycles apart, but never required closer than 17 (plan, section Fit engine
       schedule)
     - R1, R2, R6, S3
   * - ``+test=registers``
     - every register
     - reset values; every bit of each RW field written alone and read back; byte offsets ignored; unmapped
       addresses (also with address bits 6 to 11 set) read 0 and change nothing; read-only registers ignore
       writes; each counter made to count; engine busy flags seen while a large window is fitted, absent engines
       and reserved bits 0; random settings reach the datapath; ``CONTROL`` 0 leaves the counters, 1 clears them;
       66,000 late hits while a full record queue holds a slot busy
     - R9
   * - ``+test=traffic``
     - generated traffic: 50 windows with settings changed every six, written alternately after a large window's
       scan and during it; gaps on the hit streams; ``rec_ready`` high 70% of cycles; clusters over 16 strips,
       unseeded clusters, zero charges, repeated strips; then 20 windows at full rate
     - records against the model, counters and settings at each quiet point
     - R1, R9, R11
   * - ``+test=reset_core``
     - generated traffic with ``rec_ready`` high 85% of cycles, cut by eight core resets of 100 to 400 ns, some
       during a settings write; an access during each long reset and one in the first cycle after each; then
       accesses 0 to 7 ``pclk`` cycles after a reset; then a core reset placed in each ``clk`` cycle of a write
       and of a read
     - reset rules; records after each reset against a fresh model; a window cut by the reset may be lost;
       counters and settings after each batch
     - R8, S3
   * - ``+test=reset_apb``
     - as ``reset_core``, with ``presetn``
     - no record, hit or count lost; settings kept; reset rules
     - R8, S1
   * - ``+test=reset_both``
     - random inputs from time 0 before any reset (hits, closes, ``rec_ready``, APB pins); nine resets of exactly
       100 ns (both, core, APB, both staggered), each after random inputs; then both resets placed in each ``clk``
       cycle of a write and of a read
     - reset values after every reset that includes the core, kept state after an APB reset alone, traffic after
       each reset against the model, reset rules
     - R8, S1

In the transfer sweeps the reset starts 20 ns before the setup cycle and moves by one ``clk`` period, with a random
phase, until 30 ns after the end of a normal access. Every fourth reset lasts 100 to 200 ns, the others 100 ns.
With both resets, every third one is staggered: ``presetn`` first and released first.

The runs take about 23 s of processor time together on the RTL.

Running it
----------

The bench builds with Verilator 5 (``--binary --timing``) on the RTL, the kit's two-port SRAM model
(``RM_IHPSG13_2P_256x32_c2_bm_bist.v`` with ``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v`` and
``-DFUNCTIONAL``) and a model of the kit's ``sg13g2_slgcp_1``. Other plusargs are ``+seed=N`` for the random
stimulus, ``+trace`` to print every hit, record and APB access, and ``+expect=model``.

Two Verilator habits shape the code. The bench process is inlined into one function, so the APB master and the
command executor are processes of their own, and loops around register checks carry ``unroll_disable``. An array
of queues popped by a clocked task loses words in Verilator 5.046, so each hit stream has its own queue.

Checks beside the bench
-----------------------

Two scripts cover what a two-state bench on the RTL cannot see. Each stops with an error when a tool, a file or a
verdict is missing or a tool runs out of time, and each has a second target that feeds it a known bad input and
passes only if the check fails on it.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - target
     - what it does
     - bad input
   * - ``check-xreset``
     - Icarus Verilog, four states, on the RTL or on ``XRESET_NETLIST``. Every input starts unknown except
       ``scan_en`` and ``test_mode``, which are 0. Both resets are held low for 100 ns with both clocks running.
       An APB read and write and a window of three clusters follow, then a core reset alone with the hit streams
       and the trigger unknown, then an APB reset alone with the bus unknown. ``hitk_ready``, ``trig_busy``,
       ``rec_valid``, ``apb_ready`` and ``apb_slverr`` must be known in every cycle from the first release on.
       ``rec_data`` and ``apb_rdata`` may be unknown until valid, so they are judged only with ``rec_valid`` and
       with ``apb_ready`` on a read. ``scan_out`` is not judged.
     - ``check-xreset-bad``, the RTL with the reset of the APB slave's ``req`` removed
       (``tests/cases/xreset_apb_req_no_reset.patch``)
   * - ``check-scan``
     - Verilator, with cell models that Yosys writes from the kit's Liberty and our own model of
       ``sg13g2_slgcp_1``, which it leaves out. ``scan_en`` and ``test_mode`` are 1 and both clocks run at 50 ns.
       Each chain is fed 0011 repeated over its length, then a single one, and each ``scan_out`` must show the
       pattern exactly as many edges later as the flow's chain report gives flops.
     - ``check-scan-bad``, the netlist with the scan inputs of flop 100 of chain 0 and flop 300 of chain 1
       swapped

The respin and the hand-off views add four more checks of the same kind.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - target
     - what it does
     - bad input
   * - ``eco-base-bench``
     - the frozen bench and cases on the patched RTL; every difference must be one that the patched model
       predicts from the frozen stimulus, and every predicted one must appear
     - ``eco-base-bench-bad``, the expected list with one difference left out
   * - ``respin-gates-check-bad``
     - the spare-use record of the respin ECO holds fewer than 30 gates for each change
     - ``tests/cases/respin_gates_over_limit.tsv``, 30 gates in one change
   * - ``gds-compare``
     - XOR of every layer and datatype of the two GDS; fails on any change below Metal1, a moved device cell, a
       top-cell mismatch or a missing file, and lists the changed layers at Metal1 and above
     - ``test-gds-compare``: one cell moved, a GatPoly box, a renamed top cell, a truncated and a missing file
       must fail, a Metal2 box must pass
   * - ``check-handoff-sdc``
     - each hand-off SDC read alone in a fresh session on the hand-off netlist and parasitics; fails on a warning,
       an error or an unconstrained endpoint
     - ``test-check-handoff-sdc``, an SDC naming a missing port and one with an output delay removed

``make placed-netlist`` copies the placed database and its chain report into ``build/verify/netlist`` and writes
``3_place.v`` there, which is the default netlist of ``check-scan``. It refuses a chain report newer than the
database, because that means the flow is still placing.

Icarus cannot elaborate ``cfu_fit_csa_tree`` (a packed-array parameter and constant functions that return arrays)
or the constant function that ``cfu_fit_multiplier`` passes to it, and it wants a cast where the fit engine
assigns a conditional of two state constants. ``check-xreset`` therefore simulates a copy of the RTL in which
Yosys (``read_slang``) elaborates every multiplier and tree and the three state assignments get a cast. Every
other module runs as written. The fit engine's concurrent assertions are not evaluated by Icarus.

On a gate netlist an unknown data output is reported as a warning, not an error. Reconvergent logic around a
flop without reset can keep an unknown that the RTL resolves. On the placed netlist, the two low bits of the
dispatcher's ``strips_sent`` stay unknown after reset, and so does ``rec_data[43:42]`` (cluster size) of every
cluster record, although their next value is 0 for any start value when a cluster's first strip is sent.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``check-xreset``, RTL
     - pass, 12 records, no unknown output
     - 60 s
   * - ``check-xreset``, placed netlist
     - pass, 9 records with ``rec_data[43:42]`` unknown
     - 5 s
   * - ``check-scan``, placed netlist
     - pass, 9 chains, 7,167 flops
     - 25 s, nearly all of it the Verilator build
   * - ``check-xreset``, final netlist of R06
     - pass, 9 records with ``rec_data[43:42]`` unknown
     - not timed
   * - ``check-scan``, final netlist of R06
     - pass, 9 chains, 7,302 flops
     - 41 s build

The structural trace in ``check-scan`` picks the two flops of ``check-scan-bad``. It follows buffers and the
hold delay cells that the repairs put in the scan paths, so it traces all 7,302 flops of the final netlist of R06
too, and ``make signoff`` runs ``check-scan-bad`` on the final netlist as well. On that netlist the bad input was
detected (2 of 9 chains fail) and the good one passed.

Mutants that no run catches
---------------------------

Two mutants of the sign-off draw survive, and no input sequence at the ports can show either. Both change the
residual divider's ``oversized`` flag, which saturates the quotient when the numerator (``|rD| >> 4`` of the final
fit) reaches 2^52, and that flag is always 0.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``u_residual_divider.oversized`` stuck at 0 in ``oversized | low[11]``
     - the flag is 0 in every cycle, so forcing it to 0 changes nothing
   * - ``start`` inverted as the condition that loads ``u_residual_divider.oversized`` (reported under the
       intercept divider, whose ``start`` Yosys merges with the residual divider's)
     - the flag then loads in the other cycles, but it loads the same bits, which are 0 too, and it resets to 0

The flag is 0 by a bound that rests only on the widths of the engine's inputs. In the residual divider the
numerator is ``{1'b0, worst_magnitude[58:4]}``, so ``oversized`` is the OR of ``worst_magnitude[58:56]`` and is
set only when the worst \|rD\| reaches 2^56. ``worst_magnitude`` holds 0 after the cut step or \|rD\| of one
strip of the current fit. We show that \|rD\| stays below 2^55 for any strip and any set of strips that an engine
can hold.

Inputs, from their widths:

* at most 16 strips, since the strip store has 16 entries (the load is held to them, ``cluster_fits_store``) and
  rejections only remove strips;
* charge w from 0 to 1,023 (10 bits), offset u from 0 to 63 (6 bits, of which a cluster uses 0 to 45), height z
  from -32,768 to 32,767 (16 bits signed).

Terms, with the sums of the plan (section Fit) over the strips of the fit:

#. S0 is at most 16 x 1,023 = 16,368, so S0^2 is at most 267,911,424. When S0 = 0 every sum is 0, so D, Nb, Na
   and every rD are 0. Otherwise the weighted means ``um = S1 / S0`` and ``zm = Sz / S0`` exist.
#. Expanding the square gives ``D = S0 sum(w (u - um)^2)``. The weighted variance of values in an interval of
   length 63 is at most (63/2)^2, so D is at most 267,911,424 x 992.25 = 265,835,110,464, below 2^38.
#. Since ``sum(w (u - um)) = 0``, ``Nb = S0 sum(w (u - um) z)``, and \|Nb\| is at most
   ``S0 x 32,768 x sum(w |u - um|)``. The weighted mean deviation is at most the standard deviation, so at most
   63/2, and \|Nb\| is at most 267,911,424 x 32,768 x 31.5 = 276,536,028,561,408, below 2^48.
#. ``Na = D zm - Nb um`` follows from the definitions, so ``rD = z D - Na - Nb u = D (z - zm) - Nb (u - um)``.
   This holds for every strip of the scan, a rejected one included, because it is the line's own algebra.
#. zm lies in the range of z, so \|z - zm\| is at most 65,535, and \|u - um\| is at most 63. Hence \|rD\| is
   at most 65,535 x 265,835,110,464 + 63 x 276,536,028,561,408 = 34,843,273,763,626,944, below
   2^55 = 36,028,797,018,963,968.
#. Every value on the way fits its register, so none wraps: the five sums (S1 below 2^20 and S2 below 2^26
   even with u at 63), D below 2^38 in 41 bits, \|Nb\| below 2^48 in 51 bits signed, \|Na\| at most
   32,768 D + 63 \|Nb\|, below 2^55, in 57 bits signed, and rD below 2^55 in the 59-bit scan.
   ``worst_magnitude`` is therefore the true \|rD\|, below 2^55, and ``worst_magnitude[58:56]`` is 0.

So ``oversized`` loads 0 at every start and resets to 0. With the cluster's own offset range (u at most 45) the
same steps give \|rD\| below 1.78 x 10^16, below 2^54. The slope divider's numerator is ``16 Nb``, which step 3
keeps below 2^52, so its flag is constant as well. The intercept divider's 53-bit numerator leaves its flag only
the sign bit XORed with itself. A mutant drawn in either flag would survive for the same reason. The mutant with
``start`` inverted loads the flag in the other cycles from the same ``worst_magnitude``, whose top bits are 0 in
every cycle after the first cut step, and a quotient is read only after a fit. A random search over 16-strip
clusters at full charge and extreme heights found \|rD\| up to 2^51.3 and \|Nb\| up to 2^46.4, inside the bound.

Two other survivors of the draw are now caught. The slope divider's ``done`` inverted delays every result by one
cycle, which the one-strip window of ``+test=slots`` shows as 16 cycles per cluster instead of 15. A stuck bit 10
of ``LATE_HITS`` shows in ``+test=registers`` after 66,000 late hits. A mutant in a counter bit that no run
reaches would still survive. Bit 26 of ``LATE_HITS``, for example, needs about 2^26 late hits, which is 22 million
``clk`` cycles at three a cycle and minutes of simulation against the bench's 40 s.

Limits
------

* The model and the case generator are both written from the plan. They agree with each other, so a rule that
  both read the same wrong way would pass.
* Counter saturation, the 16-bit sequence number wrap and the 16-bit ``EXHAUSTED`` count wrap are not reached.
  ``LATE_HITS`` carries into its upper half once (66,000 late hits), and no counter reaches bit 17.
* A counter increment and a clear in the same cycle are not checked, because the bench cannot place a clear on a
  known core cycle.
* That a record reaches ``rec_data`` in the cycle after it is made, with the queue empty, cannot be seen at the
  ports. The drain and workload runs only show that no record is lost or reordered while the queue runs empty.
* ``trig_busy`` falling is bounded from below and in order, not to an exact cycle.
* ``STATUS`` level and full are checked at two still points, not while they move.
* Settings written during a scan rely on the scan of a window closed to an idle scanner starting within 10
  cycles of its close, which the plan gives as about 3.
* The shift mode (``scan_en`` and ``test_mode`` at 1) is not exercised by the bench. ``make check-scan`` shifts the
  chains of a netlist.
* Only the default ``FIT_ENGINES`` is built. ``FIGURE cluster_interval`` holds for that build.
* Verilator simulates two states, so the checks for unknown values on ``apb_rdata`` and ``apb_slverr`` do nothing
  on the RTL. ``make check-xreset`` simulates four states.
