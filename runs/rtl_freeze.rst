RTL freeze
==========

The RTL is frozen at commit f16239c ("Refresh bounds count the starvation guard's refreshes;
least deadline 304"), the last commit that touches ``rtl/``. From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit and in a record here.

What stood at the freeze:

* Sizing parameter S = 16 (``SUBARRAYS`` in the package), set from the trial synthesis
  (record sizing_trial): partition 20,453 cells and top 33,249 of its own at synthesis.
* Testbench, 12 runs on the RTL, all passing in about 3.3 s of simulation. The workload run
  streams 1,000 vectors per 1,000 cycles and the wander run keeps every vector within
  10,000 ps of its launching strobe, with no elastic-buffer overflow or underflow.
* Coverage at the top 99.5% of lines and 99.0% of branches, with no exclusion; at the
  partition 100% of both.
* Mutants: at the top 27 of 30 caught (17 of 20 in control logic), at the partition 30 of 30
  (16 of 20 in control logic with the channel unit test as an extra bench). The survivors and
  why no test at the ports reaches them are listed in Kinross-ETC design review, W-3.
* Unit tests of the partition, the access control (42 cases) and the top units pass; the
  Murphi models pass (``make model``).

The last RTL changes before the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 40b3595
     - exact refresh-deadline hold, random-start-safe assertions, partition core reset
       register, S = 16
     - testbench findings T-1 to T-3, the crossing check, the sizing trial
   * - 92953c7
     - starvation guard, deadline taken only when idle, register clamps
     - review of the refresh change, R3-1 to R3-7
   * - 779334a
     - control outputs known from release
     - the four-state reset check
   * - 04ef00a
     - write-buffer block mask as a loop of compares
     - mutation runs read the part-select wrongly from the synthesis front end
   * - f16239c
     - refresh bounds and least deadline count the guard's refreshes
     - conflict-table model, M-4

After the freeze, commit 6c23e63 added assertions only, for review findings RV-3, RV-4 and
RV-7: the conflict-table word against the refresh flops, the csr_block changes against the
csr_clk edges, and the elastic buffer's occupancy as the read side sees it. Two check-only
inputs reach the table controller and the elastic buffer, which synthesis removes. The
partition's synthesized netlist is byte for byte the same, and the top's layout stages found
its netlist unchanged, so neither layout was rebuilt for them.

Release 2.0
-----------

The RTL of release 2.0 is frozen at commit c349070: release 1.2's function with the changes of
1.1 and 1.2 in the sources (commit 72d6de9 and its tools commit), the clock gates of both
levels (Kinross-ETC design, Clock gating) and the partition's gated arrays packed. The buffer
recovery of release 2.0 is all in the flow, so no RTL change was needed for it. The bench's
twelve runs, the ten fault runs, the fault runs after a previous lane down, the gate behaviour
checks and the reset-value check pass on it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 858e90a
     - clock gates on 85 partition and 107 top groups; elastic-buffer words left ungated
     - release 2.0 change plan, reviews E3-1 to E3-5 and G-1 to G-6, bench finding T-6
   * - c349070
     - write buffer entries and tag queue slots declared as packed arrays
     - the sign-off's RTL reader took the unpacked form for a memory

Changes after the freeze, each with the report or the failing check that asked for it:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - response queue: one gate for each quarter of each entry (12 in place of 3); a pop moves
       an entry only where the entry above is in use after the cycle's fill
     - sign-off power of run 45: the three entry gates opened on 48% of the cycles, on every
       pop, and the 1,536 flops drew 1.1 mW of the top's 6.3 mW of flops
   * - ``sched_loaded`` cleared while ``csr_ready`` is low, that is by a csr reset
     - check-csr-reset: STATUS bit 5 read 1 after ``csr_rst_n`` alone, where the design says
       that a csr reset leaves the schedule table read as not loaded (review T-7, since
       release 1.0)
   * - reorder buffer: a gate for each slot's allocated, done and error bits (64 gates, 384
       flops)
     - sign-off power of run 48: the top's own cells at 19.99 mW against the goal of 17.0; those
       flops loaded on 1.5% of the cycles and drew 0.45 mW clocked on every one
   * - response queue: each vector's data stays in the slot that its fills wrote, a 2-bit head
       pointer moves on a pop, the data port reads the head slot through a multiplexer whose
       select is a one-hot copy of head for each quarter; the state bits still shift, so
       ``cmp_rsp_valid`` and ``cmp_rsp_error`` stay registered
     - sign-off power of run 54: the top's own cells at 18.72 mW against the goal of 17.0, the
       queue's 1,545 flops at 1.10 mW with data toggling on 0.16 of the cycles as vectors
       moved through the entries, and its 1,650 shift multiplexers at 0.42 mW; the worst setup
       path of run 56 (+57.2 ps) ran from ``cmp_rsp_ready`` through the pop into the data
   * - refresh channels: gates on the subarray states, the waiting completions, the pending
       marks and the guard history; scheduler: one gate on both pair matrices (17 gates, 624
       flops)
     - sign-off power check of run 59: the top's own cells at 17.46 mW against 17.0; these
       flops were clocked in every cycle and changed on under 3% of them, 0.76 mW
   * - refresh channels: the hold history back on the free clock
     - check-reset-known and check-reset-values on the netlist of run 64: with the hold
       history gated on a difference from the hold, the four-state simulation of the netlist
       left every channel's refresh unknown and stopped it (165 of 301 samples of each
       ``tx_cmd`` refresh valid unknown), while the RTL passed; with that gate's test enable
       tied high in a copy of the netlist the runs passed, and with the states', guard's,
       marks' or completions' gates held open instead they did not

After these, the bench's twelve runs and its three csr reset runs pass on the RTL, as do the
gate behaviour checks (30 runs, 18 groups, with the response queue's checker stated per quarter
and one for the slot state; each new checker fails on the workload run with its gate's new term
taken out) and the CSR reset check. The reference model clears its table-loaded flag on a csr reset as well.

After the response queue's change the bench's twelve runs and three csr reset runs pass on the
RTL, as do the reorder buffer's unit testbench (12,811 responses), the gate behaviour checks
(30 runs, 18 groups; the queue's checker, restated per slot, fails the resets run on an RTL
without the reset term in the enables and the workload run on one that takes slot i for entry
i) and the reset-value check on the RTL. The head pointer and its copies have no counterpart
in the reference RTL of the reset-value list, so that check does not compare them; their
assertions in the RTL (head below 3, each copy one-hot at head) hold in every run.

The gates on the refresh flags and the pair matrices have a checker each in the gate behaviour
checks (23 groups), which compares the group at every edge with its next value written out
from the specification. Each checker fails on an RTL with its enable narrowed: the states
with core reset alone, the waiting completions without ``done_held``, the pending marks
without ``mark_valid`` (each in the workload run), the guard history without the realign term
(in the order run, the only one besides mixed that exercises the guard) and the pair matrices
without entry 0. The waiting completions, pending marks and guard history are seen cleared by
a reset only in the random-start runs, since no functional reset finds them set.
