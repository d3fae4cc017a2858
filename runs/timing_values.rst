Timing values that change while row cycles and refreshes run
============================================================

Both levels were laid out again from synthesis for one functional fault: a ``TRFC`` or ``TRC``
that the core took while a refresh or row cycle ran did not reach it. This record holds the
runs, numbered on from runs/README.rst.

The fault
---------

After a core reset, and after a csr reset once the core takes the registers' values, refresh
runs under the reset ``TRFC`` of 20. ``etc_command_issue`` loaded a subarray's timer with the
refresh time on the edge that put the refresh on ``tx_cmd`` and then only counted it down, and
the top's in-flight timers and ``TRRD`` gaps did the same with their values. So software that
wrote the die's ``TRFC`` of 63 right after start-up got its first reads of a subarray 27 cycles
after a refresh of it had begun, in every trial, and a ``TRC`` raised from 12 to 31 nine cycles
after an access let the next access through 12 cycles after it.

Port test timing_raise (``make sim-ports``) runs that start-up after a core reset and after a
csr reset, and timing_changes writes random rises and falls between bursts. On 02db5bd:

::

    timing_raise: 16 refresh cases, first access after the refresh at t + 27 to t + 48,
      8 row cycle cases, read after the write at u + 12 to u + 15
    FAIL timing_raise: 106 rule violations
    timing_changes: violations of TRC 5, TRRD 0, TRFC 9

The mend, in four commits
-------------------------

* 24cbdd4: every running timer moves by the signed change of its value when the core takes
  it. The top's row-cycle timers run four cycles ahead of ``tx_cmd``, so the partition delays
  ``cfg_trc`` by three cycles and moves only access timers of 4 or more, which are those whose
  top timer still holds the subarray. A 64-byte block's timer takes only the change of
  ``TRC``. The locked testbench's twelve runs and the five port tests passed.
* d6bbf1f: the review of the mend (doc/design_review.rst, TV-1) showed that after a fall of
  ``TRC`` the partition's timer stopped at 0 and ended the row cycle two cycles before the
  top. It now stops at 3, where the top's stops at 0.
* 3b88027: run 76 (below) failed the partition's unit testbench, which expects a fall of
  ``TRFC`` to leave a running refresh alone. Each refresh timer now keeps the value it runs
  under and takes only a rise above it.
* 47736bb: the review of that rule (TF-3) showed that a conflicting access, which the top
  never sends, could reload a refreshing timer above its value, and a raise then wrapped it
  to 0 with no completion ever. A raise now applies only while the timer is within its value,
  and a refreshing timer at 0 or 1 completes.

On 47736bb all seven port tests pass, the locked testbench's twelve runs pass, and the
partition's unit testbench passes at seeds 1 to 4:

::

    timing_raise: 16 refresh cases, first access after the refresh at t + 70 to t + 224,
      8 row cycle cases judged, read after the write at u + 31 to u + 34, 0 below the raised value
    timing_raise: 8 fall cases, first access after the refresh at t + 70 to t + 84
    timing_changes: 7176 accesses and 4954 refreshes judged, 136 spans lengthened, 94 shortened,
      81 of them row cycles, 169 refreshes kept through a fall of TRFC, 0 violations

Two copies of the RTL were seen to fail the new tests: one whose partition takes a new ``TRC``
without its delay (conflict reports in timing_changes), and one in which a fall of ``TRFC``
shortens running refreshes (reads at t + 17 to t + 42 in timing_raise).

Runs 74 to 78: layouts on the first commits
-------------------------------------------

Run 74 (partition) and run 75 (top) were the flow from synthesis on 24cbdd4: partition +65.1 ps
and +12.5 ps at its final stage, top +83.3 ps and +10.8 ps. Run 76, the partition's sign-off on
run 74, failed coverage:

::

    ERROR coverage     1 of 2 items passed
        error run: run verilator+seed+1 of etc_channel_unit_tb does not pass: BENCH FAIL 1
        errors, after: ERROR at cycle 5137: refreshes ending together were not reported lowest
        subarray first in two cycles

The unit testbench lowers ``TRFC`` from 20 to 4 while a refresh of subarray 9 runs, starts a
refresh of subarray 5 a cycle later, and expects both to end together. Under the signed change
the first one ended at the fall. The run was stopped, and 3b88027 followed. Run 77 (partition on
d6bbf1f) and run 78 (partition on 3b88027, with the top started on it) were overtaken by the
next commit before sign-off.

