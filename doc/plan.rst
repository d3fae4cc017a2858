Kinross-ETC design
==================

Kinross-ETC is the controller of one stacked-eDRAM tile. It accepts 512-bit vector reads
and writes from the compute cluster, issues them as 128-bit quarters on four TSV channels,
and returns one response for each request in request order. At peak it returns one vector
per core cycle, 128 bits from each channel. Each channel returns read data on its own
strobe, and most of the design is the path from four recovered clocks into the core clock.

The block is built in ASAP7 at 1.0 GHz. It has two levels, the top ``kinross_etc`` and the
channel partition ``etc_channel``, which is hardened once and placed four times
(``u_channel0`` to ``u_channel3``). What is seen at the ports and registers is given in
Kinross-ETC interface. This note gives the design behind it, the derivation of its sizes
and margins, its floorplan and its clocking.

Units and pipeline
------------------

The channel partition contains:

* the capture registers for ``rx_data`` and ``rx_valid`` on ``rx_clk``, and a twelve-entry
  elastic buffer written on ``rx_clk`` for valid beats only and read on ``core_clk``
* SEC-DED correction of each 144-bit word as two (72,64) Hsiao halves, one for each 64-bit
  slice of the reassembly buffer
* the tag queue (64 entries), which pairs each returning beat with the reorder slot of its
  read in issue order
* the indexed write buffer of 16 quarters and the encoder
* command issue, with activate, precharge and refresh timers for each subarray and the
  refresh completion events on ``done_*``
* the lane state (up, down, draining), driven by ``rx_rst_n`` synchronized into ``core_clk``

The top contains:

* the request stage, with address decode and the credits for window entries, reorder
  slots and write-buffer quarters
* the access scheduler, a 16-entry window that picks in one cycle the oldest request whose
  quarters are free
* one conflict-table controller per channel, around one two-port 128x64, with the channel's
  refresh state, refresh-age counters and row-group pointers in flops
* the refresh stagger and the schedule table (256x64)
* the reassembly buffer, 64 reorder slots held in eight two-port 64x64 SRAMs, one for each
  64-bit slice
* the return crossbar and a three-entry response queue
* the AXI4-Lite registers on ``csr_clk``
* the ``csr_clk`` divider, the scan clock mux and the reset synchronizers for ``core_clk``
  and ``csr_clk``
* the two weight broadcast stages

Each core-side partition port is driven from a register or lands on one. The top's part
of such a path is then mostly wire.

Reads
~~~~~

A read passes these steps.

#. The request is registered at acceptance and decoded into a channel, subarray and row
   group for each quarter. It takes its reorder slot (four slots for a 64-byte vector) and
   reads the word of its row group in each channel's conflict table.
#. It enters the window one cycle later. A table update made between the read and the
   entry is applied by a bypass, and later updates reach the entry as a broadcast. No
   entry can hold a stale bit.
#. The scheduler picks one request per cycle, the oldest whose quarters pass the free test
   below, and sends at most one quarter to each partition on ``iss_*``. A 16-byte vector
   sends its four quarters in the same cycle. A 64-byte vector sends its quarters ``TRRD``
   cycles apart, and its channel takes no other pick for 4 x ``TRRD`` cycles (28 cycles at
   ``TRRD`` = 7, so 64-byte writes to one channel go at one per 28 cycles).
#. The partition drives the command on ``tx_cmd`` two cycles after ``iss_*`` and pushes the
   slot into its tag queue.
#. The beat comes back on the strobe with ``rx_valid``, passes the elastic buffer and the
   decoder, and leaves the partition on ``ret_*`` with its slot. Channel c writes slices 2c
   and 2c+1 of that slot. Reassembly writes from the four channels cannot collide and need
   no arbitration.
#. Release waits until the oldest allocated slot is complete, reads it through the
   crossbar into the response queue and frees it. A slot is read only against a free
   response-queue entry, and back-pressure on ``cmp_rsp_ready`` loses nothing.

With 64-byte interleave channel c still writes slices 2c and 2c+1. The vector's four
quarters therefore take four slots, and the crossbar moves each to its quarter position
when the slots are read.

Writes
~~~~~~

A write takes a reorder slot like a read. Its data leaves the request stage at acceptance
on ``wrq_*``, one quarter per cycle for each channel, into write-buffer entries that the
top allocates. Each command names its entry on ``iss_wbuf``, and entries are freed out of
order as their commands issue. The encoder builds the codeword on the way to
``tx_wdata``.

A write quarter is written when the partition takes its command while the lane is up. The
partition drops an access that reaches it while its lane is down. The top sees
``sts_lane_up`` a fixed number of cycles after the partition's decision and marks the
quarter done or in error for that same cycle, which keeps the two sides in agreement.
The response carries zero data, with ``cmp_rsp_error`` set if a quarter was not written.

Free test
~~~~~~~~~

A quarter is free when all of these hold:

* its subarray's refresh is neither due nor running, taken from the channel's refresh
  state flops, which block all row groups of the subarray
* the busy and due bits of its row group, from the table read at entry, are clear
* its subarray has no row cycle in the channel's in-flight list. The entry must last from
  the quarter's own issue, so quarter q of a 64-byte vector holds its subarray for
  q x ``TRRD`` + ``TRC`` cycles from the pick. The list keeps one timer per block of four
  subarrays and holds the whole block for 3 x ``TRRD`` + ``TRC`` cycles, which also keeps a
  refresh of subarray 3 behind the last quarter's row cycle.
* the channel's last activate is at least ``TRRD`` cycles old
* the channel is not reserved by a 64-byte vector
* no older request in the window to the same vector address conflicts with it, where any
  pair other than two reads conflicts

A quarter whose lane is down passes the test and completes with an error at the pick. The
test covers each condition under which the partition would otherwise hold a command. A
picked quarter therefore never waits in the partition, and the partition needs no ready.
The address and age check gives the outcomes in Kinross-ETC interface, Ordering rules.

Row cycles of ordinary accesses live in the in-flight list and not in the table, because
the table's write port could not take a set and a clear for each access at peak.

A new ``TRC`` moves every row cycle that is still running, in either direction, and a new
``TRRD`` every running gap. A raised ``TRFC`` lengthens running refreshes and a lowered one
leaves them alone (Kinross-ETC interface, Registers, gives the exact windows). The in-flight
timers move by the difference of ``TRC`` when the core takes it. They run four cycles ahead
of ``tx_cmdN``, so the partition delays a new ``cfg_trc`` by three cycles and moves its own
access timers at the matching point. Both levels then end every row cycle in the same cycle,
and the partition never sees a command to a subarray that its timer still holds. A block's
timer takes only the change of ``TRC``, because its gaps have all been issued before the
core takes new values. The top learns the end of a refresh from the partition's completion
event, so ``TRFC`` acts only in the partition. Each refresh timer there keeps the value it
runs under and takes only a rise above it. No row cycle or refresh outlasts the largest value
in force while it runs, so the refresh bounds below are unchanged.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Ports
     - Size (um)
   * - Conflict table, one per channel
     - ``fakeregfile_128x64``
     - 4
     - one read, one write with bit mask
     - 8.36 x 33.6
   * - Schedule table
     - ``fakeram_256x64``
     - 1
     - one read or write
     - 16.72 x 42.0
   * - Reassembly buffer, one per slice
     - ``fakeregfile_64x64``
     - 8
     - one read, one write with bit mask
     - 8.36 x 28.0

All 13 SRAMs are in the top on ``core_clk``, each behind a wrapper. We write our own
behavioural models, because the kit's fakeregfile model has the wrong ports. The kit gives
these macros a typical corner only, and figures that rest on their timing are estimates.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Func period
     - Shift period
   * - ``core_clk``
     - input port, from the memory PLL at the eDRAM channel rate
     - 1.000 ns
     - 5.000 ns
   * - ``csr_clk``
     - ``core_clk`` divided by two in the top
     - 2.000 ns
     - 5.000 ns (``core_clk`` through the scan mux)
   * - ``csr_clk_out``
     - ``csr_clk`` forwarded on an output port through a clock gate
     - 2.000 ns
     - as ``csr_clk``
   * - ``rx_clk0`` to ``rx_clk3``
     - input ports, the channel strobes (partition pin ``rx_clk``)
     - 1.000 ns
     - 5.000 ns

