Kinross-ETC interface
=====================

Kinross-ETC serves 512-bit vector reads and writes from the compute cluster out of four
stacked-eDRAM channels. This note gives what is seen at the ports and registers of the top
``kinross_etc`` and of the channel partition ``etc_channel``. The block is delivered and
specified with ``SUBARRAYS`` = 16 in the package ``etc_pkg``, so S = 16 below. Other values
change the starting refresh ages, the deadline limits and reset value of ``REF_DEADLINE``
and the fields of L and ``tx_cmdN``, and are not specified.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz in the functional mode, 200 MHz in shift.
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     - Read strobe of channel N, free running, 1.0 GHz nominal, asynchronous to ``core_clk``
       and to each other.
   * - ``csr_clk_out``
     - out
     - ``csr_clk`` (``core_clk`` divided by two) forwarded for the AXI4-Lite master, through a
       clock gate that holds it low after a core reset.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous assertion and release.
   * - ``csr_rst_n``
     - in
     - AXI4-Lite interface reset, active low.
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - Receive reset of channel N, active low.

Every reset is synchronized into each domain that it clears and acts two edges of that
domain's clock after it changes at the port. Clocks, the strobes included, must run
during every reset. Minimum lengths and effects:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - Clears all core logic, the ``csr_clk`` divider, the reorder slots, the window, the
       write buffers and the refresh state, and resets every receive domain through its own
       synchronizer. Every lane goes down and comes up after the drain time. The conflict
       tables are cleared after release. Requests, responses and ``tx_cmdN`` are dropped.
       Refresh stops during the reset, so eDRAM contents are not kept across it. The weight
       broadcast is not affected.
   * - ``csr_rst_n``
     - 8 ``csr_clk`` cycles
     - Returns the AXI4-Lite interface and every register but ``STATUS`` to its reset
       value. A transfer in progress is dropped without a response. Core traffic
       continues. The core keeps the interleave, ``TRC``, ``TRRD``, ``TRFC`` and
       ``REF_DEADLINE`` that it applied before the reset until a cycle with no request
       outstanding, and from that cycle on applies the registers' values. Unless the reset
       values suit the die, the system offers no request after such a cycle until
       software has written these registers again. ``SLOT_CYCLES`` and the loaded state
       of the schedule table act at their reset values at once.
   * - ``rx_rst_nN``
     - 64 ``core_clk`` cycles
     - Clears the capture registers and the write side of lane N's elastic buffer, and on
       the core side its read side, both pointer synchronizers and its tag queue. Lane N is
       down from the reset until 48 core cycles (the drain time) after both sides have left
       reset. Refresh of channel N continues.

The csr domain is held in reset for the whole core reset and for three ``csr_clk`` edges
after the divider runs again. The AXI4-Lite ready and valid outputs are low at every
``csr_clk_out`` edge at which the csr domain is in reset. No port accepts a transfer or
gives a response at an edge at which the logic behind it is in reset: the AXI4-Lite port
in a core or csr reset, and the compute ports in a core reset.

``csr_clk_out`` stops low during a core reset. Counting ``core_clk`` edges, let ``core_rst_n``
be low at edge a for the first time and high at edge b for the first time after it (the port
is sampled at each edge). The core registers take the reset at edges a + 2 to b + 1.
``cmp_req_ready`` and ``cmp_rsp_valid`` are low at those edges, and after power-up they are
known from edge a + 2 of the first core reset. A response taken at edge
a + 1 completes as usual, and a request taken then is dropped with the others.
``csr_clk_out`` has no rising edge after edge a + 1 and none before edge b + 12, and an
AXI4-Lite transfer at edge a + 1 completes as usual. From edge b + 12 on it rises at every second ``core_clk`` edge, with no
runt pulse. The rising edge at b + 12 finds the ready and valid outputs low, so the first
transfer after a core reset can be accepted at edge b + 14. A ``csr_rst_n`` reset alone does
not stop ``csr_clk_out``. In release 1.0 ``csr_clk_out`` kept its edges at b + 8 and b + 10,
at which the outputs were held low by a ``core_clk`` register.

