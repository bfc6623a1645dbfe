Heze-CFU interface
==================

Heze-CFU sits between three 128-channel digitizers, the trigger logic, the record serializer and the chip's
configuration bus. This note gives what is seen at its ports and registers, exactly enough to build a testbench
from. Figures that come from a run name that run.

Ports
-----

Every output is driven by a flop. Budgets are the external delays of the functional mode, counted from the mean
clock arrival at the registers. Every input is driven by ``sg13g2_buf_4`` and every output loads 20 fF.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - budget (in, out)
     - edge
   * - ``clk``
     - in
     - 1
     - core, 7.142 ns
     -
     - left, lower-left corner
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - left
   * - ``hit0_valid``, ``hit1_valid``, ``hit2_valid``
     - in
     - 1 each
     - ``clk``
     - 2.9 ns
     - top
   * - ``hit0_data``, ``hit1_data``, ``hit2_data``
     - in
     - 32 each
     - ``clk``
     - 2.9 ns
     - top
   * - ``hit0_ready``, ``hit1_ready``, ``hit2_ready``
     - out
     - 1 each
     - ``clk``
     - 2.9 ns
     - top
   * - ``trig_close``
     - in
     - 1
     - ``clk``
     - 3.6 ns
     - left
   * - ``trig_slot``
     - in
     - 2
     - ``clk``
     - 3.6 ns
     - left
   * - ``trig_busy``
     - out
     - 4
     - ``clk``
     - 3.6 ns
     - left
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - 3.2 ns
     - right
   * - ``rec_data``
     - out
     - 64
     - ``clk``
     - 3.2 ns
     - right
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - 3.2 ns
     - right
   * - ``pclk``
     - in
     - 1
     - APB, 25 ns
     -
     - left
   * - ``presetn``
     - in
     - 1
     - asynchronous
     -
     - left
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - 11 ns
     - left
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - 11 ns
     - left
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - 11 ns
     - left
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - 11 ns
     - left
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1 each
     - ``pclk``
     - 11 ns
     - left
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in the functional mode
     -
     - bottom
   * - ``scan_in``
     - in
     - 9
     - ``clk`` (chains 0 to 7), ``pclk`` (chain 8)
     - shift mode only
     - bottom
   * - ``scan_out``
     - out
     - 9
     - as ``scan_in``
     - shift mode only
     - bottom

In the functional mode ``scan_en`` and ``test_mode`` are held at 0. In the shift mode both are 1, and ``clk`` and
``pclk`` run at 50 ns. The RTL ties ``scan_out`` low. The flow stitches the chains.

Hit streams
-----------

Each stream ``k`` (0 to 2) carries the hits of channels 128k to 128k+127 on a valid/ready pair. A hit is taken
in a cycle in which ``hitk_valid`` and ``hitk_ready`` are both 1. ``hitk_ready`` is 0 while the core is in reset
and 1 from the first cycle after the core's internal reset ends. It never falls for any other reason, so the
three streams can deliver three hits in every cycle.

.. list-table:: Hit word
   :header-rows: 1

   * - bits
     - field
   * - 31:25
     - channel (0 to 127); strip = 128k + channel
   * - 24:23
     - window slot
   * - 22:13
     - charge, unsigned
   * - 12:5
     - drift time
   * - 4:0
     - fine time

The drift and fine time together form the 13-bit time t = data[12:0].

Window slots and the trigger
----------------------------

There are four window slots. A slot is open, closed and waiting to be scanned, or being scanned.
``trig_busy[s]`` is 1 when slot ``s`` is not open.

* A close is a cycle with ``trig_close`` = 1. It names the slot on ``trig_slot``.
* A close of slot ``s`` in cycle c is accepted when ``trig_busy[s]`` is 0 in cycle c. ``trig_busy[s]`` is then 1
  from cycle c+1 until the window's scan has read its last strip and cleared its map row, and the slot is open
  again in the first cycle in which ``trig_busy[s]`` reads 0.
