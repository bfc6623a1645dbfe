Control and record path
=======================

These notes cover the APB slave (``cfu_apb_slave``, pclk domain), the register file
(``cfu_registers``, clk domain), the record assembler (``cfu_record_assembler``) and the record
queue (``cfu_record_queue``). The APB slave and the register file talk through one four-phase
request/acknowledge pair and three hold registers. The assembler joins the dispatch order with the
fit results and builds the 64-bit records, and the queue buffers them for ``rec_*``.

Ports
-----

.. list-table:: ``cfu_apb_slave`` (pclk domain, reset ``presetn`` is the synchronized APB reset)
   :header-rows: 1

   * - port
     - dir
     - width
     - note
   * - ``pclk``, ``presetn``
     - in
     - 1
     -
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - ``apb_enable`` is not needed (see below)
   * - ``apb_addr``
     - in
     - 12
     - bits [1:0] ignored
   * - ``apb_wdata``
     - in
     - 32
     -
   * - ``apb_rdata``
     - out
     - 32
     - flop, reset 0, loaded on a completed read
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1
     - flops
   * - ``core_in_reset``
     - in
     - 1
     - raw level, the top connects ``!rst_n_sync``
   * - ``ack``
     - in
     - 1
     - raw, from the register file
   * - ``read_hold``
     - in
     - 32
     - raw, from the register file
   * - ``req``
     - out
     - 1
     - flop
   * - ``access_write``, ``access_address``, ``access_wdata``
     - out
     - 1, 12, 32
     - hold registers without reset, ``access_address[1:0]`` tied to 0

.. list-table:: ``cfu_registers #(FIT_ENGINES)`` (clk domain, reset ``rst_n`` is the synchronized core reset)
   :header-rows: 1

   * - port
     - dir
     - width
     - note
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
   * - ``req``
     - in
     - 1
     - raw, from the APB slave
   * - ``apb_in_reset``
     - in
     - 1
     - raw level, the top connects ``!presetn_sync``
   * - ``access_write``, ``access_address``, ``access_wdata``
     - in
     - 1, 12, 32
     - APB hold registers
   * - ``ack``
     - out
     - 1
     - flop
   * - ``read_hold``
     - out
     - 32
     - hold register without reset
   * - ``cfg_seed``, ``cfg_gap``, ``cfg_t0``, ``cfg_velocity``, ``cfg_cut``
     - out
     - 10, 2, 13, 10, 16
     - flops
   * - ``counters_clear``
     - out
     - 1
     - one-cycle pulse, flop
   * - ``late_hit``, ``close_refused``, ``record_sent``, ``cluster_dropped``, ``fit_exhausted``
     - in
     - 3, 1, 1, 1, FIT_ENGINES
     - pulses, each set bit counts once
   * - ``engine_busy``, ``trig_busy``, ``queue_empty``, ``queue_full``, ``queue_level``
     - in
     - FIT_ENGINES, 4, 1, 1, 9
     - status levels

.. list-table:: ``cfu_record_assembler #(FIT_ENGINES)`` and ``cfu_record_queue`` (clk domain)
   :header-rows: 1

   * - port
     - dir
     - width
     - note
   * - ``order_valid``, ``order_trailer``, ``order_slot``, ``order_centroid``, ``order_size_m1``,
       ``order_charge``, ``order_engine``, ``order_records``, ``order_strips``, ``order_sequence``
     - in
     - 1, 1, 2, 15, 4, 12, 2, 9, 9, 16
     - head of the dispatch order
   * - ``order_ready``
     - out
     - 1
     - combinational from the order head, the results and ``rec_in_ready``
   * - ``result_valid``, ``result_slope``, ``result_intercept``, ``result_residual``,
       ``result_refits``, ``result_degenerate``
     - in
     - per engine 1, 12, 12, 3, 2, 1
     - flattened, engine k at bits [k*w +: w]
   * - ``result_ready``
     - out
     - FIT_ENGINES
     - combinational, only the named engine
   * - ``rec_in_valid``, ``rec_in_data``
     - out
     - 1, 64
     - assembler output register
   * - ``rec_in_ready``
     - in
     - 1
     - the queue's ``in_ready``
   * - queue ``scan_en``
     - in
     - 1
     - test enable of the queue's five clock gates
   * - queue ``in_valid``, ``in_data``, ``in_ready``
     - in, in, out
     - 1, 64, 1
     - ``in_ready`` is a flop
   * - queue ``out_valid``, ``out_data``, ``out_ready``
     - out, out, in
     - 1, 64, 1
     - ``rec_valid``, ``rec_data``, ``rec_ready`` at the top, outputs are flops
   * - queue ``empty``, ``full``, ``level``
     - out
     - 1, 1, 9
     - combinational from flops
   * - queue ``record_sent``
     - out
     - 1
     - flop, one cycle after each transfer on ``rec_*``