The AXI4-Lite outputs are defined at ``csr_clk_out`` rising edges. While ``csr_clk_out`` is
stopped they keep the values of the csr registers from before the core reset, and after
power-up they are unknown until edge b + 8, so a master must not act on them between edges.
They are known from the first ``csr_clk_out`` edge after a core reset on.

``cmp_req_ready`` rises at most 140 core cycles after ``core_rst_n`` and ``csr_rst_n`` have
both been released (two synchronizer cycles, 128 conflict-table clear writes, then the
credit registers), or once the credits allow, if later. It is low from edge a + 2 of a core
reset until then. A csr reset alone leaves the core running. Let ``csr_rst_n`` be low at
``core_clk`` edge c for the first time. ``cmp_req_ready`` may stay high up to edge c + 5
and is low from edge c + 6 until the reset has been released. Requests taken up to then are
served as usual, and responses continue through the whole csr reset.

While lane N is down no access is issued to channel N, and refresh continues. Every read
quarter that was outstanding on the lane when it went down, and every quarter that
addresses the lane while it is down, completes with an error, and such a write is not
performed. A write quarter issued in the cycle that the lane goes down is performed and
completes without error, because the command side does not depend on the strobe. A quarter
is judged against the lane state when it is issued, and no access reaches ``tx_cmdN`` later
than 10 core cycles after ``rx_rst_nN`` falls. Beats
that arrive while the lane is down or draining are dropped.

Lane faults
-----------

A strobe outside its specification can overfill lane N's elastic buffer, or make its two
pointers disagree. From release 1.2 the lane then goes down by itself, as for a lane reset,
and comes up again without ``rx_rst_nN``. Every read quarter on the lane completes with its
own data or with ``cmp_rsp_error``, never with the data of another read, and the response
port does not stall. The other lanes are not affected. This holds for those two events. A
beat lost or added at the capture register while reads are outstanding (a missing strobe
pulse, or ``rx_valid`` high with no read) still pairs the following reads on that lane with
the wrong beats, and reads on a lane whose strobe stops wait until ``rx_rst_nN``. In release 1.1 a lost beat paired
every later beat of the lane with the next read, with a clean ECC, and the last read never
completed.

.. list-table::
   :header-rows: 1

   * - Event
     - Lane down (``STATUS`` bit N low)
     - Report
   * - Overflow: a beat arrives while the buffer is full, and is lost
     - 4 to 6 core edges after the strobe edge at which the lost beat found the buffer
       full, the second strobe edge after the one that launched it at the port
     - ``STICKY`` overflow bit N
   * - Disagreement: the read side sees a write pointer that is not one of the 24 codes,
       is more than 12 words ahead, or names an entry not yet written in the reader's lap
     - 2 core cycles after the cycle in which the reader checks that pointer
     - ``STICKY`` underflow bit N
   * - A word is overwritten while it is read
     - 4 core cycles after the read
     - ``STICKY`` underflow bit N. The quarter completes with an error, and its word may also
       set the corrected or uncorrectable bit.
   * - The write side sees a read pointer that is not one of the 24 codes or is ahead of
       the writer
     - as for an overflow
     - as for an overflow

The ``STICKY`` and ``STATUS`` bits change at the same edge. At the partition's ports
``sts_overflow`` or ``sts_underflow`` pulses one cycle before ``sts_lane_up`` falls.

No beat is written into the buffer after the lost beat until the lane has gone down, so
words already in the buffer still go to their own reads. From the event on, the read side
delivers no word that could belong to another read. The lane then passes through the
sequence of a lane reset: the write side and then the read side are reset through the
partition's own reset path, and the 48-cycle drain follows. The lane comes up 58 to 70 core
cycles after it went down, at a cycle in which its tag queue is empty and no read is being
added to it, like after ``rx_rst_nN``.