* The trigger logic keeps track of its own closes. It sends no hit for slot ``s`` from cycle c+1 on, and no
  close of slot ``s``, until it has seen ``trig_busy[s]`` fall.
* A close of a slot that is not open is refused. It changes no state and counts in ``REFUSED_CLOSES``.
* A hit for slot ``s`` taken in cycle c is accepted when ``trig_busy[s]`` is 0 in cycle c. Otherwise it is dropped
  and counts in ``LATE_HITS``. The stream is never held for slot state.
* Closed windows are scanned in the order of their closes.
* While the core is in reset, ``trig_busy`` reads 1111 and closes are ignored without being counted.
  ``trig_busy`` falls to 0000 in the first cycle after the core's internal reset ends. In the cycle after the
  internal reset has ended and before ``trig_busy`` falls, a close is refused and counts in ``REFUSED_CLOSES``.

Records
-------

The block sends 64-bit records on ``rec_valid``, ``rec_data`` and ``rec_ready``. A record moves in a cycle in
which ``rec_valid`` and ``rec_ready`` are both 1. Once raised, ``rec_valid`` stays 1 and ``rec_data`` stays
unchanged until the record moves. With a random ``rec_ready`` some cycles with ``rec_ready`` 1 pass without a
record while records are queued. ``rec_valid`` is 0 in core reset.

Each closed window gives its cluster records, then one trailer, also when it has no cluster. Windows come out in
the order of their closes, and the clusters of a window in the strip order of their first strips.

.. list-table:: Cluster record
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 0
   * - 62:61
     - window slot
   * - 60:46
     - centroid, unsigned, 9 integer and 6 fraction bits, absolute strip position
   * - 45:42
     - strips in the cluster minus one, as formed, before any rejection
   * - 41:30
     - cluster charge, saturated at 4095
   * - 29:18
     - slope, signed, height units per strip with 4 fraction bits
   * - 17:6
     - intercept, signed, in units of 16 height units, at the cluster's first strip
   * - 5:4
     - refits used (0 to 2)
   * - 3
     - degenerate fit (all remaining strips at one position)
   * - 2:0
     - largest residual of the final fit, in units of 16 height units, saturated at 7

.. list-table:: Trailer
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1
   * - 62:61
     - window slot
   * - 60:52
     - cluster records of the window
   * - 51:43
     - occupied strips of the window
   * - 42:16
     - 0
   * - 15:0
     - window sequence number: accepted closes before this one since the core reset, modulo 65536

The plan gives how each field is computed, with its rounding and saturation.

APB port
--------

The port follows APB3 with wait states. An access has a setup cycle (``apb_sel`` = 1, ``apb_enable`` = 0) and
access cycles (``apb_sel`` = 1, ``apb_enable`` = 1) until ``apb_ready`` = 1. ``apb_rdata`` is valid with
``apb_ready`` on a read. ``apb_slverr`` is 1 with ``apb_ready`` only for an access refused because the core is in
reset. Every access crosses to the core clock and back, so it takes several cycles of both clocks. The ``clk``
period must be shorter than three ``pclk`` periods. ``pclk`` may stop between transfers, but runs during every
reset. Address bits [1:0] are ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x4843, [15:8] revision 0x01, [7:4] 0, [3:0] fit engines
     - 0x4843_010N
   * - 0x004
     - ``CONTROL``
     - W
     - [0] write 1 to clear every counter; reads 0
     - 0
   * - 0x008
     - ``CLUSTER_CFG``
     - RW
     - [9:0] seed threshold, [17:16] gap tolerance (3 acts as 2)
     - 0x0001_0010
   * - 0x00C
     - ``FIT_CFG``
     - RW
     - [12:0] t0, [25:16] drift velocity
     - 0x0040_0000
   * - 0x010
     - ``CUT_CFG``
     - RW
     - [15:0] residual cut, height units
     - 0x0000_0100
   * - 0x020
     - ``STATUS``
     - RO
     - [3:0] ``trig_busy``, [4] record queue empty, [5] record queue full, [24:16] records queued (0 to 256)
     - 0x0000_0010
   * - 0x024
     - ``LATE_HITS``
     - RO
     - hits dropped for a slot that was not open
     - 0
   * - 0x028
     - ``REFUSED_CLOSES``
     - RO
     - closes refused for a slot that was not open
     - 0
   * - 0x02C
     - ``RECORDS``
     - RO
     - records sent, cluster records and trailers
     - 0
   * - 0x030
     - ``FIT_STATUS``
     - RO
     - [2:0] engine busy, one bit per engine, [3] reserved, reads 0, [31:16] fits that ended with both refits used
       and the largest residual still above the cut
     - 0
   * - 0x034
     - ``DROPPED``
     - RO
     - clusters discarded because no strip was above the seed threshold
     - 0