APB transfer
------------

The slave takes an access from ``apb_sel`` alone. It registers its first decision at the edge that
ends the setup cycle, so ``apb_ready`` can only rise in the access phase, and ``apb_enable`` is not
used. A transfer runs as follows, with E1 the pclk edge that ends the setup cycle.

.. list-table::
   :header-rows: 1

   * - time
     - APB side
     - core side
   * - E1
     - ``loading`` set, if the core is seen out of reset and ``ack`` is seen low
     -
   * - E2
     - hold registers load the bus, ``req`` rises
     -
   * - 2 to 3 clk edges later
     -
     - ``req`` seen high, ``serving`` set
   * - next clk edge
     -
     - setting written or ``read_hold`` loaded, ``captured`` set
   * - next clk edge
     -
     - ``ack`` rises
   * - 2 to 3 pclk edges later
     - ``ack`` seen high
     -
   * - next pclk edge
     - ``apb_ready`` high for one cycle, ``apb_rdata`` loaded on a read, ``req`` falls
     -
   * - 2 to 3 clk edges later
     -
     - ``req`` seen low, ``ack`` falls on the next edge
   * - 2 to 3 pclk edges later
     - ``ack`` seen low, the next transfer may start
     -

At 140 MHz and 40 MHz a transfer from idle has 5 wait states (6 when a synchronizer sample resolves
late). Back-to-back transfers take 8 pclk cycles each, because the next one waits for ``ack`` to be
seen low. The ratio of the clocks is limited because after a core reset the first access can raise
``req`` three pclk periods after the first pclk edge that follows the rise of ``rst_n_sync``, and
``armed`` is set only if the first real sample of ``req``, one clk period after that rise, finds it
low.

Crossing
--------

The crossing is a four-phase pair. ``req`` rises, ``ack`` rises, ``req`` falls, ``ack`` falls. Every
signal that crosses comes from a flop (the reset flags through the test-mode mux of
``cfu_reset_sync``) and enters the other domain through a two-flop ``cfu_sync``. This includes each
side's view of the other side's reset, for assertion as well as release, so every flop of a running
domain sees one value of it.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - domain
     - source
     - value in own reset
   * - ``u_core_reset_sync``
     - pclk
     - ``core_in_reset``
     - 0 (core running)
   * - ``u_ack_sync``
     - pclk
     - ``ack``
     - 1
   * - ``u_req_sync``
     - clk
     - ``req``
     - 1
   * - ``u_apb_reset_sync``
     - clk
     - ``apb_in_reset``
     - 1 (APB in reset)

The reset values are chosen so that a stale value never starts anything. After an APB reset the
slave reads ``ack`` high, so it starts no request until a real sample shows ``ack`` low, and it reads
the core as running, so it refuses nothing until a real sample shows the core in reset. After a core
reset the register file reads ``req`` high and the APB side in reset.

Rules on the APB side:

- A request starts only when the core is seen out of reset and ``ack`` is seen low.
- If the core is seen in reset while the slave waits for ``ack``, the access ends with
  ``apb_ready`` and ``apb_slverr``. An access that arrives while the core is seen in reset ends the
  same way one cycle later. ``ack`` seen high wins over the core seen in reset in the same cycle.
- The hold registers load only from the ``loading`` flop, which is high for one cycle before
  ``req`` rises. A falling ``presetn`` can only hold that enable low, so the address and data words
  never move while the core may sample them.

Rules on the core side:

- ``armed`` is set once ``req`` has been seen low after the core reset ended. Because the
  synchronizer reads 1 in reset, only a real sample can arm it.
- A request is taken (``serving``) only when ``req`` is seen high, ``armed`` is set, the APB side is
  not seen in reset and no earlier access is still in progress.
- ``read_hold`` and the settings load one edge after ``serving``, from flops. ``ack`` rises one edge
  after that load. A core reset that lands on the load edge clears the chain before ``ack`` can
  rise, so the APB side never takes a read word that was caught while changing.