A read quarter that reaches the lane in the cycles between the event and the lane going
down is forwarded and completes with an error. Quarters that the top picked before it saw the
lane down still reach ``tx_cmdN`` up to 4 core cycles after ``STATUS`` bit N falls. A write
among them is performed and completes without error, and a read completes with an error. A quarter issued while the lane is down
completes with an error, and a write quarter then is not performed, as described above.
The first quarter issued in the cycle after the lane comes up is served as usual. The
5,204-cycle response bound holds through lane faults.

For a strobe at up to twice its rate the reports and counts are as given. A faster strobe
can rewrite an entry within a core cycle of its read, which the read side takes for an
overwrite: the quarter then completes with an error, the event shows as an underflow as well
as or instead of an overflow, and the lane can go down two core edges sooner.

Each event is reported once. While the lane is held down by a fault or a reset, or in the
cycle after its read side leaves reset, a further overflow or disagreement is not reported,
and the lane stays down. During the drain a new overflow or disagreement is reported and
takes the lane down again. A strobe that keeps overfilling the buffer thus takes the lane
down again each time, and reads on it complete with an error. Beats that arrive with no
read outstanding are reported as underflow only while the lane is up.

Compute request port
--------------------

All signals are sampled on ``core_clk`` and follow valid/ready rules: a transfer happens in
a cycle with both ``cmp_req_valid`` and ``cmp_req_ready`` high, and the requester holds its
signals stable while valid is high and ready is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``cmp_req_valid``
     - 1
     - Request offered.
   * - ``cmp_req_ready``
     - 1
     - Request accepted in this cycle if valid. Driven from a register, and held low by
       the synchronized core reset (Clocks and resets).
   * - ``cmp_req_write``
     - 1
     - 1 for a write, 0 for a read.
   * - ``cmp_req_addr``
     - 19
     - Vector address, in units of 64 bytes.
   * - ``cmp_req_wdata``
     - 512
     - Write data. Bits 128q+127 to 128q belong to quarter q.

``cmp_req_ready`` is computed from registered counts for the worst case of the next
request, so it does not depend on the offered address. It is high when the window, four
reorder slots and four write-buffer quarters on every channel are sure to be free. After a
write is accepted with 64-byte interleave, ready is low for the three following cycles
while its quarters move to the channel's write buffer.

Compute response port
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``cmp_rsp_valid``
     - 1
     - Response offered. Driven from a register, and held low by the synchronized core
       reset (Clocks and resets).
   * - ``cmp_rsp_ready``
     - 1
     - The cluster takes the response. May be low for any number of cycles.
   * - ``cmp_rsp_rdata``
     - 512
     - Read data for a read, zero for a write. Not defined when ``cmp_rsp_error`` is 1.
   * - ``cmp_rsp_error``
     - 1
     - A quarter of the request was not read or not written: its lane was down, its read
       data had an uncorrectable ECC error, or its subarray field is not below S.

Every accepted request, read or write, receives exactly one response, and responses leave
in request order. A read returns the data of the latest accepted write to the same vector
address that precedes it in request order and follows the last change of the interleave
that the core applies (Registers). Where that write responded with ``cmp_rsp_error`` set, each of its
quarters holds either the write's data or the data from before it, until the next write
there. Back-pressure on ``cmp_rsp_ready`` loses nothing.

Address map
-----------

A vector address V maps to four quarter commands, each with a channel and a local quarter
address L of 19 bits. The interleave is set by ``CTRL.interleave`` and may change only
while no request is outstanding. A change moves every vector address to other locations, so
data written before the change is not read back at the same vector address.

.. list-table::
   :header-rows: 1

   * - Interleave
     - Quarter q goes to channel
     - Local address L
   * - 16-byte (0)
     - q
     - V
   * - 64-byte (1)
     - V[1:0]
     - {V[18:2], q}

The fields of L are subarray L[3:0], column L[6:4] and row L[18:7]. The row group is
row[11:5], so each subarray has 128 row groups of 32 rows. With 64-byte interleave the four
quarters of a vector lie in four different subarrays of one channel and are issued
``TRRD`` cycles apart (four consecutive cycles at the reset value), in quarter order.