Each ``rx_clk`` is asynchronous to ``core_clk`` and to the others. ``csr_clk`` is
synchronous to ``core_clk`` and its paths are timed both ways, with no synchronizer. The
AXI4-Lite port budgets are taken against ``csr_clk_out``, the divided clock as it leaves
the block. Uncertainty is 30 ps for setup and 8 ps for hold on all clocks in both modes.

There are two modes. In ``func`` the clocks run as above. In ``shift``, ``scan_mode`` and
``scan_en`` are 1 and all clock ports run at 200 MHz. ``scan_mode`` replaces ``csr_clk`` by
``core_clk``, and all flops then shift at 200 MHz.

Resets
~~~~~~

Every flop has a synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset. Each reset port passes a two-stage synchronizer into each domain that it clears,
and the clocks, strobes included, run during reset. The weight broadcast stages have no
reset and keep forwarding, because other tiles depend on the broadcast. The schedule table
is not cleared. Its contents are used only after a load, and the refresh-age counters keep
the subarrays refreshed from reset on. The effect of each reset alone is listed in
Kinross-ETC interface, Clocks and resets. The design behind it is as follows.

* ``core_rst_n`` clears the core, the ``csr_clk`` divider, and each receive domain through
  a synchronizer of that domain. The divider is held cleared for the whole core reset and
  runs again six cycles after it. The csr domain is held in reset from the start of the
  core reset until three ``csr_clk`` edges after the divider restarts, so it takes its
  reset on a running clock. The AXI4-Lite outputs are masked by ``csr_clk`` registers
  alone (the csr reset synchronizer and ``csr_hold_sampled``), so that they are launched
  by one clock. At the first two ``csr_clk`` edges after the restart those registers still
  hold their state from before the reset, so ``csr_clk_out`` leaves the block through a
  latch-based clock gate whose enable is low while ``core_rst`` or ``csr_block``, the
  ``core_clk`` register that holds the csr reset, is set. Those two edges never reach the
  port, and the first edge that does finds the outputs low. The gate opens for the shift on
  ``scan_en``, and in scan capture it stops the port over the same edges as in the
  functional mode. In
  release 1.0 ``csr_block`` masked the outputs directly and needed a setup false path.
  The csr domain's
  schedule commit is also held low, because the core leaves reset a few cycles before the
  csr registers are cleared. After release the four conflict tables are written to
  zero, 128 writes each in parallel. Refresh stops while the core is in reset, and the
  eDRAM contents are not guaranteed after a core reset. ``cmp_req_ready`` and
  ``cmp_rsp_valid`` come from registers that take the reset first at edge a + 2 and still
  show their old values at that edge, so ``core_rst``, from the synchronizer's second
  stage, masks both from the cycle ahead of it. The mask adds no register behind the
  synchronizer's first stage.
* ``csr_rst_n`` alone returns the registers to their reset values while core traffic goes
  on. The core holds copies of ``CTRL.interleave``, ``TRC``, ``TRRD``, ``TRFC`` and
  ``REF_DEADLINE`` that are loaded only in a cycle with no request outstanding, and the
  partitions take ``TRC`` and ``TRFC`` from those copies. A csr reset in mid-traffic then
  changes neither the address map nor the die's timing under outstanding requests. The
  core applies the values from before the reset until the first cycle with no request
  outstanding, and the registers' values, reset or written again, from that cycle on. The
  schedule table reads as not loaded afterwards, and refresh falls back to the deadline
  until the table is loaded again.
* ``rx_rst_nN`` resets capture and the write side of the elastic buffer on ``rx_clk``. On
  the core side it takes the lane down, resets the read pointer and both pointer
  synchronizers, and blocks the not-empty test. The partition returns each read left in
  its tag queue on ``ret_*`` with ``ret_error``, one per cycle, and keeps the queue empty
  until the lane comes up. Beats that arrive meanwhile are dropped. The lane comes up with
  both pointers at 0 when both sides have left reset and the drain time has passed.
  Refresh of the channel goes on, because only access commands are blocked.

The lengths follow from the TSV round trip and the reset pipeline.

* Drain time. The longest time a beat can still arrive after the last command picked for
  a lane is 3 (pick to ``tx_cmd``) + 12 (die) + 3 (lane skew) + 2 (wander) + 12 (receive
  bound) = 32 cycles. We round it up to 48 cycles.
* ``core_rst_n`` and ``rx_rst_nN`` need 64 core cycles. That covers the two synchronizer
  edges, the register through which each partition passes the core reset on to its
  strobe domain, that domain's synchronizer and the 48-cycle drain (2 + 1 + 2 + 48 = 53). A minimum-length reset thus
  outlasts any beat that was in flight when it began.
* ``csr_rst_n`` needs 8 ``csr_clk`` cycles. It only has to pass its synchronizer and clear
  the AXI4-Lite state.
* Reset to ready. ``cmp_req_ready`` rises once the tables are clear and the csr domain is
  out of reset. The csr domain leaves reset about ten core cycles after ``core_rst_n`` is
  released, which is inside the clear. The time is 2 (synchronizer) + 128 (clear) + a few
  register stages for the credits, within 140 cycles.

Sizes and margins
-----------------

eDRAM timing
~~~~~~~~~~~~

These figures of the eDRAM die and the TSV set the sizes below. The first three are the
reset values of ``TRC``, ``TRRD`` and ``TRFC``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Row cycle (tRC)
     - 10 cycles
   * - Activate spacing on one channel (tRRD)
     - 1 cycle
   * - Refresh time (tRFC)
     - 20 cycles
   * - Retention
     - 64 us, 64,000 core cycles
   * - Row groups per subarray (S up to 32)
     - 128 of 32 rows
   * - TSV read latency, command to beat, nominal strobe
     - 12 cycles
   * - Lane skew
     - up to 3 cycles
   * - Strobe wander
     - up to 2 unit intervals

A subarray refreshes one row group per refresh and needs a refresh every
64,000 / 128 = 500 cycles. Refresh ages count ticks of 16 cycles, and the deadline D is
``REF_DEADLINE`` rounded down to a multiple of 16. The interval between two refreshes of a
subarray follows from the hold and the order of issue.

* A pick is stopped once the subarray's age would reach D before the pick's last quarter
  issues, its three ``TRRD`` gaps included. The last access thus issues at an age of at
  most D.
* The refresh waits for the row cycle of that access, at most ``TRC`` after it, with
  ``TRC`` taken as at least 4. The 64-byte gaps are already inside D.
* Refresh issue has the channel's one table update per cycle before completions and
  marks, and a held subarray issues from idle without a mark. Each other subarray of the
  channel issues at most once before it, and the starvation guard (below) adds at most one
  more refresh for each of the four subarrays of one block, so it waits at most S - 1 + 4
  cycles.

The interval is therefore at most D + ``TRC`` + S + 3. For every ``TRC`` up to 31 it stays
within 500 for D up to 500 - 31 - 19 = 450 at S = 16, which rounds down to 448. Values of
``REF_DEADLINE`` above that act as 448, which is also the reset value. At the reset values
the interval is at most 448 + 10 + 19 = 477 cycles, and 473 while no guard is active.

A refresh keeps its subarray from accesses until its completion has been applied, at most
C = ``TRFC`` + 6 + 2(S - 1) + 4 = 103 cycles after the refresh was chosen: 2 cycles to
``tx_cmd``, ``TRFC`` (at most 63), 4 cycles back to the table, up to 2(S - 1) = 30
cycles behind other issues and completions, and 4 behind the guard's refreshes of one
block, which issue ahead of completions. After a fall of ``TRFC``, refreshes that end
together leave the partition one completion per cycle, lowest subarray first. That this
queue keeps every completion within C has not been shown. The hold begins up to 16 + 3 x ``TRRD`` = 37
cycles before D, 16 for the tick and 3 x ``TRRD`` for the quarters of a 64-byte pick.

One subarray alone is free between refreshes for D - 37 - C cycles, but a request needs
all of its subarrays free at once. Without further measures a request can wait for ever.

* Dense marks. With every schedule-table word 0xFFFF and ``TRFC`` = 63 each subarray is
  marked again within two cycles of its completion, so subarrays 0 to 3 of a channel are
  never idle together, and a 64-byte read to them is never picked.