Unused bits read 0. Unmapped addresses read 0 and ignore writes. Writes to read-only registers are ignored. Both
end OKAY. Every counter saturates at its all-ones value and clears with ``CONTROL[0]`` and with the core reset.
Bits of an engine that is not built read 0.

A settings write takes effect for every window whose scan starts after the write has completed on the APB port.
A window's settings are sampled when its scan starts and stay with all of its clusters, so a write never reaches
a window whose scan has started.

Resets
------

``rst_n`` resets the core clock domain and ``presetn`` the APB domain. Each is asserted asynchronously and released
through a two-flop synchronizer in its own domain, which ``test_mode`` bypasses. Both clocks run during a reset.
Each reset is held low for at least 4 ``pclk`` cycles (100 ns at 40 MHz), which covers the synchronizers of both
domains.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n`` alone
     - Every core register returns to its reset value: settings, counters, map, slot state, pipelines and the
       record queue. Records in flight are lost. The hit streams see ready 0, ``trig_busy`` reads 1111 and
       ``rec_valid`` is 0. The APB side goes on answering: an access that it starts while it sees the core in
       reset ends with ``apb_slverr`` and has no effect.
   * - ``presetn`` alone
     - The APB slave returns to idle and does not answer (``apb_ready`` 0) until its reset ends. The core goes on
       working. An access cut by the reset is either done whole in the core or not at all.
   * - both
     - Both of the above. After both have ended, the block is as after power-up. A transfer kept through both
       resets counts as an access that starts when ``presetn`` rises.

The APB side sees the core's reset state, and the core sees the APB side's, only through a two-flop synchronizer in
its own clock domain, for assertion and release alike.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - hit and close of the same slot in one cycle
     - the hit is accepted and belongs to the closing window
   * - hit for a slot that is not open
     - dropped, ``LATE_HITS`` counts it
   * - close for a busy slot
     - refused, ``REFUSED_CLOSES`` counts it, nothing else changes
   * - two hits on one strip in one window
     - the later hit replaces the earlier one; the strip counts once
   * - three hits in one cycle
     - all accepted; the streams write different memories
   * - APB access while ``rst_n`` is low
     - ends with ``apb_slverr``, no effect
   * - APB access in the first cycle after ``rst_n`` rises
     - ends with ``apb_slverr`` while the APB side still sees the core in reset, at most 2 ``clk`` cycles plus
       3 ``pclk`` cycles after ``rst_n`` rises; later ones end OKAY. An error response has no effect, an OKAY one
       has its full effect.
   * - APB access while ``presetn`` is low
     - not answered until the reset ends
   * - APB access in the first cycle after ``presetn`` rises
     - waits (``apb_ready`` 0) for the APB side's synchronizer, then completes OKAY
   * - settings write while a window is scanned or fitted
     - the window keeps the settings sampled at its scan start; the write applies from the next scan start
   * - record queue empty
     - a record passes to ``rec_data`` in the cycle after it is made, without a memory access
   * - record queue full
     - the fit engines and the scanner wait; no hit, close or record is lost, and the hit streams stay ready
   * - counter increment and clear in one cycle
     - the counter restarts at that cycle's count