Ordering rules
--------------

Requests may be issued to the channels out of request order. The outcomes where requests
meet are:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read after write, same vector address
     - The read returns the write's data. The read is not issued before the write.
   * - Write after write, same vector address
     - The later write's data remains.
   * - Write after read, same vector address
     - The read returns the data from before the write.
   * - Read after read, same vector address
     - Order is free; both return the same data.
   * - Two requests to one subarray, any rows
     - The second is issued at least tRC (``TRC``) cycles after the first. Order between
       different addresses is free.
   * - Refresh against access
     - A subarray whose refresh is due takes no new access; its refresh issues after the
       last access's row cycle ends, and the subarray takes no access until the refresh has
       completed (tRFC). Data is not affected by refresh.
   * - Lane down against pending requests
     - Quarters on the lane complete with an error response; their writes are not
       performed. Other lanes' quarters of the same vector are performed.
   * - 64-byte requests to one channel
     - At most one vector per 4 x ``TRRD`` cycles on that channel. Consecutive vectors to
       the same four subarrays are at least tRC apart. 64-byte vectors leave the response
       port at most one per four cycles on average.
   * - AXI4-Lite schedule-table write during a sweep
     - The word is written in one piece between stagger reads. A commit with ``last`` set
       restarts the sweep at word 0.
   * - Two AXI4-Lite writes
     - Performed in the order of their write responses.

Response latency is not part of the interface, with two bounds. A read beat reaches the
reorder buffer at most 12 core cycles after the strobe edge at the port that launched it.
With ``cmp_rsp_ready`` held high, every response leaves at most 5,204 core cycles after
its request was accepted, whatever the traffic, the schedule table and the register values
within their ranges. The bound comes from the starvation guard (Registers, refresh rules).

AXI4-Lite port
--------------

The port runs on ``csr_clk``, which leaves the block on ``csr_clk_out``. It accepts one
write and one read at a time. A write needs both its address and its data, in either order.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - 1, 1, 12
     - Write address channel.
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - 1, 1, 32, 4
     - Write data channel. Bytes whose strobe is 0 are not written.
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - 1, 1, 2
     - Write response: OKAY (0), or SLVERR (2) for an unmapped address.
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - 1, 1, 12
     - Read address channel.
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - 1, 1, 32, 2
     - Read data: OKAY, or SLVERR with data 0 for an unmapped address.

Registers
---------

``TRC``, ``TRRD``, ``TRFC`` and ``CTRL`` may change only while no request is outstanding,
or after a csr reset to restore the values that the core applies. In these rules a request
is outstanding from its acceptance until its response enters the response queue, up to
three responses ahead of the port. A write takes effect at the ``csr_clk`` edge at which its write response is offered
(``axi_bvalid`` rises). The core takes ``CTRL.interleave``, ``TRC``, ``TRRD``, ``TRFC`` and
``REF_DEADLINE`` at the end of the next cycle in which no request is outstanding and none
is accepted, and keeps its previous values until then, so that a request accepted after the write response, with nothing
outstanding, uses the new values.

A row cycle or refresh that begins on ``tx_cmdN`` at cycle t under a value V ends at t + V,
the first cycle in which another command to its subarray may be on ``tx_cmdN``. When the core
takes new values at the end of cycle q, row cycles that begin at q + 5 or later, spacings
that begin at q + 6 or later and refreshes that begin at q + 3 or later run under them from
the start. Every row cycle that would end at q + 8 or later then ends instead at t + ``TRC``
or at q + 8, whichever is later, so a raise of ``TRC`` lengthens a running row cycle and a
fall shortens it. A new ``TRRD`` acts in the same way on the spacing after the last access of
a channel that would end at q + 7 or later. A raised ``TRFC`` lengthens every refresh that
would end at q + 4 or later to t + ``TRFC``, and a lowered ``TRFC`` leaves running refreshes
as they are.