* Phases. Subarrays whose refreshes fall at different times are free at different times.
  With four marks per sweep for subarrays 0 to 3, 64 cycles apart at ``SLOT_CYCLES`` = 1,
  or with the reset stagger of 0 to 96 cycles at D = 144, the four free times never
  overlap.

In-order release then stops the response port. The starvation guard (Refresh, below) brings
the subarrays of the oldest request into phase. It refreshes each of them once more after
it starts, within G = C + S = 119 cycles, and they stay free together from the last
completion, at most G + C cycles after the start, until the first hold, at least D - 37
cycles after the start. The pick needs 4 x ``TRRD`` + 2 = 30 of these cycles, because a
64-byte pick to another block can hold the channel for 4 x ``TRRD`` cycles. Hence
D >= 37 + 119 + 103 + 30 = 289 cycles, which rounds up to 304, the least deadline that the
core applies. Values of ``REF_DEADLINE`` below it act as 304. The conflict-table model first
showed the four cycles that the guard's refreshes add to C (Model checking).

Round trip and reorder slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read holds its slot from the request stage to release. The TSV round trip, from the pick
to the response queue, is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Pick to ``tx_cmd``
     - 3
   * - Die latency
     - 12
   * - Lane skew
     - 3
   * - Strobe wander
     - 2
   * - Receive path to the reassembly write (9.13, rounded up)
     - 10
   * - Release (completion test, SRAM read, crossbar into the response queue)
     - 3
   * - Total
     - 33

In the RTL the response reaches the port two cycles after the reassembly write, because the
completion test and the slot read share a cycle. The table keeps three, which sizes the slots
with a cycle in hand.

A slot is freed when its data enters the response queue, so the queue holds no slot. With
16-byte interleave a vector takes one slot, and at one vector per cycle the slots in use are
the 16 window entries and the round trip, 16 + 33 = 49 of 64. With 64-byte interleave a
vector takes four slots and release frees one slot per cycle, which limits the block to one
vector per four cycles on average. The round trip then holds 33 slots and leaves 31, seven
vectors, for the window. While ``cmp_rsp_ready`` is low the block takes 64 16-byte
requests (61 slots and the three queue entries) or 19 64-byte vectors.

The response queue has three entries. A slot read is issued one cycle after an entry is
seen free, and its data lands two cycles later. Three entries keep one response per cycle
flowing. The entries' used, complete and error bits are packed from entry 0 and shift down on
a pop, so ``cmp_rsp_valid`` and ``cmp_rsp_error`` come straight from entry 0's registers. The
data stays in the slot that its fill wrote: entry i's data lies in slot (head + i) mod 3, a pop
moves the 2-bit head pointer on, and ``cmp_rsp_rdata`` is the head slot's data through a
3-to-1 multiplexer. Each quarter's multiplexers take their select from a one-hot copy of head
of their own (12 flops), since one select net for all 1,536 inputs across the north edge drew
about 0.5 mW in buffers on the workload (run 57). The data is then undefined while ``cmp_rsp_valid`` is low. An entry's
four quarters are all written before it completes, so a slot's old data is never offered: the
crossbar writes every quarter of a narrow read and of a narrow write's response, with zero for
a write, and a 64-byte vector takes one quarter from each channel. The fill's entry and the
head are both taken before the cycle's pop.

Tag queue
~~~~~~~~~

A channel issues at most one read per cycle, and each read stays in the tag queue for less
than the 33-cycle round trip. The 64 entries also match the 64 reorder slots, and a
channel holds at most one quarter of a slot, which keeps the queue from overflowing even
with a longer round trip.

Write buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Write data moves at acceptance, and credits are taken at the same time. ``cmp_req_ready``
comes from registered counts for the worst case of the next request, because it cannot
wait for the offered address.

* With 16-byte interleave the next write needs one quarter on each channel.
* With 64-byte interleave it needs four quarters on one channel, which is not known
  before the address is seen.
* Ready asks for four free quarters on every channel in both interleaves, counted for the
  cycle in which it is high, so a 16-byte write taken in the cycle before asks for five.
  The one rule costs three of the sixteen entries with 16-byte interleave, which the
  window never needs at peak.
* Slots are plentiful. Ready asks for four free slots in both interleaves, and for one
  free window entry.

Each channel's write buffer holds 16 quarters. A 16-byte write holds one quarter per
channel, and the ready rule stops acceptance once 13 such writes wait for issue, three short
of a full window. The slot and window credits are counted the same way, for the cycle in
which ready is high. With 64-byte interleave 16 quarters are four writes to one channel, which that
channel issues at one write per four cycles.

Window and throughput
~~~~~~~~~~~~~~~~~~~~~

The window has 16 entries and the scheduler picks one request per cycle, which gives one
vector per cycle with 16-byte interleave. Two effects block a quarter.

* Row cycles. At one pick per cycle and a row cycle of 10, at most 10 subarrays of a
  channel are busy with accesses.
* Refresh. Each subarray is held for about one row cycle (10) and refreshing for tRFC
  (20) once every 432 to 473 cycles at the reset values, which is about 6.3% to 6.9% of
  its time, about one of 16 subarrays at any moment.

About 5 of 16 subarrays are thus free in a given cycle, and the window finds a free one
among its 16 entries unless all of them wait. A 16-byte vector uses the same
subarray on all four channels. A loaded schedule table marks subarray s on every channel in
the same slot, so the four channels refresh it at about the same time, and a vector is
blocked hardly more often than a single quarter. The window passes a blocked request, and a
pick is lost only when all 16 entries are blocked. The goal of 950 vectors per 1000 cycles
therefore holds with a loaded schedule table (1.00 vectors per cycle in the drift bench,
``make sim-drift``). Refresh
takes no access slot, because the refresh command travels beside the access in the command
word.

Without a loaded table each channel refreshes a subarray when its own age runs out. The
ages start together after a core reset (0.98 vectors per cycle then), but each channel's
row cycles, a 64-byte starvation guard on one of its blocks and a lane reset shift its
refreshes, and nothing realigns the channels until a loaded table marks them. After four
rounds of 64-byte traffic to one block of one channel at a time and a lane reset,
consecutive 16-byte reads stream at 0.81 to 0.96 vectors per cycle. Deadline-only refresh is
the fallback that sets the forced-refresh sticky bits, and the schedule table is loaded in
operation.

The peak figure is for a stream of consecutive vectors, which visits the subarrays in
turn. 16-byte reads to random addresses reach only about 0.83 vectors per cycle at S = 16.
Each subarray is then busy 62.5% of the time at ``TRC`` = 10 (10 of every 16 cycles at one
pick per cycle), so requests often find their subarray in its row cycle. Release is in
order, and with 64 reorder slots a request that waits more than 26 cycles in the window
stops acceptance (64 - 3 held back by the ready rule - 33 round trip - 2 entry stages = 26).
The testbench reports both figures.

Refresh
~~~~~~~

The stagger sweeps the schedule table, 256 slots of ``SLOT_CYCLES`` cycles each. One sweep
takes 512 cycles at the reset value. In each slot, each marked subarray that is not
already due or refreshing becomes due on all channels. Each channel refreshes the row
groups of a subarray in ascending order, one per refresh, from a row-group pointer in
flops.

* Deadline. A refresh-age counter for each subarray on each channel, in ticks of 16
  cycles, holds the subarray from new picks before its age passes D (eDRAM timing,
  above). The hold is registered a cycle ahead of the pick that it stops, from the age and
  the number of ticks still to come before that pick's last quarter issues. A held
  subarray that no mark has made due is refreshed from idle, which sets the channel's
  forced-refresh sticky bit. A table that never marks a subarray, or one not loaded,
  cannot stop refresh. The core takes a new ``REF_DEADLINE`` only while no request is
  outstanding, like the interleave. A shorter deadline taken under traffic would find
  picks made under the old one still issuing their quarters, up to 3 x ``TRRD`` + 4
  cycles later, at ages above it.