- A write loads the whole register in one cycle, from hold registers that are stable, so a write
  lands with all its bits or not at all.

The paths from ``access_*`` into the clk domain and from ``read_hold`` into ``apb_rdata`` need a
maximum delay of one clk period (7.142 ns) in the constraints. The data is stable for at least two
edges of the sampling clock before it is used.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through ``cfu_reset_sync`` (two
edges of the own clock). Each must be low for at least 4 pclk cycles (100 ns at 40 MHz) with both
clocks running.

Core reset alone:

- Every control flop of the register file, the assembler and the queue goes to its reset value. The
  settings return to their reset values, the counters to 0, ``counters_clear`` and ``ack`` to 0,
  ``armed`` is cleared.
- The record queue and the assembler are emptied and the records they held are lost. ``rec_valid``
  is low during the reset.
- ``read_hold``, the queue's data registers and the macro contents keep their values but are not
  used until new data arrives.
- The APB side keeps running. It refuses accesses with SLVERR while it sees the core in reset.

APB reset alone:

- ``apb_ready``, ``apb_slverr``, ``req``, ``loading`` and ``apb_rdata`` are cleared, and the slave does
  not respond until the reset ends.
- The hold registers keep their values. A request that the core took before it saw the APB reset is
  completed inside the core with all bits, and its acknowledge is dropped when ``req`` is seen low.
- The core, the settings and the counters are not affected.

Both together clear both sides. Neither side needs clock edges during the reset, because all
control state is cleared asynchronously and every synchronizer refills in two edges after the
release.

Minimum lengths
~~~~~~~~~~~~~~~

Core reset. The APB side must see the reset, and a request that it started before it saw the reset
must be refused before the core is out of reset and armed. If the assertion falls just after a pclk
edge and the first synchronizer sample resolves late, the slave may still set ``loading`` at the
third pclk edge after the assertion, so ``req`` is high from the fourth edge (about 100 ns) to the
fifth. The core takes its first ``req`` sample at the third clk edge after ``rst_n`` rises, at least
14.3 ns later. The core can take such a request only if it armed before ``req`` rose, so ``rst_n``
must be low for at least 100 ns minus 14.3 ns, about 86 ns. The 100 ns minimum covers this with
about 14 ns (two clk periods) of margin in that worst case. When the first sample resolves normally
the bound is about 61 ns. The bench saw the first failure at 55 ns (a write that takes effect after
the reset although it is reported SLVERR). At 10 ns it saw hangs, because a reset shorter than one
pclk period can pass the APB side unseen and leave ``req`` high with the core never armed.

APB reset. The core sees ``req`` low from the assertion until at least three pclk edges after
``presetn_sync`` rises, so it always sees the low phase. A request that the core took just before it
saw the reset finishes with ``ack`` low at most seven clk edges (50 ns) after the assertion, and the
slave takes its first real ``ack`` sample at least two pclk edges after ``presetn`` rises. Any length
covers both, and 100 ns leaves a wide margin. The bench found no failure down to a 1 ns pulse.

Together, the same bounds apply.

Recovery of a cut crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Core reset while the APB side waits for ``ack`` (t0 is the fall of ``rst_n``, P1 the first pclk edge
after it, C1 the first clk edge after ``rst_n_sync`` rises):

.. list-table::
   :header-rows: 1

   * - time
     - APB side
     - core side
   * - t0
     -
     - all core flops reset, ``ack`` 0, settings at reset values
   * - P2 (P3 if the first sample resolves late)
     - core seen in reset
     -
   * - next pclk edge
     - ``apb_ready`` and ``apb_slverr`` high, ``req`` falls
     -
   * - t0 + 100 ns
     -
     - ``rst_n`` rises, ``rst_n_sync`` rises at the second clk edge after it
   * - C2
     -
     - first real ``req`` sample shows low
   * - C3
     -
     - ``armed`` set
   * - second pclk edge after the release (third if late)
     - core seen out of reset, the next access starts normally
     -

If the core had already raised ``ack`` before t0 and the slave sees it before it sees the reset, the
access ends OKAY with the read word that was captured before the reset. A write that ended OKAY this
way is cleared by the reset like every other setting.

APB reset while the core serves a request (t0 is the fall of ``presetn``, P1 the first pclk edge
after ``presetn_sync`` rises):