A write-only register reads as 0 with OKAY. Addresses are byte addresses of 32-bit
registers. An address with bits [1:0] not zero, or
not listed, is unmapped. Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] interleave: 0 for 16-byte, 1 for 64-byte.
   * - 0x004
     - ``TRC``
     - RW
     - 10
     - [4:0] row cycle in core cycles, 4 to 31. Values below 4 act as 4.
   * - 0x008
     - ``TRRD``
     - RW
     - 1
     - [2:0] least spacing of activates on one channel, 1 to 7 cycles. 0 acts as 1.
   * - 0x00C
     - ``TRFC``
     - RW
     - 20
     - [5:0] refresh time in core cycles, 4 to 63. Values below 4 act as 4.
   * - 0x010
     - ``REF_DEADLINE``
     - RW
     - 448
     - [9:0] refresh deadline in core cycles. The deadline D that the core applies is the
       value rounded down to a multiple of 16, at least 304 and at most 448.
   * - 0x014
     - ``SLOT_CYCLES``
     - RW
     - 2
     - [7:0] core cycles per schedule-table slot, 1 to 255. 0 acts as 1.
   * - 0x018
     - ``STATUS``
     - RO
     - 0
     - [3:0] lane N up, [4] start done: the conflict tables are clear after the last
       core reset (a csr reset leaves it set, and credits may still hold
       ``cmp_req_ready`` low), [5] schedule table loaded, [6] schedule commit pending.
   * - 0x01C
     - ``STICKY``
     - W1C
     - 0
     - [3:0] elastic-buffer overflow, [7:4] underflow, [11:8] refresh forced by deadline,
       [15:12] command to a busy subarray, [19:16] uncorrectable ECC error, [23:20]
       corrected ECC error, each for lane N. A 1 written clears the bit.
   * - 0x020
     - ``SCHED_LO``
     - RW
     - 0
     - [31:0] low half of the schedule staging word.
   * - 0x024
     - ``SCHED_HI``
     - RW
     - 0
     - [31:0] high half of the schedule staging word.
   * - 0x028
     - ``SCHED_COMMIT``
     - WO
     - 0
     - [7:0] word address, [31] last. A write copies the staging word into that word of
       the schedule table. Any commit marks the table not loaded, and a commit with
       ``last`` marks it loaded and restarts the sweep at word 0. The write response is held
       until the word is written, with OKAY whatever the strobes. Write it with all four
       strobes set, since the word address and ``last`` that other strobes give are free.

Schedule table word i stands for slot i of the sweep. Its bit s set means subarray s may
be refreshed in that slot on every channel. The sweep moves one slot every
``SLOT_CYCLES`` cycles and wraps after word 255. In each slot, every marked subarray whose
refresh is not already due or running is marked due. While the table is not loaded it
marks nothing. Each channel starts at row group 0 after a core reset and refreshes the row
groups of a subarray in ascending order, one row group per refresh. The interleave that the
core applies when a request is accepted maps that request.

Every subarray also has a refresh deadline. Its refresh age is the number of cycles since
its last refresh command, counted between commands on ``tx_cmdN``. Ages count ticks of 16
core cycles, so the deadline D is ``REF_DEADLINE`` rounded down to a multiple of 16, at
least 304 and at most 448. The rules are:

* No access is sent to a subarray at an age above D. Each quarter of a 64-byte vector counts
  at its own command.
* To keep this, a subarray takes no new access from up to 16 cycles before its age reaches
  D. With 64-byte interleave this starts up to 16 + 3 x ``TRRD`` cycles before D.
* The refresh of such a subarray is sent once its last row cycle has ended, after the
  channel's other held or due subarrays, one per cycle. If no slot has marked the subarray
  due, the refresh sets the lane's forced-refresh sticky bit.
* Each subarray's refresh age starts at edge b + 6 (Clocks and resets) at s x 28 cycles
  rounded up to whole ticks (0, 32, 64, 96, 112, ... 432), and counts during the table
  clear. The subarrays with the highest starting ages are therefore refreshed as soon as
  the clear ends, and the refreshes forced before a table is loaded come 16 or 32 cycles
  apart.