* Marks. A mark that reaches a subarray which is due or refreshing is dropped, and so is
  a queued mark when its subarray is refreshed from idle. After a refresh is chosen, marks
  are therefore lost for up to C cycles, until its completion. The next mark then waits
  behind at most four events of each other subarray and two of each guarded one,
  4(S - 1) + 8 cycles, and must be applied before the hold, which begins up to 37 cycles before D.
  Marks of a subarray that lie at most D - 6S - ``TRFC`` - 52 cycles apart, the wrap
  included, therefore refresh it before its deadline holds it. That is 280 cycles at the
  reset values and 237 with ``TRFC`` = 63. For example, with D = 448, ``TRFC`` = 63,
  ``TRRD`` = 7 and ``SLOT_CYCLES`` = 2, marks in words 0, 34 and 206 (cycles 0, 68 and
  412) lie 344 cycles apart at most, but the mark at 68 falls inside the refresh begun at
  0 and is lost, so the refresh at 412 is forced.
* Starvation guard. The scheduler finds the oldest window entry from its order flops and
  counts the cycles that it has been the oldest. After 64 cycles it sends a registered
  mask of the entry's subarrays to the refresh state: subarray s on every channel with
  16-byte interleave, and the block of four on one channel with 64-byte interleave. The
  refresh state then takes no marks for them, holds each of them, and refreshes each once
  from idle after any refresh that was already running. The mask clears when the entry is
  picked. No younger entry can take the subarrays first, because an entry with another
  index shares no subarray with the oldest, and one with the same index fails the free
  test whenever the oldest does. A guard refresh does not set the sticky bit.
* Response bound. Each entry is picked at most 64 + 3 + G + C + 30 = 319 cycles after it
  becomes the oldest, 3 being the registers between the count and the refresh state. A
  request enters the window 4 cycles after acceptance behind at most 15 older entries, so
  it is picked within 4 + 16 x 319 = 5,108 cycles. Every older request has been picked by
  then too. The round trip (33) and the release of at most 63 older slots, one per cycle,
  bring its response to 5,204 cycles after acceptance with ``cmp_rsp_ready`` held high,
  which the interface states. Where the testbench drove the block hard, responses came at
  most about 3,250 cycles after acceptance.
* Stagger at reset. The age of subarray s starts at s x 28 cycles rounded up to whole
  ticks, which gives 0, 32, 64, 96, 112, ... up to 432. The ages count from the release
  of the core reset, also during the table clear, so the subarrays with the highest
  starting ages (11 to 15 at the reset deadline) are held as soon as refresh starts. Refreshes
  forced before a table is loaded then come one at a time, 16 or 32 cycles apart.
* Whole subarray. A due or held subarray takes no new pick. Its refresh issues once its
  last row cycle has expired, and the subarray stays busy until ``done_*`` reports
  that the refresh has ended (Kinross-ETC interface, Registers).
* Order. Each channel makes one state change per cycle, which is one table update: a
  refresh issue first, then a completion, then a mark. Completions wait in a bit per
  subarray, and completions and marks each take turns over the subarrays, so that no
  subarray is starved when the deadline is short or the table marks densely.
* Loading. Each 64-bit word is committed in one write from the staging register, the
  stagger has priority on the single port, and a commit with ``last`` restarts the sweep
  at word 0.

Conflict table
~~~~~~~~~~~~~~

Each channel's table holds a busy bit (refresh running) and a due bit (refresh pending)
for each row group and subarray. Its format follows from S.

.. list-table::
   :header-rows: 1

   * - S
     - Words per row group
     - Row groups
     - Rows per group
     - Busy bit
     - Due bit
   * - 16 to 32
     - 1
     - 128
     - 32
     - s
     - 32 + s
   * - 33 to 48
     - 2
     - 64
     - 64
     - s mod 24
     - 32 + (s mod 24)

With S above 32 the first word of a row group holds subarrays 0 to 23 and the second
holds 24 to 47. Both formats fill the 128 words. A refresh makes three masked writes to
the word of its row group: due set by the mark, due cleared with busy set at issue, and
busy cleared at completion. A refresh forced by the deadline issues from idle and makes
only the last two.
The data and the mask are composed from the per-subarray refresh state and row-group
pointer in flops, and no update reads the table. The read port is left to window entry,
which uses it in each cycle at peak.

A channel issues at least 16 x 128 = 2,048 refreshes per 64,000 cycles, one per 31.3
cycles, so the write port carries at least 3 / 31.3 = 0.10 writes per cycle. The load
rises with the refresh rate, to about 0.16 writes per cycle at the least deadline of 304
cycles and to one per cycle with a table that marks every subarray in every slot. Updates
wait in the refresh state as described under Refresh, one is written per cycle, and the
bypass applies them to requests on their way into the window.

Receive latency
~~~~~~~~~~~~~~~

Latency counts from the strobe edge at the port that launches the latest quarter's data.
The data follows that edge by 110 to 375 ps and is captured on the next one. The table
gives the worst case in core cycles, with 350 ps of ``rx_clk`` insertion and a missed first
synchronizer edge.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Done by
   * - Capture register (next strobe edge plus insertion)
     - ``rx_clk``
     - 1.35
   * - Elastic-buffer write and write pointer register
     - ``rx_clk``
     - 2.35
   * - First synchronizer stage (640 ps crossing, setup, one missed edge)
     - ``core_clk``
     - 4.03
   * - Second synchronizer stage
     - ``core_clk``
     - 5.03
   * - Not-empty test and buffer read register
     - ``core_clk``
     - 6.03
   * - Syndrome register
     - ``core_clk``
     - 7.03
   * - Correction and partition return register
     - ``core_clk``
     - 8.03
   * - Reassembly SRAM write (its clock up to 0.1 cycle later)
     - ``core_clk``
     - 9.13
   * - Strobe wander of two unit intervals, held in the elastic buffer during a drift
     - 
     - 11.13

The bound is 12 cycles and no stage is spare. A further synchronizer or crossbar stage
would break it. Lane skew of up to three cycles is absorbed in the reassembly buffer and
not in the elastic buffers.

Elastic buffer
~~~~~~~~~~~~~~

The buffer is read whenever it is not empty, and its reader does not stall. At one beat
per cycle a word waits from its write (2.35) to its read (6.03), and about five entries are
in use. The write side sees the read pointer through a two-stage synchronizer of its own,
about three cycles late, and wander adds two more. It sees at most ten entries. Full is
not reached in normal operation, and overflow and underflow are guarded and reported as
sticky status.

As the read side sees it, the buffer holds at most four words while the strobe stays within
its specification. The first word of a run of reads is read one cycle after its pointer
leaves the second synchronizer stage, at worst 6.03 cycles after its strobe edge, and every
later word one cycle after the one before it. A later word thus waits longer only by the
phase that its strobe has gained since the run began. The reassembly write follows the read
by 3.10 cycles, so the 12-cycle budget allows a gain of 12 - 9.13 = 2.87 unit intervals, of
which the specified wander uses two (11.13 cycles). With a gain of g unit intervals the read
side sees at most 1 + ceil(g) words, three at exactly two unit intervals and four for any gain
under three. An assertion in the buffer holds the read side to four words while the lane is
up, until a beat arrives that answers no read. The wander run stays within it, and its own
reconstruction, which counts a word from its strobe edge to its read, finds at most five
(record handoff_results).

The pointers count modulo 24, twice the depth, which tells full from empty. They are
carried as the 5-bit reflected Gray code of count + 4. The wrap from 23 to 0 (the codes
of 27 and 4) then changes one bit, as the other steps do.

Lane faults
~~~~~~~~~~~

Release 1.2 takes a lane down from inside the partition when its buffer overflows or its
pointers disagree (Kinross-ETC interface, Lane faults). The change stays inside
``etc_elastic_buffer`` and ``etc_lane_state``, and the partition's ports are kept.

* Overflow. A beat that finds the buffer full sets a sticky ``write_stopped`` flag on
  ``rx_clk``, and no beat is written after it until the write side is reset. Every word in
  the buffer then still belongs to the read at the head of the tag queue when it is read,
  so the time to take the lane down does not bound correctness. The flag crosses into
  ``core_clk`` as a level through the two-stage ``u_overflow_sync``, which replaces the
  release's toggle, so two losses within one core cycle cannot cancel. ``sts_overflow``
  pulses once on the flag's rise.