.. list-table::
   :header-rows: 1

   * - time
     - APB side
     - core side
   * - t0
     - ``req``, ``loading``, ``apb_ready`` cleared, hold registers unchanged
     -
   * - up to 3 clk edges later
     -
     - a request already seen may still be taken, it completes with all bits
   * - 2 to 3 clk edges after t0
     -
     - ``req`` seen low and APB side seen in reset, a high ``ack`` falls at the next edge
   * - at most 7 clk edges after t0
     -
     - a request taken late has raised ``ack`` for one cycle and dropped it
   * - t0 + 100 ns
     - ``presetn`` rises, ``presetn_sync`` rises at the second pclk edge after it
     -
   * - P2
     - first real ``ack`` sample, low
     -
   * - 2 clk edges after the release
     -
     - APB side seen out of reset
   * - P2 onwards
     - a pending access starts (``loading`` at P3 at the earliest)
     -

Accesses during and right after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - access during a core reset
     - SLVERR once the slave sees the reset (within 3 pclk edges of the assertion). An access whose
       request the core took before the reset may end OKAY. No access takes effect in the core
       after a core reset that it started before.
   * - access whose setup cycle begins at the first pclk edge after the core reset ends
     - SLVERR, because the slave still sees the core in reset
   * - setup cycle beginning at the second pclk edge after it
     - OKAY, or SLVERR when the first synchronizer sample after the release resolved late
   * - setup cycle beginning at the third edge or later
     - OKAY
   * - access during an APB reset
     - no response. A master that keeps its transfer through the reset gets it served after the
       reset, OKAY with the data of that moment.
   * - access in the first cycle after the APB reset ends
     - OKAY, with two or three extra wait states while the synchronizers refill
   * - access set up during a core reset while the APB side is also in reset or refilling its
       synchronizers (an APB reset released before the core reset)
     - the slave judges the core only from real samples, so once it sees the core running it serves
       the access, OKAY, against the values after the core reset
   * - write cut by an APB reset
     - the register holds either the old or the new value, never a mix

Registers
---------

Unmapped word addresses read 0 and ignore writes, with OKAY. Writes to read-only registers are
ignored, with OKAY. ``apb_addr[1:0]`` is ignored, and the whole 12-bit word address is decoded, so
there are no aliases. FIT_STATUS bit 3 reads 0.

The event pulses are registered at the register file before they are counted, because they come
from units across the die. Each set bit of ``late_hit`` and ``fit_exhausted`` counts once, so up to
three late hits or exhausted fits add in one cycle. The 32-bit counters and the 16-bit
EXHAUSTED_FITS saturate at all ones.

Writing 1 to CONTROL bit 0 gives ``counters_clear``, one clk cycle long, one edge after the write is
taken, at the edge where a settings write would load. In that cycle every counter loads the step of
that cycle instead of adding it, so no event is lost and none from before the clear remains. The
datapath receives the same pulse.

Settings written during a scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A settings write changes ``cfg_*`` at one clk edge, all fields of the register together. The
scanner samples the settings when a window's scan starts, so every window whose scan starts in a
later cycle uses the new value and a window already being scanned keeps its own. The APB response
comes at least three pclk edges after the change, so once a write has completed, every window whose
scan starts afterwards uses it. CLUSTER_CFG, FIT_CFG and CUT_CFG are separate transfers, and a scan
that starts between two of them sees a mix of old and new registers. Software that needs one window
to see a consistent set writes the settings while that slot is open.

Record assembler
----------------

The assembler takes the order queue in dispatch order. A trailer order is built into a record at
once. A cluster order waits until the engine it names has ``result_valid``, then the order and that
result are taken in the same cycle and the record is built. The record goes to an output register
(``rec_in_valid``, ``rec_in_data``), which holds it until the queue takes it. With every source
ready, one record leaves per cycle. ``order_ready`` and ``result_ready`` are combinational, about
2.4 ns at unit level without buffering, which the paths from the dispatcher and the engines must
leave room for.

Record layout
~~~~~~~~~~~~~

.. list-table:: cluster record
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 0
   * - 62:61
     - slot
   * - 60:46
     - centroid (u9.6, absolute strip position)
   * - 45:42
     - size minus 1, strips as formed
   * - 41:30
     - charge sum, saturated at 4095
   * - 29:18
     - slope
   * - 17:6
     - intercept
   * - 5:4
     - refits used
   * - 3
     - degenerate
   * - 2:0
     - residual