A mark for a subarray whose refresh is due or running is dropped, and so is a mark still
waiting when its subarray is refreshed by the deadline or the starvation guard. A loaded
table therefore refreshes without forcing if each subarray's marks lie at most
D - 6S - ``TRFC`` - 52 cycles apart, the wrap included (280 cycles at the reset values).

A request that has been the oldest waiting for issue for 64 cycles starts the starvation
guard for its subarrays: subarray s on every channel with 16-byte interleave, and its four
subarrays on channel V[1:0] with 64-byte interleave. While the guard lasts, the schedule
table does not mark these subarrays, and each of them is refreshed once more, after any
refresh already running. These refreshes do not set the sticky bit. The guard ends when
the request issues. It keeps refresh from holding off a request for ever, with a table
that marks densely as well as with refreshes that fall at different times.

The eDRAM retention time is 64 us (64,000 core cycles), so each subarray needs a refresh
every 500 cycles. Two refreshes of a subarray are at most D + ``TRC`` + S + 3 cycles apart,
from the first refresh after a change of D or ``TRC``,
with ``TRC`` taken as at least 4, and at most D + ``TRC`` + S - 1 while no guard is active.
For every ``TRC`` up to 31 that is within 500 only for D up to 500 - 31 - 19 = 450, rounded
down to 448, so larger values of ``REF_DEADLINE`` act as 448. The guard needs D of at least
304, which leaves the guarded subarrays free together for long enough to issue the request,
so smaller values act as 304.

Weight broadcast
----------------

``wbc_in_valid`` and ``wbc_in_data[511:0]`` appear on ``wbc_out_valid`` and
``wbc_out_data[511:0]`` exactly two ``core_clk`` cycles later. The stages have no reset and
forward during every reset.

TSV channel ports
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``tx_cmdN``
     - 34
     - Command word on ``core_clk``, driven from a register.
   * - ``tx_wdataN``
     - 144
     - Write codeword, valid with a write command.
   * - ``rx_dataN``
     - 144
     - Read codeword on ``rx_clkN``, launched 110 to 375 ps after a strobe edge and
       captured on the next one.
   * - ``rx_validN``
     - 1
     - Marks a beat that carries read data, same timing as ``rx_dataN``.

The command word carries an access and a refresh in the same cycle:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - access valid
   * - 1
     - access is a write
   * - 2
     - auto-precharge, 1 with every access
   * - 6:3
     - access subarray
   * - 18:7
     - access row
   * - 21:19
     - access column
   * - 22
     - refresh valid
   * - 26:23
     - refresh subarray
   * - 33:27
     - refresh row group

The eDRAM die performs commands in the order received on each channel. It returns the
codeword of each read access on ``rx_dataN`` with ``rx_validN`` high, in order, 12 core
cycles after the command on a nominal strobe. Lane delays may differ by up to three core
cycles, and each strobe may wander by two unit intervals. A location never written reads
as zero, which is a valid codeword.

Each 144-bit codeword is two (72,64) Hsiao code halves. Half h holds data bits
64h+63 to 64h in codeword bits 72h+63 to 72h, and its eight check bits in 72h+71 to 72h+64.
Check bit j is the XOR of the data bits whose column has bit j set. Data bit i has the
i-th odd-weight byte as its column: the 56 bytes of weight three in ascending order, then
the first eight of weight five. A single-bit error in a half is corrected; two errors in a
half are reported as uncorrectable.

Test ports
----------

``scan_mode`` selects ``core_clk`` in place of ``csr_clk`` so that every flop shifts on
``core_clk``. ``scan_en`` holds the ``csr_clk_out`` gate open, so that ``csr_clk_out``
follows ``core_clk`` during the shift. With ``scan_mode`` high and ``scan_en`` low a core
reset stops ``csr_clk_out`` over the same edges as in the functional mode, and it then rises
at every ``core_clk`` edge from b + 12 on. A shift leaves shift data in every flop, the
``csr_clk`` divider and the reset synchronizers included, so the end of scan mode is a new
start, as at power-up: ``csr_clk_out`` is defined again from the second ``core_clk`` edge
after ``scan_mode`` falls with ``core_rst_n`` low. With ``scan_en`` high, chain k shifts from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 11 run through the partitions (three per partition, in partition order) and
chains 12 to 15 through the top. Both are 0 in the functional mode.