* Write-side check. The writer also stops, as for an overflow, when its synchronized read
  pointer is not one of the 24 codes or is more than twelve words behind the write count
  modulo 24, which means that the reader is seen ahead of the writer.
* Read-side check. Each entry keeps a lap bit, written with the word as the writer's
  count divided by twelve, modulo 2, and reset with the write side to 1, the wrong value
  for the reader's first lap. Every core cycle, ``lap_next`` samples the lap bit of the entry
  that the next read will take. In the cycle in which the reader checks the synchronized
  write pointer, it also compares that sample with its own lap. A code
  outside the 24, a pointer more than twelve words ahead, or a lap mismatch sets a sticky
  ``read_stopped`` flag. The word of that cycle is not passed on, no later word is passed on
  until the read side is reset, and ``sts_underflow`` pulses once. The compare adds a
  12-to-1 select and one gate ahead of the read-valid register, and no stage. Because the
  sample is a cycle old, a word is taken only if its lap bit, and so its write, had settled a
  cycle before the read, and the decision comes from core registers alone, so the read-valid
  and stop registers cannot resolve it differently. A pointer that shows one to twelve codes
  ahead of the writer leads the reader into entries that hold an earlier lap's word, which
  the lap bit rejects.
* Recheck. A writer that overwrites an unread entry, because its view of the read pointer is
  ahead, leaves a lap bit of the next lap there. Every word passed on is checked again one
  cycle after its read (``late_flush``), from the live lap bit of the entry that it came
  from. By then any write that could have reached the read register has set that bit, since
  the lap bit path is bounded at 640 ps. A mismatch sets ``read_stopped``, and the decoder
  returns that word with ``ret_error``, because the flag meets the word in the decoder's
  syndrome stage.
* Lane down. Either flag, held until the read side is reset, sets ``fault_down`` in
  ``etc_lane_state``. It joins the lane-down request, so the read side holds and the lane
  goes down one edge later, and it is ORed into the registered core reset that already
  resets the write side through ``u_rx_core_reset``. ``fault_down`` clears once the core
  sees the write side in reset (``read_reset``). The read side is then reset and released
  after the write side, and the drain and the tag-queue flush follow, as for ``rx_rst_nN``.
  Because the flags are levels, an event in the hold cycle after the read reset still takes
  the lane down again, although it is not reported.
* Reports. Overflow and underflow pulses are masked by the lane-down request and by the
  read hold, so each event gives one pulse.

The counts of the interface come from this chain, with the strobe at its nominal rate, and
count from the strobe edge at which the lost beat found the buffer full, two strobe edges
after it left the port. The flag reaches the first synchronizer stage at the first core edge
after it, or one or two edges later with its 640 ps bound and metastability, the second stage
one edge later, ``fault_down`` one after that, and the lane is down at the next edge: 4 to 6
edges, 4 in a simulation without delays. The write
side enters reset 4 to 6 cycles after the lane goes down (registered core reset, two
synchronizer edges and the two release flops), the core sees it 2 to 3 cycles later, clears
``fault_down`` and the registered reset, and the write side leaves reset 4 to 6 cycles
after that. The read side follows 2 to 3 cycles later, the hold one cycle after it, and the
48-cycle drain then ends with the lane up: 58 to 70 cycles from the lane going down.

``write_stopped`` and the lap bits are new crossings. The flag is bounded like the Gray
buses, 640 ps without a hold check, and is reported with them. The lap bits reach their two
samples (``lap_next`` and ``late_flush``) with the word path's bound. A lap bit is written
with its word, two core cycles before the synchronized pointer shows it, so in normal
operation both samples see it settled.

The recheck assumes that the writer cannot reach an entry again within a core cycle of its
read: the new read pointer needs two strobe edges to pass the writer's synchronizer. A strobe
faster than twice its rate breaks that, so a correct word can be taken for an overwrite. It is
then returned with an error and the lane goes down, which is safe, and the interface says so.

The change covers a beat lost to a full buffer and pointers that disagree. A beat lost or
added at the capture register while reads are outstanding, such as a missing strobe pulse
or ``rx_valid`` high without a read, still pairs the following reads with the wrong beats,
and a strobe that stops leaves the reads on its lane waiting. A tag-queue timeout and an
unsolicited beat taken as a fault would cover those, and are not part of release 1.2.

The buffer's assertions on pointer agreement (``read_pointers_agree``,
``write_never_passes_read``) and on occupancy (``read_occupancy_bound``) assume a strobe
within its specification. The fault tests turn them off by name and list them. The occupancy
assertion still stops at the first beat that answers no read, so the fill case is judged in
a run that has no such beat.

Crossings and port timing
-------------------------

The eight Gray pointer buses are the write and read pointers of the four lanes, five bits
each. Each bus is bounded by a maximum delay of 640 ps without a hold check, and the
spread between its bits must stay within 120 ps. Its flops are placed together to meet
the spread. The 640 ps bound is the crossing that the latency table assumes for the first
synchronizer stage.

The word path from the elastic-buffer storage to the core-side read register is bounded
in the same way. The word is written before the write pointer moves, and it is read only
after that pointer has passed two synchronizer stages. It is therefore stable for at
least two core cycles before it is read. Each reset input is asynchronous and has at most
640 ps from its port to the first synchronizer stage.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - Compute request and response
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - AXI4-Lite
     - ``csr_clk_out``
     - 940 ps
     - 940 ps
   * - Weight broadcast in and out
     - ``core_clk``
     - 515 ps
     - 515 ps
   * - ``rx_dataN`` and ``rx_validN``
     - ``rx_clkN`` at the pin
     - 110 ps min, 375 ps max
     - 
   * - ``tx_cmdN`` and ``tx_wdataN``
     - ``core_clk``
     - 
     - 410 ps

Timing is closed at SS, 0.63 V and 100 C with OCV, and hold also at FF. SLVT cells may
make up at most 35% of the cells. The partition's configuration holds the TSV read window
as the top's limits give it, and the partition is closed against the same budget.

Floorplan
---------

The partition is sized to 58% utilization after placement with its scan flops, before the
clock tree, within half a point either way. That is the stage at which the floorplan can hold
it; the tree, hold repair and routing add about 2.5 points more (60.4% on the routed
partition, record utilization_closure). Taps, scan flops and placement repair add 20.6% to
the synthesized area (3,006.6 um² to 3,626.5 um² in the placement of record
s16_closure), so the partition's core holds the synthesized cells at 58 / 1.206 = 48.1%,
rounded to the nearest pair of rows (0.35 points a pair).

As built, the partitions are 76.356 x 86.4 um (6,597 um²), so that their M5 straps and the
top's share an 86.4 um pitch and the top's wires meet no strap at a partition edge. Each
partition stands on a strip of rows 1.728 um tall that holds the buffers of its TSV ports
right under its pins, because every port needs a buffer. The band above is 63 um tall, and
the outline is 357.16 x 151.2 um (54,002 um², 2.36:1).

The band height is set by the outline and checked by routing. The width follows from four
partitions, three 10 um channels and the end strips. A band of 60.7 um gives 2.4:1 and one of
66.3 um gives 2.3:1, and 63 um lies between. A 45 um band, tried again at global route on
the present partitions, left 4 tracks of overflow west of channel 2's SRAMs and setup at
-192 ps after repair, with the band's rows at 43 to 47% before the tree (record
utilization_closure). It would also give 2.68:1. The figures below give the first plan.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Size (um)
     - Contents
   * - Partitions
     - on the port strip at the south edge, channel 0 to 3 from west to east
     - 72 x 98 each
     - ``u_channel0`` to ``u_channel3``
   * - Channels
     - between the partitions
     - 10 x 98
     - ``core_clk`` trunk (centre channel), repeaters, top logic
   * - End strips
     - west and east ends of the partition row
     - 6 x 98
     - one weight broadcast stage each
   * - Top band
     - along the north edge
     - 330 x 45
     - SRAMs, scheduler, stagger, registers, crossbar, port registers

The partition row is 4 x 72 + 3 x 10 = 318 um wide, which leaves 6 um for each end strip.
Within the top band:

* each partition has its two reassembly SRAMs and its conflict table above it, and the
  table selects the bits of the requested subarray locally and sends two bits per quarter
  to the window