Runs 79 to 94: the layouts that sign off
----------------------------------------

Run 79 is the partition and run 80 the top, from synthesis on 47736bb. The partition grows by
the three-cycle delay of ``cfg_trc``, the signed timer arithmetic and a 6-bit value kept for each
refresh timer.

Run 81, the partition's sign-off on run 79 (``signoff run --record``):

::

    SIGNOFF PASS etc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, faults, record
    power_mw=6.5795 setup_slack_ns=0.072383 hold_slack_ns=0.010919

Mutants score 86.7% (control 85.0%).

Run 82, the top's sign-off on run 80, failed LVS on shorts that detailed routing had left:

::

    FAIL  lvs          6 of 7 items passed
        fail shorts: 35 shorts: cmp_rsp_rdata[336] to net20202, cmp_rsp_rdata[361] to
        net20175, net17057 to net25678, net16875 to net28897, _07958_ to _17811_ and 30 more

The route stage's two router calls had ended at 39 markers, 36 of them M6 shorts spread over
the whole width of the conflict tables of channels 1 and 2 (x 122.7 to 129.7 and 226.8 to
233.8 um, y 116 to 149 um), and the router named wires over those blocks as the cause. The
first pass had 1,709 M6 shorts of 6,298 markers. Run 70 had routed the same floorplan clean,
so the margin over the tables was small. A rip-up and reroute of the 75 nets in the markers, on
run 80's routed database, swung between 38 and 144 markers and was stopped. Wires that cross
an SRAM have only M5 to M7, and the nets to its edge pins drop through M5 and M6 there, so
global routing now takes 40% less of M5 and M6 over every SRAM (commit ff2cb9c). Run 83, the
route stage from run 80's clock-tree database with that change, closed in its first call (5,511
markers at the first pass, 0 after seven), and run 84 is that stage and the final one through
make.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (runs 46 and 70)
     - Runs 79 and 93
   * - Partition cells at synthesis, placed, routed
     - 14,562, 16,120, 17,942
     - 15,961, 17,548, 19,561
   * - Partition placed utilization
     - 49.86%
     - 52.85%
   * - Top cells at synthesis, placed, routed
     - 30,573, 41,015, 46,716
     - 31,330, 41,763, 47,037
   * - All levels, placed and routed (targets 118,000 and 130,000)
     - 105,495 and 118,484
     - 111,955 and 125,281

Run 84's top had 51,037 cells after routing, 11,111 of them timing and design-rule repair
against 6,508 in run 70; run 93's has 7,064 (runs 85 to 93 below).

Run 85, the top's sign-off on run 84, passed every check but the power goal:

::

    FAIL  goals        5 of 6 items passed
        fail own_power_mw: 17.123 (at most 17)
    power_mw=144.69 setup_slack_ns=0.061036 hold_slack_ns=0.01058

Of the top's own 17.12 mW, 2.35 mW went to 9,758 repair buffers and the combinational cells
drew 0.73 mW more than in run 72. The placement stage's setup repair had left 21 ends up to
64 ps short after sizing (the worst at slice 0's reassembly SRAM read enable), and its buffer
phase then inserted 4,565 buffers over the whole top, against 1,203 in run 70.

* Run 87: power recovery after the route stage's repair (``repair_timing -recover_power 100``
  above 45 ps of setup) changed no cell and added 221 hold buffers. Dropped.
* Run 88: the placement stage's setup repair limited to sizing, pin swaps, logic rebuilding and
  Vt swaps. Rebuilding closed the 21 ends (+59.3 ps, no buffer), and the top routed with 47,037
  cells against 51,037. Its final stage read hold -1.7 ps at SS on one path, from the compute
  port's write data bit 475 into ``u_access.u_input.move_data[347]``, the next at +19.7 ps.
* Runs 89 to 92: hold repair to 16 ps in the route stage, then delay cells behind input ports
  whose hold paths read under 25 ps (411 cells) or 40 ps (814 cells) on global routes. None
  reached the path, which read over 40 ps there and -2.0 to -2.4 ps at the final stage. The
  inputs' budgets count from the registers' mean clock arrival, which moves again once the
  clock nets are routed and extracted, and the capture register's clock comes 60 ps after the
  mean at SS. These changes were dropped.
