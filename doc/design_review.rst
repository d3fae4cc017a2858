Kinross-ETC design review
=========================

The design was reviewed against the specification by working concrete cases through it.
Rows DR-1 to DR-15 come from the first review, rows R2-1 to R2-5 from the review of the
changed design, rows R3-1 to R3-7 from the review of the refresh rework at S = 16, and rows
RV-1 to RV-8 from the review of the signed-off layouts, and rows R4-1 to R4-4 from the review
of the release 1.1 change and its testbench, which puts a clock gate on ``csr_clk_out`` and masks the AXI4-Lite
outputs by ``csr_clk`` registers alone. Rows E2-1 to E2-4 come from the review of the release
1.2 change plan, in which a broken elastic buffer takes its lane down, rows R5-1 to R5-4 from
the review of its design before the patch was written, and rows R6-1 and R6-2 from the review
of the revised lap check. Rows E3-1 to E3-5 come from the review of the release 2.0 change
plan, which gates register groups and recovers buffers, and rows G-1 to G-6 from the review
of the gate list and the strobe tree budget before the gates' RTL was written. Rows Q-1 to
Q-10 come from the review of the response queue whose data stays in its slots (after sign-off
run 54), made from the specification and the changed plan with a cycle model of the queue
that also failed on three wrong variants. Rows FG-1 to FG-16 come from the review of the gates
on the refresh flags and the pair matrices (after sign-off run 59), made from the
specification and the changed plan with an exhaustive model of each group at four subarrays,
random vectors at sixteen, and a channel model run gated against ungated. Rows PF-1 to PF-3
are faults found at the block's ports after release 2.0's sign-off runs, and rows RS-1 to RS-9
come from the review of their mends, made from the specification and the changed plan alone.
Row TV-0 is the fault that a ``TRFC`` or ``TRC`` written after a reset did not reach a running
refresh or row cycle. Rows TV-1 to TV-6 come from the review of its mend, made from the
specification, the changed plan and the RTL with a cycle model of both levels' timers, and rows
TF-1 to TF-5 from the review of the later rule that a fall of ``TRFC`` leaves running refreshes
alone.
Each fix is part of Kinross-ETC design, and the last column names the
testbench run, model or check that covers it. The fault runs are the project's own tests of an
out-of-specification strobe (tests/faults), which turn off by name the three buffer assertions
that assume a strobe within its specification.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Every access set a busy bit at the pick and cleared it at completion, in different
       words, through the table's one write port, so a channel sustained only half an
       access per cycle.
     - blocking
     - Row cycles are kept in an in-flight list in flops. The table keeps only refresh
       state, three writes per refresh.
     - workload
   * - DR-2
     - A table update in the cycle of a request's table read, or the next, missed the
       request, which entered the window with a stale busy bit (deadlock) or a stale free
       bit (two accesses in one row cycle, a read passing an older write).
     - blocking
     - A bypass applies updates to the read stage and the entry register, and a write in
       the cycle of a read of the same word is forwarded.
     - model (b), order
   * - DR-3
     - The read bus had no beat marker. Idle all-zero words, which are valid codewords,
       paired with reads, and a burst-only strobe left the last beat in the capture
       register.
     - blocking
     - Strobes run freely and ``rx_validN`` marks read beats. Only valid beats are written
       into the elastic buffer.
     - sparse, wander
   * - DR-4
     - No reset cleared the conflict tables, so a random word blocked a request for ever
       and four-state simulation made the pick unknown.
     - blocking
     - The tables are cleared after core reset and ``cmp_req_ready`` stays low until that
       is done, within 140 cycles.
     - reset_all, resets
   * - DR-5
     - A lane reset cleared only the write side. The read pointer, its synchronizer and the
       tag queue kept stale state, and beats still on the TSV paired with new reads.
     - blocking
     - The lane reset also clears the read side, both synchronizers and the tag queue. The
       lane stays down until both sides are out of reset and 48 cycles have passed, and its
       quarters complete with an error.
     - resets
   * - DR-6
     - A 64-byte pick sent four quarters at once to a partition that issues one access per
       cycle and has no ready.
     - serious
     - A 64-byte vector issues over four cycles with its channel reserved, its quarters in
       four different subarrays.
     - workload, credits
   * - DR-7
     - Write-buffer credits were checked at window entry and counted per write, so five
       64-byte writes to a blocked channel overran its 16 quarters. A FIFO buffer paired
       an out-of-order pick with the wrong data.
     - serious
     - Credits per quarter and channel are taken at acceptance for the worst case of the
       next request. Commands name their entries, which are freed out of order.
     - credits
   * - DR-8
     - The reassembly read of the next slot was issued before ``cmp_rsp_ready`` was known,
       so a stall overwrote a response.
     - serious
     - A three-entry response queue, with slot reads issued against its free entries.
     - backpressure
   * - DR-9
     - Refresh had no deadline. A schedule table without a subarray left it unrefreshed, a
       reload could stretch an interval, and a word written in two halves was read half
       old.
     - serious
     - A refresh-age deadline with a sticky bit, 64-bit commits from a staging register,
       stagger priority on the port, and a load that restarts at word 0.
     - refresh
   * - DR-10
     - The divider stopped during core reset, so the csr flops were reset only after
       release and a stale ``axi_arready`` completed a handshake.
     - serious
     - The csr reset covers the core reset and three ``csr_clk`` edges after the divider
       restarts. In release 1.0 a ``core_clk`` register, known from the third edge of the
       reset, held the AXI4-Lite ready and valid outputs low meanwhile. In release 1.1 the
       ``csr_clk_out`` gate keeps those edges off the port instead (R4-1). The csr schedule
       commit is held low, which the four-state reset check first showed.
     - reset_all, resets, csr_resets, four-state reset check, csr unit test
   * - DR-11
     - The centre of the top band could not hold five SRAMs, two reassembly pairs and
       their logic at 58%.
     - serious
     - Each conflict table sits above its partition beside its reassembly pair, and the
       schedule table and registers take one end of the band.
     - floorplan check in CI
   * - DR-12
     - 58% applied to the synthesized area would reach 73 to 83% after scan, the clock
       tree, repair and hold buffers.
     - serious
     - 58% is judged after placement and repair, and the first outline is set at about
       45% of the synthesized area.
     - floorplan check in CI
   * - DR-13
     - An IR split of 1% in the partition and 2% in the top left the SRAM band at about
       2.4% with bumps 50 um apart.
     - serious
     - 0.5% in the partition and 2.5% in the top, with M9 bumps at most 45 um apart and
       rows of them over the SRAMs.
     - signoff run ir
   * - DR-14
     - The latency table left out the ``rx_clk`` insertion, the synchronizer setup and the
       edge from which latency counts, and so claimed four spare stages.
     - minor
     - Latency counts from the launching strobe edge, 9.13 cycles before wander.
     - wander
   * - DR-15
     - Refresh cost, tRC against S, and a round trip beyond about 30 cycles were not
       derived, and each could cut the peak or the reorder window.
     - minor
     - The eDRAM timing, the 33-cycle round trip, the refresh cost and the slot count are
       derived in Kinross-ETC design, Sizes and margins.
     - workload, refresh
   * - R2-1
     - A refresh blocked only its own row group, so an access reached a subarray that was
       refreshing.
     - serious
     - Refresh blocks the whole subarray from due until completion.
     - refresh, model (b)
   * - R2-2
     - Refresh stopped while a lane was down, so a long strobe reset lost the channel's
       contents.
     - serious
     - Only access commands are blocked while a lane is down.
     - resets, refresh
   * - R2-3
     - Table updates read the word they changed, on the read port that window entry uses
       every cycle at peak.
     - serious
     - Masked writes composed from the refresh state and row-group pointers in flops, with
       no read.
     - workload, model (b)
   * - R2-4
     - The latency budget left out strobe wander, so the two spare stages did not exist.
     - minor
     - 11.13 of 12 cycles with wander. No stage is spare.
     - wander
   * - R2-5
     - A write to a lane that was down could be lost without any error.
     - serious
     - Every write takes a reorder slot and returns one response in request order, with
       ``cmp_rsp_error`` set if a quarter was not written.
     - resets, order
   * - M-1
     - Found by model (b): a completion, a refresh issue and a new mark in one cycle
       overflowed the two-entry update queue within five cycles.
     - serious
     - Refresh issues and marks wait while the queue is full; a completion takes its entry
       first.
     - model (b), refresh
   * - M-2
     - Found by model (b): the pick tested only the entry's table bits, so an access reached a
       subarray whose due mark was still queued.
     - serious
     - The pick also tests the refresh flops and row-cycle timer.
     - model (b), refresh
   * - M-3
     - Found by model (a): a pick that waits for a down lane never answers a request to a lane
       held down.
     - serious
     - A down lane counts as free in the pick and its quarters complete with an error.
     - model (a), resets
   * - T-1
     - Testbench: in the credits run with ``TRC`` 31, refresh intervals reach 501 to 515
       cycles, over the 500 that retention allows.
     - serious
     - A subarray is held from picks a cycle ahead of its deadline and a held subarray
       refreshes from idle, with refresh issue first among the table updates. The interval
       is at most D + ``TRC`` + S - 1, and ``REF_DEADLINE`` is taken as at most 448.
     - credits, unit test of the access control
   * - T-2
     - Testbench: accesses issue at refresh ages 405 to 408 with ``REF_DEADLINE`` 400,
       because marking due takes effect about six cycles late.
     - serious
     - Fixed with T-1. The hold counts the ticks left before the pick's last quarter issues.
     - mixed, unit test of the access control
   * - T-3
     - Testbench: from a random start the elastic-buffer pointer assertions fire before the
       synchronized resets have acted.
     - minor
     - Assertions start once their reset has held 16 cycles. The buffer's storage selects
       are one-hot, so no index can point past the twelfth entry.
     - reset_all, mixed, resets with random start, channel unit test
   * - W-1
     - With refresh blocking the whole subarray, the conflict tables' row-group bits are
       implied by the refresh flops, so the four tables change no pick.
     - minor
     - Kept, because the specification places the four 128x64 tables in the top. Their bits
       are asserted equal to what the flops imply, in the table controller since RV-4.
     - model (b), unit test of the access control
   * - R3-1
     - A 64-byte read needs four subarrays free in one cycle. With every table word 0xFFFF
       and ``TRFC`` 63, a mark follows each completion within two cycles and at most two of
       the four are free at once. With ``REF_DEADLINE`` 144 written while subarray 0
       refreshes, the reset stagger keeps their free windows apart. The read is never
       picked, and in-order release then stops the response port.
     - serious
     - Starvation guard. Once the oldest window entry has waited 64 cycles, its subarrays
       take no marks and refresh once more from idle, so their windows start together. The
       least ``REF_DEADLINE`` was 288 (304 since M-4), and a response comes within 5,204
       cycles.
     - unit test of the access control (dense, stagger cases, seen to fail without the guard)
   * - R3-2
     - 16-byte reads to random addresses reach about 0.83 vectors per cycle at S = 16,
       against 950 per 1,000 for the peak stream.
     - serious as stated
     - The peak figure is for consecutive vectors, which the workload run streams. Random
       addresses are slower because a request that waits over 26 cycles stops acceptance
       with 64 slots, which the 64x64 macros fix. The specification says so, and S stays at
       16, nearest the size estimates.
     - workload
   * - R3-3
     - A 64-byte quarter's row cycle must run from its own issue, q x ``TRRD`` after the
       pick, or a refresh can reach ``tx_cmd`` inside it.
     - serious
     - The block's timer already ran 3 x ``TRRD`` + ``TRC`` from the pick. The free test in
       the specification now says so.
     - unit test of the access control (quarter case, seen to fail on a shortened timer)
   * - R3-4
     - The mark spacing rule left out marks dropped while the subarray refreshes, so a legal
       table could leave a refresh to the deadline.
     - minor
     - Marks at most D - 6S - ``TRFC`` - 40 apart (292 cycles at reset values; - 52 and
       280 cycles since M-4). A waiting mark is dropped when its subarray refreshes from idle.
     - refresh
   * - R3-5
     - A new ``REF_DEADLINE`` taken in traffic let a picked read reach ``tx_cmd`` past the
       new deadline.
     - minor
     - The deadline is taken only with no request outstanding, like the interleave.
     - unit test of the access control (write case, seen to fail on the old RTL)
   * - R3-6
     - Register values outside their ranges had no defined effect (``REF_DEADLINE`` 16
       holds every subarray always, ``TRRD`` 0, ``TRFC`` below 4, ``SLOT_CYCLES`` 0).
     - minor
     - Each is clamped where it is used: ``REF_DEADLINE`` to 288 (304 since M-4), ``TRRD`` 0 and
       ``SLOT_CYCLES`` 0 to 1, ``TRC`` and ``TRFC`` to 4.
     - unit test of the access control, channel unit test
   * - R3-7
     - Figures in the specification were wrong: 64-byte issue at ``TRRD`` 7, table write
       load, stagger ages after tick rounding, reset length, hold lead, refresh interval.
     - minor
     - Each corrected after checking.
     - review only
   * - M-4
     - Found by the conflict-table model with the starvation guard: a guard refresh is an
       issue and goes ahead of completions, so at three subarrays a completion waited five
       events where 2(S - 1) = 4 had been assumed, and a forced refresh left no cycle for
       accesses.
     - serious
     - The completion wait, the mark spacing, the refresh interval and the least deadline
       count one cycle (two for a mark) for each guarded subarray of a block. The least
       ``REF_DEADLINE`` is 304 and the interval at most D + ``TRC`` + S + 3.
     - model (refresh events with the guard), unit test of the access control
   * - W-2
     - The grown bounds of M-4 are not proved. At two subarrays the guard model passes with
       and without them, and at three it ran past five minutes undecided.
     - minor
     - Closed by RV-8: the cut-down model at three subarrays decides in 33 s.
     - model (refresh events with the guard)
   * - W-3
     - Mutants that survive the testbench at the top: a refresh-age tick one cycle off (9),
       conflict-table due bits (11, 92), schedule-table bit 45 (22), a doubled elastic-buffer
       write select (94), a partition timer load seen only in its sticky bit (99).
     - minor
     - Answered in RV-4: 9 and 94 are caught by new cases, 22 is equivalent, and 11, 92
       and 99 stay with their reasons.
     - mutants (top 28 of 30 and 18 of 20, partition 30 of 30)
   * - RV-1
     - The partition placed at 54.2% against the specified 58%, so each partition was about 7%
       larger than needed and the outline followed. The floorplan checks held 58% as a
       ceiling only, and the specification judged it after the clock tree, where the
       floorplan cannot hold it.
     - serious
     - The core holds the synthesized cells at 58 / 1.206 = 48.1%, from the growth measured
       to placement, and the partition is 76.356 x 86.4 um. Utilization is judged after
       placement with the scan flops, before the tree, at 58% +/- 0.5 points, and both
       checks failed on the old partition (54.25%). The outline is the strip, the partition
       and a 63 um band, 357.16 x 151.2 um (2.36:1). Both die-area goals are met (6,597 and
       54,002 um²). A 45 um band again failed at global route (-192 ps, overflow).
     - floorplan check, CI floorplan check (57.86%), sign-off goals, record
       utilization_closure
   * - RV-2
     - The cell count was compared with the specification's placed instances at synthesis.
       Placed and routed, the design holds more, and the classes of the growth were not
       known.
     - minor
     - Counts by class at each stage over both levels: 139,615 placed and 152,046 routed
       without taps, fillers and macros. The growth is repair on unbuffered high-fanout nets
       and band wires, hold padding and port buffers. Repair on the weight bus's hops and
       the broadcast inputs' hold were fixed in the flow. The specification gives the
       corrected size and its reasons, and S stays at the bottom of its range.
     - record cell_counts
   * - RV-3
     - The wander run judged a read's latency only where the previous response had not held
       it back, so in the unbroken stream where wander builds up in the elastic buffer no
       read was judged, and the maximum read exactly 10,000 ps.
     - serious
     - Every read of the wander run is judged from its latest lane's launching edge plus two
       release cycles, with no allowance. The run reaches the case of R2-4 (a strobe edge
       2 ps behind a core_clk edge, then 2 unit intervals early under 4,075 cycles of
       reads): 12,510 reads judged, worst 9.998 cycles in RTL with ideal clocks, which with
       the 1.13 cycles of insertion, crossing and SRAM clock gives 11.13 of 12. An assertion
       holds the read side of each elastic buffer to four words, the bound that the budget
       allows, and failed at three on a 2.05 unit-interval drift and at one on the old bench.
     - wander, assertion in every run
   * - RV-4
     - Six top mutants survived (9, 11, 22, 92, 94, 99), and the table assertion that W-1
       names was not where the top bench sees it.
     - minor
     - 9: a refresh at each of the 16 phases of the age tick, caught on every seed tried.
       94: an elastic-buffer fill and an overflow by unsolicited beats with its sticky
       report, caught. 11 and 92: the table-word assertion is now in the table controller and
       fails on mutant 11 applied by hand, but the mutant runs leave assertions out. 11
       changes no port in any run, and 92 moves two accesses by a cycle, an order that the
       specification leaves free, so neither can be caught against the specification
       without a cycle-exact reference. 22: the only reader of the schedule table takes bits
       15 to 0 and no register reads the table back, so no input sequence reaches bit 45 at
       S = 16. 99 is caught by the channel unit test, an extra bench of the partition only.
     - mutants (top 28 of 30, 18 of 20), refresh, sparse
   * - RV-5
     - The sign-off command read 186 ps of clock skew for the top while the flat check read
       29.2 ps. Its figure is the spread of the top's core_clk registers, from the csr_clk
       divider at 155 ps to a csr flop at 343 ps in the shift mode (177 ps in the functional
       mode), and the flat check had left the divider out.
     - serious
     - The divider counts as a core_clk register, and the flat check failed with it on the
       old layout (187.5 ps). Its clock now comes within 55 ps of the core flops' mean, and
       the csr flops come about 145 ps after the core flops, which timing repair takes on the
       paths between the two clocks. The flat check reads 70.0 ps over 22,297 registers at
       SS. In the shift mode the csr flops are core_clk registers and keep that offset, so
       the sign-off command's figure, taken over both modes, stays above 100 ps there.
     - flat clock-tree check, sign-off clocks
   * - RV-6
     - The top bounded each lane reset to its partition pin at 640 ps, and the partition
       bounds its own part at 540 ps, so the two levels allowed 1,180 ps.
     - minor
     - The top holds its 100 ps share in both modes (59 ps of slack at SS).
     - sign-off slack and constrained
   * - RV-7
     - The setup false path from csr_block to the AXI4-Lite ready and valid outputs rests on
       the order of events after a core reset, and no check watched the csr_clk edges.
     - minor
     - A check on every csr_clk edge requires that a change of csr_block on the last core
       edge is a fall with csr_hold_sampled still set. With the rise and fall checks it was
       seen to fail on two changed reset orders in the four runs with mid-run core resets.
       Fixed in release 1.1 by the ECO: csr_block no longer reaches the outputs, and the
       false path is gone from the ECO's constraints.
     - resets, reset_all, credits, resets_random, csr_resets
   * - RV-8
     - The guard model at three subarrays ran past five minutes undecided (W-2).
     - minor
     - Cut down to one row group and a row cycle of one, with idle values cleared and marks
       as a rule of their own: 1,890,375 states in 33 s. It fails with the old bounds and
       passes with the grown ones. The model's own least deadline is tRFC + 3S, one cycle
       more than its old stand-in, and the RTL's 304 stands. Four broken copies are reported.
     - model (refresh events with the guard), model mutants
   * - R4-1
     - With the outputs masked by csr_clk registers alone, nothing on csr_clk is clocked
       between the divider's stop at a + 2 and its restart at b + 8. After power-up the five
       ready and valid outputs are unknown until b + 8 (the four-state run sees them unknown
       for 8 cycles after release), from a random start two of them stay at 1 through the
       whole reset in 6 of 40 seeds, and in a later core reset they keep their values from
       before it.
     - high
     - No csr_clk register can become known before the first csr_clk edge, so the interface
       states that the outputs count at ``csr_clk_out`` edges only and are known from the
       first edge after a core reset on. ``csr_clk_out`` is known and low from a + 2 to
       b + 12. The four-state check judges the five outputs from that first edge, and
       ``csr_clk_out`` itself from release. Between edges while ``csr_clk_out`` is stopped the
       outputs are not low, which the AXI4-Lite reset rule asks of a slave in reset. That
       stays a listed weakness (W-6).
     - four-state reset check, csr_resets_random
   * - R4-2
     - In scan mode, with the gate held open by ``scan_mode``, a core reset in mid-traffic
       resets the csr registers at the port edge a + 3 while the outputs still show their
       state from before it. In 200 bench resets 94 completed a handshake there that the
       registers then dropped.
     - medium
     - The gate's test enable is ``scan_en``, as the plan gives every clock gate, so the gate
       follows csr_block in capture and opens only for the shift.
     - csr_resets_capture, scan shift check
   * - R4-4
     - Found by the testbench after R4-2's fix. With ``scan_mode`` high and ``scan_en`` low,
       csr_block rises after edge a + 2, so the gate passes the edge a + 2, at which the core
       is in reset but the csr registers take the reset only at a + 3. A transfer or a held
       write response completed there and was then dropped, in every core reset of the run.
     - medium
     - The gate's enable is the inverse of ``csr_block | core_rst``, so it closes one edge
       earlier. In the functional mode the divider has no edge there, and nothing changes.
     - csr_resets_capture (failed before the fix)
   * - R4-3
     - The gate adds 38 to 61 ps at SS and 18 to 28 ps at FF to ``csr_clk_out``. The
       integration notes' arrival figures, the 18 ps hold-margin request, the plan's sentence
       on csr_block and DR-10 then no longer hold, and the AXI4-Lite outputs lose that much
       hold slack.
     - low
     - The gate replaces the buffer that synthesis put ahead of the port, the ECO repairs hold
       on every AXI4-Lite output, and the documents give the figures of the ECO's layout.
     - sign-off of the ECO, make handoff (timing read-back)
   * - W-4
     - The bench overfilled an elastic buffer with real reads and the design returned wrong
       data and stalled. The specification gives overflow only as a sticky report, and not
       which beat is lost or what follows.
     - minor
     - Fixed in release 1.2 by the ECO on the partition: an overflow or a pointer
       disagreement takes the lane down, and every read on it completes with its own data or
       an error (Kinross-ETC interface, Lane faults; rows E2-1 to R6-2).
     - fault runs, sparse
   * - W-5
     - The top's Liberty views read six AXI4-Lite outputs 10.3 to 16.8 ps worse in setup than
       flat timing, since a view cannot carry the clock reconvergence that csr_clk_out shares
       with the csr flops, and ``axi_rvalid``'s hold 17.3 ps better. The timer writes one
       clock's arcs at an output, and the views keep the csr flops' arcs, so the shortest hold
       path, from csr_block on core_clk, is left out.
     - minor
     - Fixed in release 1.1 by the ECO, whose AXI4-Lite outputs are launched by csr_clk
       registers alone. Their views may read no better than flat timing and worse only by the
       flat path's reconvergence credit, each by at most 1 ps.
     - make handoff (timing read-back), record eco_release_1_1
   * - W-6
     - While ``csr_clk_out`` is stopped by a core reset, and after power-up until edge b + 8,
       the AXI4-Lite ready and valid outputs are not held low between edges.
     - minor
     - Open. The interface defines the outputs at ``csr_clk_out`` edges only, and the port has
       no edge from a + 2 to b + 12.
     - csr_resets, csr_resets_random
   * - E2-1
     - The synchronized write pointer shows a code one to twelve ahead of the true pointer (an
       upset in a synchronizer flop). The pointers look consistent, the reader takes an entry
       that still holds a word of an earlier read and returns it with a clean ECC. The write
       side's view of the read pointer had no check.
     - serious
     - Each entry keeps a lap bit, reset to the wrong lap for the reader's first lap, and a
       read of an entry not written in the reader's lap is a disagreement. The write side
       stops, as for an overflow, on a read pointer outside the 24 codes or seen ahead of it.
     - fault runs read_side, write_side
   * - E2-2
     - The fault runs fire the buffer's own assertions, the first unsolicited beat switches the
       occupancy check off so a fill case behind it judges nothing, and underflow stays high
       for two or three cycles after a disagreement.
     - minor
     - The assertions say that they assume a strobe within its specification, and the fault
       runs turn them off by name and list them. Overflow and underflow pulse once per event,
       masked by the lane-down request and the read hold. The fill case runs with no
       unsolicited beat before it.
     - fault runs, fill case of the sign-off bench
   * - E2-3
     - Nothing bounded the overflow toggle's crossing, two losses within one core cycle
       cancelled in the toggle, and no test placed the lost beat at each ``core_clk`` phase.
     - minor
     - A sticky ``write_stopped`` flag stops writing at the first lost beat and crosses as a
       level through the existing two stages, bounded at 640 ps and reported with the Gray
       buses.
     - fault run overflow_phases, Gray crossing report
   * - E2-4
     - CI took 46 minutes at release 1.1, and the change adds fault runs that mutants would
       repeat.
     - minor
     - CI runs in three lanes side by side, mutants and coverage run on the 1.2 sources only,
       and the fault runs are outside the sign-off bench, which mutants repeat.
     - CI time by step (runs/eco_release_1_2.rst)
   * - R5-1
     - With the pointer one ahead, the reader can take an entry in the cycle in which the
       writer writes it. A live lap compare then passes half of an old word with a clean ECC,
       or resolves differently in the read-valid and stop registers, and the reader slips by
       one word, as in release 1.1.
     - high
     - The lap bit of the entry that the next read takes is sampled a cycle ahead
       (``lap_next``), so a word is taken only if its write was over a cycle before, and the
       decision comes from core registers alone. Each word passed on is checked again a cycle
       after its read (``late_flush``), which catches an overwrite and returns the word with
       an error through the decoder.
     - fault runs read_side, write_side
   * - R5-2
     - Strobe faults other than an overflow or a disagreement still pair reads with the wrong
       beats or stall the lane: ``rx_valid`` high with no read, a missing strobe pulse, a
       stopped strobe.
     - medium
     - Open in release 1.2 (W-7). The interface states that the outcome holds for an overflow
       and a disagreement only, and what those other faults still do. A tag-queue timeout and
       an unsolicited beat taken as a fault would close it.
     - none
   * - R5-3
     - The lane-down counts named no reference edge and did not add up from it, and the
       report order differs between the partition's ports and the registers.
     - low
     - The interface counts from the strobe edge at the port that launched the lost beat (5 to
       8 cycles), and says that ``STICKY`` and ``STATUS`` change at the same edge.
     - fault runs (measured counts)
   * - R5-4
     - The constraints and crossing entries named the removed toggle, and the lap bits' paths
       were in no list.
     - low
     - The ECO's constraints and configuration name ``write_stopped`` and bound the lap bits to
       their two samples.
     - sign-off crossings and exceptions of the 1.2 partition
   * - R6-1
     - A stopped writer still wrote beats into the entry at its pointer without changing its
       lap bit. With the writer's view of the read pointer ahead, that entry could be unread,
       and its word went out with a clean ECC.
     - high
     - The write enable of the entries is closed by the stop flag too, so every write moves a
       lap bit and a stopped writer writes nothing. The ECO makes that change with one gate on
       the captured valid, which reaches all 1,728 entry enables.
     - fault run write_side
   * - R6-2
     - A word torn by an overwrite and returned with an error can also raise the lane's
       corrected or uncorrectable ECC report.
     - low
     - Not changed: masking both reports would copy the decoder's whole check logic into the
       ECO. The interface says that such a word may also set those bits.
     - none
   * - T-4
     - The fault run overflow_fast_race, with the strobe racing at three and four times its
       rate, found the lane down 3 edges after the lost beat with an underflow reported and no
       overflow. The writer had rewritten an entry within a core cycle of its read, which the
       recheck takes for an overwrite. Every read still had its own data or an error.
     - low
     - The interface gives the reports and counts for a strobe at up to twice its rate, and
       says what a faster one shows. The case now judges that: the outcome as before, the
       lane down 2 to 6 edges after the lost beat, and one overflow or underflow report or
       both, on that lane alone.
     - fault run overflow_fast_race
   * - T-5
     - The top's sign-off ran ``sparse`` on its netlists and on the RTL as the mutant tool reads
       it, and the check that no other lane's commands pause while one lane is down failed: a
       refresh on every channel at once paused all four lanes for 21 cycles. The check took any
       pause over 16 cycles for a lane that was down.
     - low
     - A pause counts as a lane down only above 40 cycles: a lane is down for at least 58, and
       a refresh pauses the lanes for about tRFC (20 at reset).
     - sparse on the top's netlists (sign-off gatesim)
   * - W-7
     - An unsolicited beat while reads are outstanding, a missing strobe pulse or a stopped
       strobe still mispairs or stalls the reads on that lane (R5-2).
     - minor
     - Open. Outside the two events that release 1.2 covers.
     - none
   * - E3-1
     - A gate opened only by its load enable gives its group no edge during a synchronous
       reset. Entries 0 to 7 of a lane hold lap 0, the lane goes down, the lap bits are never
       set back, and after lane up a pointer injected ahead passes a stale word with a clean
       ECC. A CSR written and then reset by ``csr_rst_n`` alone keeps its value. The
       four-state check cannot see either, because the empty buffer masks the lap bits.
     - serious
     - Every gate opens on its group's load enable or its own synchronous reset, and bits with
       a reset that load under another enable (the lap bits among them) stay on the free clock
       (Kinross-ETC design, Clock gating). An assertion in each gated group with a reset
       requires its gate open in every cycle of that reset.
     - reset-value check on RTL and netlists, fault runs after a previous lane down, CSR
       reset alone and read back
   * - E3-2
     - Without the multiplexer, capture register to buffer word is a bare wire, and a gate with
       one buffer level puts the words' clock 30 to 50 ps after the capture flops at FF, so
       hold fails on about 1,740 paths a lane, or the tree delays the capture flops out of
       the port check's window.
     - serious
     - The strobe tree was budgeted as one skew group. The words then stayed ungated, because
       the sign-off's simulator gave a gated word the beat captured at the same edge after a
       zero-delay strobe edge of the locked testbench (T-6), so capture to word keeps release
       1.2's structure and no padding is added (Kinross-ETC design, Strobe domain).
     - partition sign-off hold at FF and port check, rx_clk check, cells by class
   * - E3-3
     - The plan allowed a shift-mode constraint to remove the hold padding on the TSV read
       data (about 980 cells a partition). The sign-off keeps the hold check of every clocked
       port and counts inputs from the registers' mean clock arrival, so neither an exception
       nor the insertion removes it.
     - serious
     - That route is dropped. The padding can shrink only through the capture flops' spread
       and hold time or fewer, larger delay cells, and the instance targets are set without
       it.
     - cells by class on the routed partition
   * - E3-4
     - The lock moves to release 1.2's testbench, so a rebuild of release 1.0, 1.1 or 1.2 from
       its commit fails the sign-off's lock check.
     - serious
     - The README's release table gives each release's commit, says that its databases and
       views rebuild with make from that commit and that its recorded sign-off runs stand. A
       repeated sign-off of an earlier release needs the limits and testbench of its time.
     - README release table, runs/release.rst
   * - E3-5
     - The power targets did not add up: four partitions at 8.0 mW, the top's own cells 30%
       below 25.8 mW and 101 mW of SRAMs give 151 mW against a block target of 150 mW.
     - minor
     - Targets restated: partition at most 8.0 mW, the top's own cells at most 17.0 mW, the
       block at most 150 mW, the SRAMs' figure unchanged.
     - power of the 2.0 sign-off runs
   * - G-1
     - The refresh group's gate opened on the age tick or a refresh issue, but the row-group
       pointer steps on the completion event. On an idle channel the completion lands about
       tRFC + 7 cycles after the issue, with no tick and no issue, so the pointer stays and
       the next refresh repeats its row group: 1,233 of 1,424 refreshes repeated in a
       40,000-cycle run of the refresh channel alone, and row groups 1 to 127 passed the
       retention time.
     - serious
     - Ages and pointers are two groups: the ages open on the tick, the cycle a refresh is
       chosen or core reset, the pointers on a completion event or core reset.
     - testbench refresh and workload runs with the die model's row-group check, gate
       behaviour checks
   * - G-2
     - The window entries were listed without a reset, but the RTL clears them on core reset.
       A gate opened only on insert keeps the old fields through a core reset, and the gated
       netlist no longer matches the RTL.
     - minor
     - The entries' gate also opens on core reset.
     - equivalence of the top's netlist, reset-value check
   * - G-3
     - Two enables were worded narrower than the loads. A response-queue entry also loads when
       a later 64-byte quarter joins it, and a push-only gate returns quarters 1 to 3 as zero
       with no error. The AXI4-Lite write address and data load on their own handshakes, so a
       gate on the register write performs an address-first write at the old address.
     - minor
     - Enables named as signals: ``fill_target[i]``, a pop or core reset; the AW handshake and
       the W handshake, each or ``csr_rst``.
     - testbench 64-byte runs and AXI4-Lite runs, gate behaviour checks
   * - G-4
     - The strobe domain's scan chain links words behind different gates with as little as
       11.9 ps of shift hold slack, so two gates 45 ps apart fail those links by up to 33 ps,
       outside the padding that the budget counted.
     - minor
     - No gate in the strobe domain (T-6), so no chain link crosses gated branches there.
     - partition sign-off hold in shift at FF, hold cells in the strobe region
   * - G-5
     - The plan missed the input stage's write data (``wrq_data``, ``move_data``, 896 flops),
       which loads in every cycle and took 1.08 mW on a workload without writes.
     - minor
     - Gated, one gate per quarter register, opening while a write is offered or moving.
     - sign-off power, testbench write runs
   * - G-6
     - A gate on a one-bit CSR saves nothing: a closed gate costs about as much as one flop's
       clock pin, and it adds a tree sink.
     - minor
     - Only registers of four bits or more are gated.
     - sign-off power by instance
   * - T-6
     - With the elastic-buffer words gated, the testbench's ``sparse`` run (seed 6) returned
       four quarters with another beat's data at cycle 4,390. The strobe model's catch-up delay
       ends on its grid with a delay of 0, and the rx_clk edge that follows is handled where
       the sign-off's simulator updates the capture register before it evaluates the gated
       clock, so word 8 of a lane took the beat captured at that edge. A 12-word reproduction
       gave 23,744 mismatches with zero delays and none without; the four-state simulator
       passes all twelve runs on the gated RTL.
     - minor
     - The words keep their load multiplexers on the free strobe clock. The testbench is
       locked, and the simulator's order is not the silicon's, but the sign-off judges in that
       simulator. About 1.7 mW a partition and 1,728 multiplexers a lane stay (Kinross-ETC
       design, Strobe domain).
     - testbench ``sparse`` on the RTL and netlists
   * - T-7
     - The CSR reset test wrote every CSR, asserted ``csr_rst_n`` alone at its minimum length
       and read STATUS as ``0000003f`` where ``0000001f`` is specified: bit 5 (schedule table
       loaded) stays set, because ``sched_loaded`` in the refresh stagger is cleared by the core
       reset only. The 1.0 and 1.2 netlists read the same.
     - minor
     - Fixed after the 2.0 freeze: ``sched_loaded`` is cleared while ``csr_ready`` is low, so
       a csr reset alone leaves the table read as not loaded, as the design says
       (runs/rtl_freeze.rst).
     - check-csr-reset
   * - Q-1
     - A write that follows reads through a slot would offer the read's old data, where a write's
       response must carry zero, if a write's fill left quarters unwritten (the plan gave no rule
       for a write's fill).
     - minor
     - No fault in the design: the crossbar writes every quarter of a narrow write's response
       with zero, and a 64-byte vector one quarter from each channel. The plan now says so.
     - testbench write runs (a write's response is compared with zero), tb_etc_reorder_buffer
   * - Q-2
     - The slot of entry i, (head + i) mod 3, is wrong if computed in the head's two bits: with
       head 1 a fill of entry 2 opens no gate, with head 2 it overwrites entry 1.
     - minor
     - Computed in integers in the RTL and in the gate checker.
     - gate behaviour checks and testbench (an RTL that takes slot i fails both in the
       workload run)
   * - Q-3
     - The fill's entry and the head must both be taken before the cycle's pop, or a new vector
       lands in the slot being popped.
     - minor
     - Both are taken from the registers before the pop, as the fill before the shift was.
     - testbench workload and backpressure, gate behaviour checks
   * - Q-4
     - Fills and pops in one cycle, a 64-byte vector's later quarters while the head moves, wrap,
       full and empty queues, stalls.
     - none
     - The plan holds: data, error and valid stay while valid is high and ready low.
     - testbench backpressure, tb_etc_reorder_buffer
   * - Q-5
     - ``cmp_rsp_rdata`` now runs from the head register through a 512-bit multiplexer to the
       port, with 1,536 select loads.
     - minor
     - Each quarter selects by a one-hot copy of head of its own, which also cut the select
       trees' power (run 59). Timed against the port budget at sign-off.
     - sign-off slack, func at SS
   * - Q-6
     - The gate enables must come from flops through shallow logic.
     - none
     - ``fill_target`` comes from the registered read stage and the used bits, ``cmp_rsp_ready``
       no longer reaches the data's gates.
     - sign-off gating slack
   * - Q-7
     - A core reset alone must clear the data through the gates, win over a fill in its first
       cycle, and reach the head and state bits.
     - none
     - The reset opens every gate and takes priority in the data flops; the head and state
       bits stay on the free clock.
     - check-reset-values, gate behaviour checks (an RTL without the reset term in the enable
       fails the checker in the resets run)
   * - Q-8
     - Scan shift and capture through the gates, and the unused head value 3.
     - none
     - Test enable ``scan_en``; head 3 reads slot 2 and maps fills as head 0.
     - sign-off scan shift, equivalence
   * - Q-9
     - Error quarters may hold old data.
     - none
     - The port leaves the data undefined with ``cmp_rsp_error`` high.
     - testbench fault runs
   * - Q-10
     - One response a cycle needs the free test to count an entry that pops in the same cycle.
       Unchanged part of the design.
     - none
     - Measured: the bench's peak run gives 1,000 vectors in 1,000 cycles.
     - sign-off bench peak figure
   * - FG-1
     - The state gate would miss a choice if ``choice_valid`` were formed apart from the choice
       vector.
     - minor
     - ``choice_valid`` is the OR of the candidates that the choice is taken from, and an RTL
       assertion holds it equal to a non-empty choice.
     - RTL assertion in every bench run, gate behaviour checks
   * - FG-2, FG-3, FG-5, FG-6
     - Waiting completions, pending marks, hold history and pair matrices: every state and
       input.
     - none
     - The conditions cover every change of the next value (exhaustive at four subarrays).
       The hold history's gate was taken out again after check-reset-known failed on the
       netlist with it (T-8).
     - gate behaviour checks
   * - T-8
     - With the hold history gated on a difference from the hold, the four-state simulation
       of run 64's netlist left each channel's refresh valid unknown in 165 of 301 samples
       after reset, and the bench saw no refresh for 513 cycles. The RTL passed. Tying that
       gate's test enable high in a copy of the netlist cleared it; holding any other new
       gate group (states, guard, marks, completions) open did not.
     - minor
     - The hold history stays on the free clock (0.08 mW).
     - check-reset-known, check-reset-values and check-csr-reset on the netlists
   * - FG-4
     - The plan's paragraph gave the guard history's gate as a difference of ``guard`` and
       ``guard_seen`` alone: an issue while the guard stays would then leave ``realign`` set
       and the hold asserted after the refresh.
     - minor
     - Plan text corrected to match the table and the RTL, which also open the gate while any
       subarray realigns.
     - gate behaviour checks (guard history group)
   * - FG-7, FG-8
     - The first cycle after a core reset and a core reset alone at minimum length.
     - none
     - Every gate opens on the reset, IDLE is coded zero and ``done_held`` is reset.
     - check-reset-values, bench resets runs
   * - FG-9
     - Scan shift and capture from an arbitrary loaded state; a tighter guard gate would rely on
       a reachable-state invariant and fail at capture.
     - none
     - The wide conditions are kept.
     - scan shift check, equivalence
   * - FG-10
     - A lane fault or lane reset.
     - none
     - These groups have no lane term.
     - fault runs with the gate checks
   * - FG-11
     - ``choice_valid`` and ``insert_select`` are deeper than a few gates from flops and must meet
       the gate's setup at its early clock.
     - minor
     - Plan states the exception; the sign-off's gating checks time every gate at SS with its
       uncertainty.
     - sign-off slack (gating)
   * - FG-12
     - A forced refresh that wrote a state without a choice would miss the state gate.
     - none
     - Every state change goes through ``choice``; the forced refresh is an issue choice.
     - bench refresh run
   * - FG-13
     - A gate that opens too often is invisible to the bench, and equivalence compares gated
       logic with gated logic.
     - minor
     - A checker for each group compares the register at every edge with its ungated next value,
       and fails on a narrowed enable; a stuck-open enable is an equivalent mutant.
     - gate behaviour checks
   * - FG-14
     - The power figure of the plan did not follow from the flop count, and open duty can exceed
       the change rate.
     - minor
     - Figure corrected to 0.83 mW for the 688 flops (run 59); the gain is measured by the
       sign-off's power check (runs 63 and 65).
     - sign-off power
   * - FG-15, FG-16
     - The subarray count behind the widths, and the plan's rule on reset-valued bits beside a
       gated word.
     - none
     - The design has 16 subarrays a channel (review R3, S = 16); the rule now excepts a gate
       that opens on the bits' reset.
     - plan text
   * - W-8
     - The ten fault cases after a previous lane down write more than 12 new words before their
       event, so a lap bit that missed its reset would not show in them; only the first-lap
       probe catches that. In the core domain no gated group can load in the first cycle after
       a reset, because ready stays low for at least 128 cycles, so that cycle is checked for
       the reset value only.
     - minor
     - Open, a limit of the checks (make gating).
     - fault-first-lap, gate behaviour checks
   * - PF-1
     - A csr reset in mid-traffic returned ``TRC``, ``TRRD`` and ``TRFC`` to their reset
       values at once, and the access control and the partitions applied them to picks made
       under the old values: with TRC 31, accesses to one subarray 10 cycles apart.
     - serious
     - The core keeps copies of the three, loaded only in a cycle with no request
       outstanding, as it did for the interleave and the deadline; the partitions take TRC
       and TRFC from them.
     - tests/ports csr_timing (fails on the earlier RTL)
   * - PF-2
     - ``cmp_req_ready`` and ``cmp_rsp_valid`` still showed their old values at edge a + 2 of a
       core reset, the first edge at which the core takes it, so a transfer completed and was
       lost.
     - serious
     - ``core_rst`` masks both outputs from the cycle before that edge. The mask comes from
       the synchronizer's second stage, so no register sits behind the first stage alone.
     - tests/ports core_reset (fails on the earlier RTL)
   * - PF-3
     - Ready asked for five free write-buffer quarters on every channel in both interleaves,
       so it stayed low with four free (about 30 cycles at a time with 64-byte writes to one
       channel).
     - minor
     - Four must be free in the cycle in which ready is high, so only a 16-byte write taken in
       the cycle before asks for five.
     - tests/ports write_credits, both interleaves (fails on the earlier RTL)
   * - RS-1
     - With sparse traffic the copies take the reset values at the first idle cycle, often
       during the csr reset itself, and requests after it run at the reset timing before
       software can write the registers again.
     - serious as stated
     - No change to the design: the copies exist so that outstanding requests keep their
       timing. The interface says that, unless the reset values suit the die, the system
       offers no request after such a cycle until software has written the registers
       again, which the requester can see from its own outstanding count. Writing them
       after a csr reset is allowed while requests are outstanding.
     - interface text
   * - RS-2
     - "Outstanding" had no defined start and end, and the cycle that accepts a request has
       nothing outstanding yet.
     - minor
     - Interface text: a request is outstanding from acceptance until its response enters the
       response queue, and the copies load at the end of a cycle in which none is
       outstanding and none is accepted, as the RTL does.
     - tests/ports csr_timing
   * - RS-3
     - With D lowered from 448 to 304 while a subarray's age is 440, its next refresh comes
       more than D + ``TRC`` + S + 3 after the last. Retention still holds.
     - minor
     - Interface text: the bound holds from the first refresh after a change of D or ``TRC``.
     - interface text
   * - RS-4
     - The masked outputs have no budget of their own, and their value after power-up was not
       given.
     - minor
     - Their paths are timed by sign-off against the 470 ps output budget with the other
       compute outputs (run 72). The interface gives them as known from edge a + 2 of the
       first core reset.
     - sign-off slack, tests/ports core_reset
   * - RS-5
     - The wait that stops acceptance was given as 29 cycles, but the ready rule holds three
       slots back, so it is 64 - 3 - 33 - 2 = 26. The time from acceptance to the window is
       also given as one, two and four cycles in different places.
     - minor
     - Plan figure corrected to 26. The entry latencies count different things (the
       request's first stage, its window entry and the scheduler's view) and stand as they
       are.
     - plan text
   * - RS-6
     - With the new rule at most 13 16-byte writes wait for issue, so "a window full of 16-byte
       writes" never happens, and the counting of slots and window was not stated.
     - minor
     - Plan text corrected; slots and window are counted for the cycle in which ready is
       high, like the write buffer.
     - tests/ports write_credits
   * - RS-7
     - The csr reset row said every register returns to its reset value, but ``STATUS`` shows
       live state.
     - minor
     - Interface row excepts ``STATUS``.
     - interface text
   * - RS-8
     - "The effect of other strobes is free" on ``SCHED_COMMIT`` would allow a write response
       that never comes, and "on average" for 64-byte responses gives no window.
     - minor
     - The row now says the write is answered with OKAY whatever its strobes, and only the
       word address and ``last`` are free. The average stays a rate, because release frees one
       slot a cycle while the response queue may send three vectors back to back.
     - interface text
   * - RS-9
     - Checked without a fault: the corrected figures (C = 103, G = 119, 319, 5,108 and 5,204
       cycles, 49 of 64 slots, seven vectors), deadline values outside their limits, the mask
       at release and in shift, a cycle with nothing outstanding that never comes, and the
       copies after a core reset.
     - none
     - 
     - 
   * - TV-0
     - After a core reset the die's ``TRFC`` (63) is written while a refresh of subarray s
       runs under the reset value 20 from edge t. The running refresh kept 20, and a read
       offered after the write response reached s at t + 27. The same after a csr reset, and
       for ``TRC`` raised from 12 to 31 nine cycles after an access (reached at + 12).
     - blocking
     - Every running row-cycle and gap timer moves by the change of its value when the core
       takes it, at both levels and at matching points. A raised ``TRFC`` lengthens running
       refreshes.
     - tests/ports timing_raise (fails before the mend at t + 27 and u + 12), timing_changes
   * - TV-1
     - After a fall of ``TRC`` the partition's moved timer stopped at 0 and ended the row
       cycle at c + 5, against the c + 7 that both levels document.
     - serious
     - A moved access timer stops at 3, where the top's stops at 0.
     - no project test: the top sends no command in those two cycles, so only the
       partition's own ports show it (the review's cycle model did)
   * - TV-2
     - Completions of refreshes that end together come one per cycle, and the interface did
       not say in which order.
     - serious
     - Interface text: each cycle reports the lowest subarray that has ended and not been
       reported.
     - partition unit testbench (two refreshes ending together), sign-off coverage runs
   * - TV-3
     - No CI test failed without the mend, and the first draft of the row-cycle case wrote
       ``TRC`` with a request outstanding.
     - serious
     - timing_raise and timing_changes run in ``make sim-ports``, a CI step. The row-cycle
       case writes ``TRC`` after every response has left.
     - make sim-ports on the RTL before and after
   * - TV-4
     - "Has not ended by q + 8" was ambiguous for a span that ends exactly at q + 8.
     - minor
     - Interface text: a span that would end at q + 8 or later is moved.
     - interface text
   * - TV-5
     - A comment and a plan sentence still described the old refresh timing.
     - minor
     - Corrected.
     - text
   * - TV-6
     - Checked without a fault: the windows q + 8, q + 7 and q + 4 at both levels, 64-byte
       blocks, the shared 16-byte timer with a lane down, several values at once, core and
       csr resets, widths of the signed sums, values below the minimum, and the plan's refresh
       bounds. A block-level random test of 1,500 rounds at three seeds gave no rule break
       and no conflict report.
     - none
     - 
     - 
   * - TF-1
     - A refresh that begins at q + 1 or q + 2 runs under the old value, so after a fall it
       kept 40 where the interface said the new 10 applied to refreshes beginning after q.
     - serious
     - Interface text: refreshes that begin at q + 3 or later run under the new value, and
       the partition section says which ``cfg_trfc`` a refresh runs under.
     - interface text (the port tests bound q only to within a few cycles)
   * - TF-2
     - Three refreshes ending at 936, 937 and 937 reported at 936, 937 and 938, which matched
       neither "at the cycle in which it ends" nor "one per cycle from that cycle".
     - serious
     - Interface text gives the arbitration: lowest ended and unreported subarray first.
     - partition unit testbench
   * - TF-3
     - A conflicting access reloads a refreshing subarray's timer with 10 under ``TRFC`` 4.
       A raise to 59 then wrapped it to 0, completion needed exactly 1, and ``done_*`` never
       came, so the top would hold the subarray for ever.
     - minor
     - A raise applies only while the timer reads no more than the value it runs under, and a
       refreshing timer at 1 or 0 completes.
     - the review's cycle model; the top sends no conflicting command
   * - TF-4
     - "A refresh runs for the largest value in force since it began" was wrong at both
       edges of the windows.
     - minor
     - The summaries are removed, and the interface gives the windows alone.
     - text
   * - TF-5
     - Not shown: the partition reports tied completions lowest subarray first, while the top
       takes turns, so that C = 103 still bounds every completion after a fall of ``TRFC``
       was neither proven nor broken. Checked without a fault: rises and falls within one
       refresh, the c + 3 window, values below 4, resets, widths, and C, G, the least
       deadline and the interval bound for a single refresh.
     - open
     - Listed in the plan and the README.
     - 