* the scheduler and its registers take the centre
* the schedule table, the refresh stagger and the AXI4-Lite registers take one end, with
  the AXI4-Lite pins above them
* the crossbar, the response queue and the compute port registers run along the north
  edge, with quarter q's response and write bits above channel q

The 13 macros take 3,700 um² of the band's 14,850 um², which leaves about 11,000 um² of
rows before keep-outs. The channels add 2,940 um² for the top. The SRAM pins are on one
side edge on M4. Macros keep R0 or MY orientation so that their pins face the logic that
uses them, with room for about five hold buffers on each input.

The weight broadcast bus runs on M6 over the partitions, with repeaters in the channels,
so it does not compete with the return paths in the top band. Its 513 wires at the
64 nm M6 pitch take 33 um of the 98 um partition height.

Pin density is low on all edges. The north edge carries 1,191 signal pins over 330 um
(request 534, response 515, AXI4-Lite 107, ``csr_clk_out`` and 34 test pins). Each
partition has 325 pins for its TSV channel, strobe and receive reset on its 72 um south
edge, one on about each fifth 48 nm track. The 513 broadcast pins enter on each side
edge.

Partitions route on M1 to M5, and the top on up to M7. M8 and M9 carry the power mesh.

Clock tree, power and scan
--------------------------

* ``core_clk`` enters at the centre of the south edge, in the channel between partitions 1
  and 2. A trunk in that channel and an H-tree in the top band reach the four partition
  pins and the top's sinks. The top balances each partition pin to the target arrival
  minus the partition's own insertion. The limits are 600 ps insertion and 100 ps skew
  over all ``core_clk`` registers, partitions included. Deskew depends on this, because
  ``core_clk`` must reach all four elastic-buffer read sides within the skew.
* The ``csr_clk`` divider is a ``core_clk`` register and counts in that skew. Its clock
  comes from a branch off the port, delayed until it arrives at most 55 ps before the mean
  of the top's core flops. The csr flops, behind the divider, the clock mux and their own
  tree, then come about 145 ps after the core flops, and the paths between the two clocks
  are repaired for that offset. In the shift mode the mux's ``core_clk`` input is delayed
  to match, so the csr flops keep that offset there too.
* Each ``rx_clk`` tree is local to its partition. The rx domain (about 1,900 flops,
  mostly the 12 x 144 buffer bits and the 145 capture flops) is kept in a region along the
  partition's south edge, a strip about 15 um tall at half density. The limits are 350 ps
  insertion and 80 ps skew over the lane's capture flops.
* The SRAM clock pins join the register tree, not a separate macro tree.
* The partition grid is M1 and M2 rails with M5 straps, which are its supply pins. The top
  adds rails and M5 straps in its areas, and an M8 and M9 mesh fed from bumps on M9 at
  a pitch of at most 45 um, with rows of bumps over the SRAMs.
* Static IR drop is limited to 3% per rail. The drops of the two levels add, and the
  limit is shared out as 0.5% in the partition and 2.5% in the top. The 13 SRAMs draw
  32 mW at full load (3 mW per 128x64, 2 mW per 64x64, 4 mW for the 256x64), about
  2.2 W/mm² over the band before the top's logic. This is why the bump rows sit over
  them.
* Scan uses mux-D flops, with chains per clock domain stitched by placement. Each
  partition has three chains (two core, one rx) and the top has four, 16 in all. No chain
  ends on a synchronizer's first stage. Clock gates take ``scan_en`` on their test pin, and
  ``scan_en`` is buffered as a tree.

Clock gating
------------

Release 2.0 gates the register groups that load under one enable and are wide enough to pay
for a gate. In release 1.2 synthesis gave 5,292 of the partition's 5,614 flops and 4,497 of the
top's 7,784 a load enable, built as a multiplexer in front of each flop, and every one of them
was clocked in each cycle. Flops took 7.04 of the partition's 11.48 mW on the workload and
the tree 3.00 mW, most of it in the groups below.