* Run 93: the route stage extracts its routed die after writing it and lists each port buffer
  that starts a hold path under 5 ps, and the final stage swaps those to their RVT twins, which
  share footprint and pins (commit c34c523). One buffer (``input13835``, BUFx16f from SLVT to
  RVT) covers both paths, and the final stage reads +73.4 ps setup and +4.3 ps hold (FF; +10.5 ps
  at SS), with 47,037 cells and 50 delay cells at SRAM inputs.

Run 94, the top's sign-off on run 93 (``signoff run --record``), started after run 81 had
ended:

::

    SIGNOFF PASS kinross_etc: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
    record
    power_mw=144.44 own_power_mw=16.917 setup_slack_ns=0.070518 hold_slack_ns=0.005183

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 72 (before)
     - Run 85 (run 84)
     - Run 94 (run 93)
   * - Setup at SS, func
     - +70.3 ps
     - +61.0 ps
     - +70.5 ps
   * - Hold, worst corner
     - +6.7 ps (SS)
     - +10.6 ps
     - +5.2 ps (FF; SS +12.1 ps)
   * - Shift setup and hold
     - +80.1 ps, +10.4 ps
     - 
     - +79.2 ps, +8.3 ps
   * - Own-cell power on the workload (goal 17.0 mW)
     - 16.77 mW
     - 17.12 mW
     - 16.92 mW
   * - Block power
     - 142.9 mW
     - 144.7 mW
     - 144.4 mW
   * - Static drop
     - 1.61%
     - 
     - 1.61%
   * - ``clock_skew_ns``
     - 225.4 ps
     - 
     - 260.0 ps
   * - Mutants, all and control
     - 86.7% and 90.0%
     - 
     - 86.7% and 80.0%

The top's survivors are 12, 13, 23 and 24, as in run 72, and 91, 96, 103 and 108 among the
control mutants. The port tests fail on 12, 24 and 96, and timing_raise fails on copies of the
RTL with 91's and 108's change made on all four channels (13 violations each); 13, 23 and 103
have no effect at the block's ports. In the partition's draw (run 81) timing_raise fails on 105
and 14 (subarray 12's raise stuck at 0, the TRFC clamp removed), and 13, 16, 27, 102 and 103
have no effect at the block's ports.

``make handoff`` passed its six steps on runs 79 and 84 (run 86) and again on runs 79 and 93
(run 96): abstracts against the GDS with no mismatch, and 68 and 96 port checks of the Liberty
views against flat timing with no miss.

Own checks
----------

``make checks`` on runs 79 and 93 (run 95) passes all eight checks:

::

    check  corner  WNS ps  failing  through pins  inside partitions
    setup  SS      69.4    0        90.3          69.4
    hold   FF      3.2     0        28.7          12.7
    core_clk  SS  every register  22805  insertion 403.4  skew 53.8
    rx_clkN   SS  capture flops   145    insertion 145.4 at most  skew 8.0
    Gray buses at SS: at most 300.4 ps, spread at most 56.1 ps; stop flags 277.5 ps
    checks: 8 passed, 0 failed

The placed partition's utilization, 52.85%, stays in signoff/pending.

Peak reads without a schedule table
-----------------------------------

The plan and README gave 0.89 to 0.93 vectors per cycle for consecutive 16-byte reads once the
channels' refreshes have drifted apart, from five draws of the drift bench. The drift bench
was run for 26 more draws (seeds 101 to 126, each round's channel drawn at random with
repeats, a random lane reset), on 47736bb:

::

    responded per cycle 0.814 to 0.960, accepted 0.821 to 0.965
    lowest: orders 3122 (0.814), 1310 (0.816), 2021 (0.818); highest: 3012 (0.960),
    1203 (0.959), 3313 (0.958)
    nearest refreshes of one subarray on two channels 16 to 400 cycles apart

Four of the draws give the same figures on 02db5bd, so the change of this record does not move
them. The plan and README now give 0.81 to 0.96.

Not run
-------

The port tests run on the RTL only; the sign-off's equivalence check proves both final
netlists equal to that RTL. A fall of ``TRC`` that ends a row cycle at c + 7 at the partition's
own ports (TV-1) and a conflicting access into a refresh (TF-3) have no test in the project,
because the top never sends those commands. Whether C = 103 bounds every completion after a
fall of ``TRFC`` (TF-5) is not shown.