Channel partition ports
-----------------------

``etc_channel`` has these ports besides its south-edge ``rx_clk``, ``rx_rst_n``,
``rx_data``, ``rx_valid``, ``tx_cmd`` and ``tx_wdata`` (as for channel N) and its scan
ports ``scan_en``, ``scan_mode``, ``scan_in[2:0]`` and ``scan_out[2:0]``. All are on
``core_clk`` and every one is driven from a register or lands on one.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``core_rst``
     - in
     - 1
     - Synchronized core reset, active high.
   * - ``iss_valid``
     - in
     - 1
     - Access command.
   * - ``iss_write``
     - in
     - 1
     - Access is a write.
   * - ``iss_sub``, ``iss_row``, ``iss_col``
     - in
     - 4, 12, 3
     - Access address.
   * - ``iss_slot``
     - in
     - 6
     - Reorder slot of a read.
   * - ``iss_wbuf``
     - in
     - 4
     - Write-buffer entry of a write.
   * - ``iss_ref_valid``, ``iss_ref_sub``, ``iss_ref_group``
     - in
     - 1, 4, 7
     - Refresh command.
   * - ``wrq_valid``, ``wrq_entry``, ``wrq_data``
     - in
     - 1, 4, 128
     - One write quarter into a write-buffer entry.
   * - ``ret_valid``, ``ret_slot``, ``ret_data``, ``ret_error``
     - out
     - 1, 6, 128, 1
     - Read return. ``ret_error`` marks an uncorrectable word or a quarter completed
       because the lane was down.
   * - ``done_valid``, ``done_sub``
     - out
     - 1, 4
     - Refresh of that subarray has completed.
   * - ``cfg_trc``, ``cfg_trfc``
     - in
     - 5, 6
     - Row cycle and refresh time that the core applies.
   * - ``sts_lane_up``
     - out
     - 1
     - The lane is up.
   * - ``sts_overflow``, ``sts_underflow``, ``sts_conflict``, ``sts_corrected``,
       ``sts_uncorrected``
     - out
     - 1 each
     - One-cycle events. Underflow also marks a beat that arrives with no read
       outstanding, which is dropped. Overflow and underflow are reported once per event,
       and not while the lane is held down (Lane faults).

A command reaches ``tx_cmd`` two cycles after it is on ``iss_*``. Idle command words are
zero. A command to a subarray whose timer still runs raises ``sts_conflict`` and is still
forwarded. While the lane is not up, reads are not forwarded and their tags are returned
with ``ret_error``, one per cycle, and the lane comes up only once the tag queue is empty. A write quarter on
``wrq_*`` may be named by a command that arrives one cycle later. A refresh's ``done_*``
event reports its end (below), and a timer runs until its row cycle or refresh ends
(Registers). A refresh runs under the ``cfg_trfc`` of the cycle in which it is on
``iss_ref_*``, and a row cycle under the ``cfg_trc`` of the second cycle before it is on
``iss_*``. When ``cfg_trfc`` rises from cycle c on, every refresh that would end at c + 3 or
later ends instead at t + ``cfg_trfc``, and a fall leaves running refreshes as they are. When
``cfg_trc`` changes from cycle c on, every row cycle that would end at c + 7 or later ends
instead at t + ``cfg_trc`` or at c + 7, whichever is later, because the top's row-cycle timers
run four cycles ahead of ``tx_cmd`` and take the value then. Values below 4 act as 4. In each
cycle ``done_*`` reports the lowest subarray among the refreshes that have ended and have
not been reported, so it is late only when refreshes end together, which needs a fall of
``cfg_trfc`` between their starts. A subarray takes commands from the end of its refresh,
whenever its event comes.