Each gate is the kit's integrated clock gate behind ``etc_clock_gate``. Its latch takes the
enable while the clock is low, and its test enable is ``scan_en``, so every gated flop shifts.
The gated flops lose their multiplexer. A gate opens on its group's load enable, or on the
load enable or the group's own synchronous reset where the group has a reset value. Bits with
a reset value that load under another enable than the word beside them stay on the free clock,
apart from it, unless their own gate opens on the reset. A reset of one domain alone therefore reaches every register that has a reset
value. Enables are launched by flops through at most a few gates, except where a group loads
from a port (the compute request's write data), whose 470 ps input delay still leaves the
enable well ahead of a gate's clock. Where one gate serves registers that load under narrower
conditions of their own (the 16 ages or pointers of a channel), those registers keep a
multiplexer behind the gate: 832 flops of the top. The response queue has a gate for each quarter of
each slot, which opens only when a fill writes that quarter. Release 2.0's first layout
(sign-off run 45) had it shift its data down on every pop, its three entry gates open on 48%
of the cycles for 1.1 mW of the top's 6.3 mW of flops. A gate a quarter that a pop opened only
where the entry above held a vector (run 48) brought the gates to 33% but the flops only from
1.114 to 1.086 mW, because each vector still moved through the entries and its data, not the
clock, set that power. Since run 57 each vector is written once, by its fills, and a pop
moves the head pointer instead. The pop, which follows ``cmp_rsp_ready`` from the port, then
no longer reaches the data's enables or inputs.

Each reorder slot's allocated, done and error bits (6 bits) have a gate of their own, open
when the slot is allocated, released or has a quarter completed or failed. Those 384 flops
loaded on 1.5% of the cycles but were clocked on every one (0.45 mW in run 48); the kit's
clock gate draws about 0.45 uW a cycle against about 1.2 uW for a flop that holds, so a gate
pays for itself from two bits on.

Since run 63 the refresh channels' flags and states and the scheduler's pair matrices have
gates too. They were clocked in every cycle and changed on under 3% of them (0.76 mW of flops
in run 59), but load bit by bit under conditions of their own, so no single load enable
covers a group. Each gate opens instead on a condition under which some bit of its group can
change, and closes only where the next value equals the present one, so the gates change no
function. The guard history's gate opens on a difference between ``guard`` and
``guard_seen`` or on any subarray still realigning. The hold history (``hold_seen``) stays on
the free clock: with a gate that opened on a difference from the hold it follows, the refresh
of every channel stopped in the four-state simulation of the netlist (run 64), while the RTL
passed. The state gate opens on any choice of the channel
(``choice_valid``, asserted to equal a non-empty choice), whose arbiter already drives the age
gate, and the pair gate on any entry that takes a request, as the window entries' gates do.
These two enables are deeper than a few gates, and the sign-off's gating checks time them.

Partition groups (activity is the enable's duty on the workload of release 1.2):

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Bits
     - Gates
     - Enable
     - Reset
     - Activity
   * - Write buffer entries (``u_write_buffer.entry``)
     - ``core_clk``
     - 16 x 144
     - 16
     - ``write_valid`` and ``write_entry`` = k
     - none
     - 0.0003 over all entries
   * - Write buffer input (``write_data``)
     - ``core_clk``
     - 128
     - 1
     - ``wrq_valid``
     - none
     - 0.0003
   * - Buffer read register (``read_data``)
     - ``core_clk``
     - 144
     - 1
     - ``read_enable``
     - none
     - 0.475
   * - Syndrome stage (``syndrome``, ``syndrome_data``)
     - ``core_clk``
     - 144
     - 1
     - ``in_valid``
     - none, valid, flush and slot stay free
     - 0.475
   * - Return data (``ret_data``)
     - ``core_clk``
     - 128
     - 1
     - ``syndrome_valid``
     - none, slot and error stay free
     - 0.475
   * - Tag queue slots (``u_tag_queue.slot``)
     - ``core_clk``
     - 64 x 6
     - 64
     - ``push_valid`` and ``tail`` = j
     - none
     - 0.0074 each
   * - Write data to the die (``tx_wdata``)
     - ``core_clk``
     - 144
     - 1
     - write issue, or ``core_rst``
     - ``core_rst``
     - 0.0003

Top groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Bits
     - Gates
     - Enable
     - Reset
   * - Response queue data (``u_response_queue.entry_data``), one group a quarter
     - ``core_clk``
     - 3 x 4 x 128
     - 12
     - quarter q of slot s: a fill of that quarter of entry (s - head) mod 3
       (``fill_target`` and ``fill_mask[q]``), or core reset
     - core reset
   * - Window entries (``u_scheduler.entry``)
     - ``core_clk``
     - 16 x 30
     - 16
     - entry e takes a request, or core reset
     - core reset
   * - Refresh ages (``u_refresh.age``)
     - ``core_clk``
     - 4 x 96
     - 4
     - the channel's age tick, or a refresh chosen for issue (``choice_kind`` is an issue and
       ``choice`` is not empty), or core reset
     - core reset
   * - Row-group pointers (``u_refresh.refresh_pointer``)
     - ``core_clk``
     - 4 x 112
     - 4
     - a completion event (``event_valid`` with ``event_kind`` a completion), or core reset
     - core reset
   * - Write data of the input stage (``u_input.wrq_data``, ``move_data``)
     - ``core_clk``
     - 7 x 128
     - 7
     - a write offered (``cmp_req_valid`` and ``cmp_req_write``) or moving, or core reset;
       the last move register only while a write is offered and none moves
     - core reset
   * - Refresh states (``u_refresh.state``)
     - ``core_clk``
     - 4 x 32
     - 4
     - a choice of the channel (``choice_valid``), or core reset
     - core reset
   * - Waiting completions (``u_refresh.done_waiting``)
     - ``core_clk``
     - 4 x 16
     - 4
     - a completion held from the last cycle (``done_held``) or one waiting, or core reset
     - core reset
   * - Pending marks (``u_refresh.mark_pending``)
     - ``core_clk``
     - 4 x 16
     - 4
     - a stagger mark (``mark_valid``) or one pending, or core reset
     - core reset
   * - Guard history (``u_refresh.guard_seen``, ``realign``)
     - ``core_clk``
     - 4 x 32
     - 4
     - ``guard`` differs from ``guard_seen``, or a subarray realigning, or core reset
     - core reset
   * - Pair matrices (``u_scheduler.entry_order``, ``entry_same``)
     - ``core_clk``
     - 240
     - 1
     - an entry takes a request (``insert_select``), or core reset
     - core reset
   * - Reorder slot fields (``slot_channel``, ``slot_quarter``, ``slot_wide``, ``slot_write``)
     - ``core_clk``
     - 64 x 6
     - 64
     - slot allocated, or core reset
     - core reset
   * - Reorder slot state (``slot_allocated``, ``slot_done``, ``slot_error``)
     - ``core_clk``
     - 64 x 6
     - 64
     - slot allocated or released, a quarter of it done or failed, or core reset
     - core reset
   * - Control and status registers (``u_csr`` configuration and schedule staging)
     - ``csr_clk``
     - about 130
     - one per register of four bits or more
     - the register's write (``write_perform`` and its address), or ``csr_rst``
     - ``csr_rst``
   * - AXI4-Lite write address, write data and strobe (``u_csr``)
     - ``csr_clk``
     - 12, 36
     - 2
     - the AW handshake, and the W handshake for data and strobe, or ``csr_rst``
     - ``csr_rst``

The tree builder treats each gate as a stage of the tree and places it at its group. The
insertion and skew limits stand with the gates in the trees: 600 ps and 100 ps over every
``core_clk`` register, partitions included, and 350 ps and 80 ps over each lane's capture
flops.

Strobe domain
~~~~~~~~~~~~~

The elastic-buffer words stay on the free ``rx_clk`` with their load multiplexers. The
testbench's strobe model can raise ``rx_clk`` after a zero delay, and the sign-off's simulator
then updates the capture register before it evaluates a gated clock, so a gated word took the
beat captured at that same edge (one word a lane in the ``sparse`` run). The simulator of the
team's four-state runs does not show this, and the silicon would not either, but the
sign-off's bench runs in the first simulator and is locked. Nothing else in the strobe domain
is gated, so its tree, the capture flops' port window and the chain links keep release 1.2's
structure, and the budget that a gated word would have needed (the words, the capture flops
and the other strobe flops as one skew group at FF) is not used.

The crossings keep their bounds. The write pointer, the lap bits, the stop flag and the words
stay on the free ``rx_clk``, and the eight Gray buses (640 ps, spread 120 ps) are unchanged.
On ``core_clk`` the read register is gated by ``read_enable``, which leaves the word path's
640 ps bound as it was, because the bound ignores clock latency and the word is read two
cycles after its pointer has passed the first synchronizer stage.

Size
----

The sizing parameter is ``SUBARRAYS`` (S), the subarrays per channel, set in the package
``etc_pkg``. It was 32 as planned and may be 16 to 48. It is set after the first synthesis
to bring the partition near 23,000 cells, the top near 18,000 cells besides the
partitions, and the placed total near 110,000. The cell counts are recorded in runs/
with the run that gave them.

The trial synthesis at three values (record sizing_trial in runs/) gave:

.. list-table::
   :header-rows: 1

   * - S
     - Partition cells
     - Top cells besides the partitions
     - Total
   * - 16
     - 20,387
     - 31,127
     - 112,675
   * - 24
     - 20,910
     - 35,113
     - 118,753
   * - 32
     - 21,254
     - 38,806
     - 123,822

S = 16 comes nearest the total and the top's estimate, and the design is built at S = 16.
The top stays above its estimate at every S, because the access control holds about 3,800
flops at S = 16 and each costs about three cells.

Placed, the design is larger than the estimate of 110,000 instances, because the top's own
logic is, and S is already at the bottom of its range. The layouts of runs 16 and 20 (record
cell_counts) count, without taps, fillers and macros:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed
     - Routed
   * - ``etc_channel``, each
     - 20,453
     - 22,326
     - 23,868
   * - ``kinross_etc``, its own cells
     - 33,349
     - 50,311
     - 56,574
   * - Whole block
     - 115,161
     - 139,615
     - 152,046

The corrected size is therefore about 140,000 placed instances and 152,000 routed, 9,584
taps and the 13 SRAMs besides. Of the 17,000 cells that the top adds at placement, 12,088
are repair buffers on its high-fanout nets, which synthesis leaves unbuffered, and on the
512-bit write data and partition return bits that cross the band, 2,985 are port buffers and
1,539 the broadcast repeaters. Hold buffers (10,107 over all levels) come mostly from the
read data of the TSV ports, whose shift-mode budget starts at the strobe edge, and from the
broadcast inputs and the SRAM inputs at the top.

Release 2.0 removes the recirculating multiplexers behind its clock gates and rebuilds the
buffering at its causes (records release_2_0 and cell_counts). Its layouts, partition of run
46 and top of run 53, count:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed
     - Routed
   * - ``etc_channel``, each
     - 14,562
     - 16,120
     - 17,942
   * - ``kinross_etc``, its own cells
     - 31,637
     - 46,050
     - 52,466
   * - Whole block
     - 89,885
     - 110,530
     - 124,234

The placed total comes within 0.5% of the estimate of 110,000.

Same-address order needs no address check in the window. Two requests to one vector address
map to the same channels, subarrays, row group and table bits, so the free test passes both
or neither, and the older one, picked first, holds the younger for tRC. An assertion in the
scheduler checks that no younger same-address entry is picked while an older one waits.

Design decisions
----------------

The second review of the design led to these changes. Their cases are listed in
Kinross-ETC design review.

* Refresh blocks its whole subarray. Due stops new picks, the refresh issues after the last
  row cycle has expired, and the subarray stays busy until the refresh completes.
* Refresh continues while a lane is down. Only access commands are blocked.
* Conflict-table updates need no read. They are masked writes composed from the refresh
  state and row-group pointers, which are kept in flops.
* No pipeline stage is spare once strobe wander is counted (11.13 of 12 cycles).
* Every write takes a reorder slot and returns one response in request order, with
  ``cmp_rsp_error`` set if a quarter was not written.

Model checking
--------------

We check the request ordering and the conflict-table pipeline with two Murphi models in
formal/. ``make model`` translates them with rumur (Debian package ``rumur``), compiles each
checker with ``-O2 -mcx16``, runs it on two threads with a limit of five minutes, and fails on
an error, a deadlock or a time-out. It runs three checkers: the ordering model, the pipeline
model, and the refresh-events runs without and with the starvation guard, which the build
derives from the pipeline model. ``make model-guard`` runs the last alone, and
``make model-mutants`` breaks the models once for each property and requires the checker to
report that property (29 broken copies, all reported). None of these targets runs in CI. The
whole of ``make model`` takes about 145 s.

The request-ordering model (``request_order.m``) works on messages. The cluster sends reads
and writes in either interleave, the window picks any entry that the order rule allows,
each channel issues in order, the die answers reads in order, and responses leave from the
reorder slots in request order. Any lane may go down at any time. A message that its
receiver does not expect is an error, for example a beat with no outstanding read or a
second completion of one quarter. Because the window may pick at any time, the refresh hold,
which only delays picks, changes nothing that this model checks. That holds for a quarter
whose lane is down as well, because the partition completes a refresh whatever the lane
state and the hold therefore ends.

The pipeline model (``conflict_table.m``) steps one channel cycle by cycle. It holds the
refresh flops (state, row-group pointer, age and deadline hold), the completion and mark bits
with their turns, the event register, the table with one read and one write port, the read
stage, the entry register, the window, the pick and the row-cycle timers. Each cycle makes at
most one refresh event, an issue before a completion before a mark, and the event reaches the
table a cycle later. The pick sees the refresh hold of the last cycle, and a refresh issues
only once its hold has been seen. A held subarray issues from idle. The model contains the
forward of a same-cycle write, the bypasses on the read stage and the entry register and the
broadcast to the window, and no other stall or bypass. Ages count cycles, and the hold is
taken two cycles ahead of the access that it stops. The deadline D is ``TRFC`` + 2S, the
least at which a subarray still has a cycle for accesses between two refreshes. Marks come
at any time, and the order of issue among ready subarrays is left free.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Checks
     - Leaves out
     - States, time
   * - Ordering
     - 2 channels, 2 vector addresses, 2 locations per channel, 4 slots, window 3,
       2 write-buffer entries per channel, both interleaves; with lane outages one vector
       address and at most 3 slots
     - slot and write-buffer ownership, read data is the latest write, responses in request
       order, every request responds, errors only from a request whose lane was down, every
       request responds while a lane stays down
     - conflict tables, row cycles, tRRD, refresh, the response queue, resets, ECC,
       AXI4-Lite
     - 1,887,744 states, 84 s
   * - Conflict-table pipeline
     - 1 channel, 2 subarrays, 2 row groups, window 2, tRC 2, tRFC 2, D 6
     - no stale bit in the table or on the entry path, no table bit in the window without
       the hold, no access to a subarray whose refresh is due or running, within a row cycle
       or at an age of D, no refresh within the row cycle of an access, requests to one row
       group picked in arrival order, refresh interval at most D + tRC + S - 1, a ready
       refresh waits at most S - 1 cycles, a mark at most 4(S - 1), a cycle for accesses
       between two forced refreshes, every request picked
     - lanes, tRRD, 64-byte vectors and the reservation, other channels, age ticks, the
       starvation guard, the two-word format above S = 32, the clear after reset, register
       changes, the sticky bit
     - 348,034 states, 19 s
   * - Refresh events
     - 1 channel, 3 subarrays, tRFC 1, D 7, no requests
     - the refresh checks above
     - as above, and the entry path and window
     - 115,224 states, 1 s
   * - Refresh events with the guard
     - 1 channel, 3 subarrays, 1 row group, tRC 1, tRFC 1, D 10, the guard rising once on
       any set of subarrays
     - the refresh checks above, a completion waits at most 2(S - 1) + (S - 1) events and a
       mark 4(S - 1) + (S - 1)
     - as above, and requests and the pick, row cycles, guards closer together than the
       waits it checks
     - 1,890,375 states, 33 s

The refresh bounds are checked as safety properties on every path. Deadlock freedom of
requests is checked as liveness (from every state some path reaches the goal), not under
fairness. At two subarrays the S - 1 wait cannot tell issue-first from completion-first,
which is why the refresh events run at three. With requests and the guard together the
pipeline model took 253 s at two subarrays, too near the five-minute limit to keep, so the
guard is checked on the refresh events alone, and its purpose, a request that is no longer
starved, rests on the unit test of the access control.

At three subarrays the guard can refresh every other subarray, as a block of four does at
S = 16. To make that model decide within the limit it is cut down. It has one row group and
a row cycle of one, because without requests nothing reads the pointers, row timers or table.
The event register stays idle and marks are never stopped. Marks are a rule of their own
between two cycles, which reaches the same states with a sixteenth of the rule instances. A
pending mark of a subarray that is not idle, the hold of a subarray just issued, the unheld
bit of a due one and the last guard after the guard falls are cleared, since nothing reads
them. Uncut, the same model has 15.1 million states and takes 268 s on one run. It leaves
out requests and the pick, row cycles, tRRD, age ticks, other channels, the sticky bit,
register changes and guards that come closer together than the waits it checks.

In that model a completion waits 2(S - 1) + (S - 1) events and a mark 4(S - 1) + (S - 1), and
both figures are reached. The least deadline that leaves a cycle for accesses between two
refreshes is then tRFC + 3S. With the bounds that leave the guard out the checker reports a
completion and a mark that wait too long and a forced refresh with no cycle for accesses, and
with a deadline of tRFC + 2S + S - 1 it still reports the last. The guard does not lengthen
the wait of a ready refresh (S - 1) or the refresh interval, because no subarray issues twice
while another is ready. The specification's C, which counts the guard's refreshes, is thus
confirmed, and its mark spacing, ready wait and interval bounds are safe and a few cycles
longer than needed. That each other guarded subarray adds one event is shown for up to two of
them, and the block of four at S = 16 rests on the same argument.

What the models settled:

* A down lane counts as free in the pick and its quarters complete with an error there.
  If the pick waited for the lane, a request to a lane that stays down would never respond.
* The pick tests the refresh hold and the row-cycle timer as well as the entry's table
  bits. Without the hold an access reaches a subarray whose refresh is due or running but
  not yet in the table. A table bit in the window is always covered by the hold, so the
  bits decide no pick (W-1).
* A refresh issues only once the pick has seen its hold. Issued in the cycle after its
  mark, it met an access picked in that same cycle.
* The deadline hold looks two cycles ahead, one for its register and one for the
  registered free test. With one cycle an access issued at an age of D.
* Refresh issue has the table update before completions and marks. With completions first,
  a ready refresh at three subarrays waited S cycles instead of S - 1.
* Refresh issues, completions and marks share one table update per cycle. Without a stall
  the first model's update queue overflowed in five cycles (M-1).
* A guard refresh is an issue, so it goes ahead of completions and marks. At three
  subarrays with the guard on two, a completion waited five events where 2(S - 1) = 4 had
  been assumed, and left no cycle for accesses (M-4). C, the mark spacing and the refresh
  interval now count one cycle (two for a mark) for each guarded subarray of a block, and
  the least deadline is 304. The cut-down guard model at three subarrays confirms the
  completion wait exactly and the others as safe bounds.
* A write that responds with an error may have left each of its quarters either old or
  new, up to the next write there.
* An interleave change moves every vector address to other locations, so data written
  before the change is not read back at the same vector address.

Each counterexample is a directed case of the testbench or of the access control's unit
test: a schedule word that marks every subarray at once, a mark chosen in the cycle before a
request to its subarray is picked, a refresh that becomes ready while another subarray's
completion waits, a pick in the last cycle before the deadline hold, a read after a write
that failed on a lane that then came back, requests to a lane held down, a read after an
interleave change, an update at each point of the entry path (DR-2), and the starvation
cases of the unit test.

Verification
------------

The top-level testbench is self-checking. It drives the ports, and each response is
compared with the Python reference model in model/, which is written from this document
and Kinross-ETC interface. The testbench lists its runs, among them a
sustained read workload that measures the throughput against the goal of 950 vectors per
1000 cycles and gives the activity for power, and a 40,000-cycle run in which each strobe
wanders through at least two unit intervals with lanes up to three cycles apart. Every
reset is tested alone in mid-traffic and at its minimum length, and together from a
random start state. Short scripts add a scan shift simulation through every chain and a
four-state simulation in which no control output is unknown after reset.