.. list-table:: trailer
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1
   * - 62:61
     - slot
   * - 60:52
     - cluster records of the window
   * - 51:43
     - occupied strips scanned
   * - 42:16
     - 0
   * - 15:0
     - window sequence number

A cluster record with slot 2, centroid 0x1234, size 11, charge 0xABC, slope 0x123, intercept 0x456,
2 refits, degenerate and residual 5 is ``448d2aaf048d15ad``. A trailer with slot 3, 427 records,
384 strips and sequence 0xBEEF is ``fabc00000000beef``.

Record queue
------------

The queue keeps records in two 256x32 macros (``u_low`` for bits 31:0, ``u_high`` for 63:32) with a
write register in front and an output register behind, which drives ``rec_valid`` and ``rec_data``
from flops. A skid register sits between the macros and the output register. It holds at most 256
records plus the output register (257), and records leave in the order they enter.

Write side. A record taken on ``in_valid`` and ``in_ready`` goes to the write register and is written
to both macros in the next cycle, always, at the write pointer. The macro inputs come from flops.

Empty forwarding. When no older record is in the macros or the skid register, the record in the write
register goes straight into the output register in the same cycle as its macro write, and the entry
is counted as read. An empty queue therefore passes one record per cycle with two cycles from
``in_valid`` to ``rec_valid``, and no entry is ever read in the cycle it is written. A read can only
address entries written in an earlier cycle, and the room rule keeps the write pointer more than 256
entries from any entry that may still be read.

Read side. The macro word arrives two cycles after the request, in the wrapper's capture register,
and the request itself comes from flops, so a record reaches the output register three cycles after
the read is decided. Reads are issued ahead, in cycles with ``rec_ready`` high, and one read is
fetched ahead when none is pending. An arriving record goes to the output register when it is free
or being emptied, else to the skid register. When both are busy it waits in the capture register if
no read follows it. Otherwise it is lost, and the read pointer returns to the head and reads it
again. The macros still hold every entry until it leaves for the skid or output register.

Full. ``in_ready`` is a flop. It is low in the next cycle when the entries in the macros and the skid
register, the write register and the record taken in this cycle add up to 256 or more. Room is
judged before the current
cycle's output transfer, so ``rec_ready`` stays out of ``in_ready`` and a push may be refused one
cycle early. ``full`` is ``!in_ready``. ``level`` counts every record held, from the write register to
the output register, and shows 256 for 257. ``empty`` means no record at all.

``rec_ready`` reaches flops and clock-gate enables through at most five gates. The pointers load
through clock gates with their increments formed ahead.

Measured rates with a full queue (unit testbench):

.. list-table::
   :header-rows: 1

   * - ``rec_ready`` pattern
     - records out per cycle
   * - always high
     - 1.00
   * - one cycle in N, N = 2 to 6
     - 1/N, every ready cycle used
   * - random, 85% high
     - 0.81
   * - random, 55% high
     - 0.51
   * - random, 25% high
     - 0.24

A drain from full after a long stall has one empty cycle after the third record and then runs at
one record per cycle. With a random ``rec_ready`` some ready cycles are missed after a lost read.

Checks
------

Unit testbenches (Icarus and Verilator, not kept in the repository) covered:

- the register map, field masks, unmapped and read-only addresses, the counters against a
  cycle-by-cycle model with saturation, clears during traffic and several pulses per cycle
- random APB traffic across clock pairs from 3.3 ns to 61.3 ns (pclk) and 2.9 ns to 13.1 ns (clk)
- each reset alone and both together, 100 ns long, started at 1.7 ns steps across every cycle of a
  read and of a write, with a master that drops or keeps its transfer, and a synchronizer model
  that resolves samples near an input change at random
- an access started in each of the first eight pclk cycles after each reset
- checkers that the core never samples a moving hold register, that the slave never samples a
  moving ``read_hold``, that ``apb_ready`` only rises in an access phase, and that a cut write never
  shows a third value
- the queue at full rate through empty forwarding, filled to 257 and drained, full with both sides
  at one record per cycle, back-pressure patterns, random traffic, resets in mid-traffic, and a
  checker that no entry is read in the cycle it is written
- the assembler and queue together for one, two and three engines, and the record layout against
  hand-computed words

Not checked here: the integrated top, gate-level simulation, and timing with a clock tree and
parasitics.
