Release 2.0: clock gating and buffer recovery
=============================================

Release 2.0 implements both levels again from synthesis with release 1.2's function, the
partition's outline, the top's outline, ports, layers and grid, clock gates on the register
groups that load under one enable, and the repair and hold buffers worked at their causes.
This record holds the runs that decided the change, numbered on from runs/README.rst.

Baseline
--------

The 1.1 and 1.2 patches were applied to ``rtl``, ``tb``, ``tests`` and ``model`` (commit
72d6de9), and the lock of release 1.2's testbench then passed (``signoff lock``: 14 files).
CI on a clean checkout of commit 5b7c684 passed every step in 773 s before any design change:

::

    ci-flow-top passed 309 s lane flow
    ci-function-etc_channel passed 529 s lane partition
    ci-function-kinross_etc passed 722 s lane top
    ci: 11 passed, 0 failed

Run 39: the top's placement buffers
-----------------------------------

On release 1.2's function the placed top had 11,322 ``rebuffer`` cells. Traced back to their
drivers, 4,923 nets carried exactly one and 5,767 sat on nets that span less than 20 um, so
they were not long-wire repair. They came from timing-driven placement, which buffers while the
cells still overlap (overflow 0.33) and against the unbuffered netlist's timing (1.9 ns short
at the floorplan), and keeps them. Synthesis settings did not move them: buffer trees built
in synthesis gave 11,637, and register copies 11,595 (no register could be copied without a
reset). Timing-driven settings of placement gave 11,367 and 11,410.

The fix removes those buffers once the placement is spread and lets repair work from the
placed drivers and loads (flow/kinross_etc/place.tcl):

.. list-table::
   :header-rows: 1

   * - Placed top, release 1.2 function
     - Cells
     - Repair cells
     - Setup at SS
   * - as released
     - 49,712
     - 11,515
     - +35.1 ps
   * - placement buffers rebuilt
     - 48,205
     - 10,008
     - +63.8 ps

Run 40: hold padding with delay cells
-------------------------------------

Hold repair may take the kit's HB delay cells, which give about 34 to 40 ps at FF against
13 to 15 ps for the smallest buffer, for about the same area. They stay barred from every
other step. On release 1.2's function the partition's tree stage inserted 449 hold cells
where it inserted 858. The read data's padding (E3-3) shrinks this way only: on the gated
partition 394 cells pad the capture flops' inputs, against about 980 in release 1.2.

Runs 41 and 42: the gated partition
-----------------------------------

Synthesis of the gated partition gives 14,562 cells (20,525 in release 1.2), 85 clock gates
and 188 flops that keep an enable. The first routed layout (run 41) had 2,818 hold cells, 1,963
of them on the scan links between write-buffer entries: the chain ran by location through
flops behind 16 different gates. The chains now run through one clock branch at a time, and
the second layout (run 42) has 660 hold cells. The outline stays at release 1.2's 312 rows,
so utilization after placement is 49.8% where the outline was sized for 58%.

The elastic-buffer words were gated at first and then left free (review T-6). The sign-off's
simulator, after a strobe edge that the locked bench issues with a zero delay, updated the
capture register before it evaluated the gated clock, and the ``sparse`` run returned four
quarters with another beat's data.

The first top trial on the gated RTL found the schedule table's clock hung on a ``csr_clk``
leaf behind a clock gate, because the flow took the nearest register leaf for each SRAM. Its
write data then missed hold by 327 ps. Only leaves whose buffers lead back to the port are
taken now.

Cells by class
--------------

Routed layouts of runs 42 and 43, without taps, fillers and macros (scripts/cell_classes.py):

.. list-table::
   :header-rows: 1

   * - Class
     - Partition 1.2
     - Partition 2.0
     - Top 1.2
     - Top 2.0
     - All levels 1.2
     - All levels 2.0
   * - logic from synthesis
     - 20,282
     - 14,403
     - 33,349
     - 32,429
     - 114,477
     - 90,041
   * - port buffers
     - 665
     - 665
     - 2,985
     - 3,082
     - 5,645
     - 5,742
   * - repair
     - 1,078
     - 883
     - 13,176
     - 10,899
     - 17,488
     - 14,431
   * - hold
     - 1,332
     - 660
     - 4,779
     - 5,439
     - 10,107
     - 8,079
   * - clock trees
     - 260
     - 465
     - 397
     - 684
     - 1,437
     - 2,544
   * - total routed
     - 23,868
     - 17,333
     - 56,574
     - 54,421
     - 152,046
     - 123,753
   * - total placed
     - 22,326
     - 16,120
     - 50,311
     - 47,602
     - 139,615
     - 112,082

The top's hold cells rose by 660. The broadcast's west stage still takes 1,521, the SRAM inputs
about 1,870 behind repair buffers, and the gated input-stage write data 683 that it did not
need before: its clock now comes behind a gate, later than the port's budget and the
launching registers.

Run 44: sign-off of the gated partition
---------------------------------------

``signoff run signoff/etc_channel.toml --record`` on the layout of run 42: every check passes
but the shift-mode hold and two of the four release 2.0 goals, which stand in signoff/pending,
so the verdict is not a pass.

::

    fail hold/shift/FF: -0.004608 ns (at least 0), u_lane_state.rx_release[1]$_DFF_P_/QN to
      u_lane_state.u_write_side_reset.stage1$_DFF_P_/D; 4 of 11312 endpoints miss
    fail setup_slack_ns: 0.031866 (at least 0.0532)
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed (lines and branches 100.0%)

.. list-table::
   :header-rows: 1

   * - Partition figure
     - Release 1.2
     - Release 2.0 (run 44)
   * - power on the workload
     - 11.48 mW
     - 6.11 mW
   * - clock, sequential, combinational
     - 3.00, 7.04, 1.43 mW
     - 1.85, 3.27, 0.99 mW
   * - setup at SS
     - +63.2 ps
     - +31.9 ps
   * - hold at FF, functional and shift
     - +11.9 ps
     - +9.2 ps and -4.6 ps
   * - cells synthesized, placed, routed
     - 20,525, 22,326, 23,868
     - 14,562, 16,120, 17,333

The shift-mode miss is on the release of the write side into its core-side reset
synchronizer. The layout repairs hold in the functional mode with the scan pins free, where
this crossing is not timed, and release 1.2 met it by chance. An ECO stage on the routed
partition that pads those four endpoints is the next step. The setup margin is lost on the
``cfg_trfc`` port into ``refresh_time``: the port budget counts from the registers' mean clock
arrival, and the gated groups' clocks, later by their gate, move that mean.

Run 45: sign-off of the gated top
---------------------------------

``signoff run signoff/kinross_etc.toml --record`` on the layout of run 43, with the partition
of run 42. Every check passes but three, which stand in signoff/pending:

::

    fail port_buffers: 36 ports meet logic with no buffer or pad between: cmp_req_wdata[133], ...
    fail etc_channel: no run of its own has judged this GDS
    fail own_power_mw: 19.843 (at most 17)
    fail setup_slack_ns: 0.038109 (at least 0.0414)
    PASS  drc, lvs, ir (1.91%), gatesim 24 of 24, mutants, coverage

.. list-table::
   :header-rows: 1

   * - Top figure
     - Release 1.2
     - Release 2.0 (run 45)
   * - block power on the workload
     - 172.7 mW
     - 121.1 mW (target 150)
   * - top's own cells (power less macros)
     - 25.5 mW
     - 19.8 mW (target 17.0)
   * - clock, sequential, combinational
     - 4.66, 10.24, 10.62 mW
     - 3.69, 6.31, 9.85 mW
   * - setup at SS, hold at FF
     - +51.4 ps, +10.3 ps
     - +38.1 ps, +9.7 ps
   * - static IR drop
     - 2.10%
     - 1.91%

The own checks on these layouts (``make checks``) pass but the partition's utilization, which
is listed: flat setup +30.8 ps and hold +7.4 ps (release 1.2: +44.6 and +10.3, so the flat
setup margin is 3.8 ps short of its goal), ``core_clk`` 389.6 ps insertion and 48.0 ps skew
over 22,313 registers, each ``rx_clk`` 157.9 ps and 10.6 ps, the eight Gray buses at most
217.1 ps with a spread of at most 68.1 ps, the scan shift through all 16 chains, the
four-state reset and the reset values on the RTL and both netlists.

The port buffers were lost to the setup repair that run 39 added at placement. A placement
trial on the gated top with that repair told to remove no buffers left one input without a
buffer, where the sign-off run found 36; it was not routed. The top's own power misses by
2.8 mW. Its combinational power is still 9.85 mW, most of it the broadcast bus's repeaters,
which carry data in every cycle, and the repair and hold buffers of the band; the response
queue's 1,536 flops keep a multiplexer behind their three gates, because each quarter loads on
its own, and twelve gates would remove it.

CI on a clean checkout of commit 55adb7e passed every step in 966 s with a sign-off run
sharing the machine:

::

    ci-flow-top passed 501 s lane flow
    ci-function-etc_channel passed 658 s lane partition
    ci-function-kinross_etc passed 840 s lane top
    ci: 11 passed, 0 failed


Run 46: the partition's flow times the shift mode
-------------------------------------------------

The partition's layout flow now times sign-off's two modes in one session, as the top's does:
the functional mode with the scan pins free, and the shift mode with them held, in which
``core_clk`` and ``rx_clk`` are timed together, so that hold repair sees the crossing that
missed in run 44. Setup is repaired to 65 ps after the tree and 60 ps on global routes, above
the goal of 53.2 ps, where the repair had stopped at 10 and 5 ps. The worst path of run 44,
``cfg_trfc`` into ``refresh_time``, had two hold buffers that were 25 ps more than hold needed.

``signoff run --only timing,goals,electrical,clocks`` on the layout of run 46:

::

    setup_slack_func_SS_ns 0.070942    hold_slack_func_FF_ns 0.009822
    setup_slack_shift_SS_ns 0.452824   hold_slack_shift_FF_ns 0.009822
    PASS  slack        30 of 31 items passed (the 31st: the shift-hold row in signoff/pending,
                       which nothing fails under any more)

The partition has 17,942 cells after routing (run 42: 17,333): 1,015 repair buffers (was 719)
and 1,128 hold buffers (was 660), the shift mode's hold repair among them.

Runs 47 and 48: the top's port buffers
--------------------------------------

Run 47 moved ``set_opt_config -keep_port_buffers`` ahead of ``repair_design``, and 70 inputs
still reached logic without a buffer after placement. The cause was the order of the placement
steps: ``buffer_ports`` passes over an input whose net already drives one buffer, and the
placement buffers that timing-driven placement had put there were removed after it, taking the
port's only buffer with them. Run 48 removes the placement buffers first: 1,715 input buffers
are inserted (run 45: 1,277) and the flow counts no input without one. The top's setup repair
now aims at 45 ps after the tree and 40 ps on global routes (goal 41.4 ps).

``signoff run --only power,timing,electrical,clocks,goals`` on the layout of run 48 (with the
response-queue change of commit 65fbfd0): the port-buffer item passes, every slack item passes,
and the top's own power reads 19.99 mW. The response queue's gates opened on 33% of the cycles
(run 45: 48%), but its flops' power fell only from 1.114 to 1.086 mW, since their data toggles
doubled as vectors still move down the shifting queue (doc/plan.rst, Clock gating).

Runs 49 and 50: the broadcast's first hop, the reorder slot gates
-----------------------------------------------------------------

In run 48 each broadcast bit ran from the west flop through a repair buffer (BUFx2) into an
INVx11 that drives the first hop, on a path with 530 ps of slack at SS: repair had sized the
hop's INVx4 up, and the west flop could not drive the larger inverter. Run 49 (a build of its
own) keeps the 513 hop drivers at the floorplan's size: 1,267 fewer cells at the top, and the
power script of sign-off run on the flow's own extraction read 19.83 mW against 20.33 mW for
run 48 on the same terms (-0.50 mW; the activity of run 48's simulation, with 7,566 pins of
run 49 left at the default).

Run 50 adds the reorder slot-state gates (commit eecceda) to run 49's flow: the top has
52,339 cells after routing (run 45: 54,421), of which 10,074 repair, 4,673 hold and 3,513 port
buffers, 863 clock tree cells and 1,539 broadcast repeaters. All levels: 110,642 cells placed
and 124,107 routed without taps, fillers and macros (targets 118,000 and 130,000).

``make checks`` on runs 46 and 50 (all 7 checks pass, the partition's utilization listed):

::

    setup  SS      78.5    0.0     0        86.8          78.5               >= 0   yes
    hold   FF      6.2     0.0     0        36.4          12.2               >= 0   yes
    core_clk  SS      every register               22313  390.3         53.7     600 / 100  yes
    u_channel0 write pointer, rx_clk0 to core_clk  SS      5     286.1         212.4         73.7       640 / 120  yes

The CSR reset check passes on the RTL and both netlists of run 50 (22 reads, none wrong).

The partition's sign-off (run 51, ``--record``) on the layout of run 46 passes every check:
SIGNOFF PASS etc_channel, 27 checks, with 6.20 mW on the workload, setup +70.9 ps at SS and
hold +9.8 ps at FF in both modes.

A sign-off run of the top on run 50's layout was stopped after 29 minutes, once it had found
the one failing item: every check that had ended passed (slack 36 of 36, port buffers, lvs,
gatesim 24 of 24, bench, coverage, power) but the static drop on VDD, 2.73% against 2.5%, in
the row right under reassembly slices 4 and 5 (x = 237.0 um, y = 121.77 um). The core's M5
straps stop at the SRAMs' grid halo, so the rails of the two rows under each SRAM have no via
up over its width, as the grid generator warns (PDN-0257), and the repair and hold buffers that
run 50 put in that row drew 19.1 mV along 26 um of M1 and M2 rail. Release 1.2's worst VDD
point was the same place (2.10%). Its power figure, the best of release 2.0 for the top's own
cells, is 18.54 mW: the broadcast 6.86 mW of it (repeaters 2.96, flops and their drivers 2.96,
hold, port buffers and its clock leaves 0.95), port buffers 1.52 mW, clock trees 3.41 mW.

Runs 52 to 54: no cells under the SRAMs, the top's sign-off
-----------------------------------------------------------

Run 52 keeps the two rows under each SRAM free of cells over its width, between the taps and
end caps that stand there (15 hard blockages, about 60 um² in all). A sign-off run on it was
stopped at the first failing item: two n-well islands with no tap (lvs, wells), in the gaps
between blocked rows, because the fillers kept out of the blockages too. Run 53 removes the
blockages after detailed routing, before the fillers, so the routing of run 52 stands and only
the fillers differ. The top has 52,466 cells after routing; the flow's drop estimate reads
1.86% on VDD.

``signoff run signoff/kinross_etc.toml --record`` on run 53 with the partition of run 46
(run 54):

::

    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed        (VDD 1.61%, VSS 1.51%)
    PASS  slack        36 of 36 items passed      (setup +85.7 ps, hold +10.8 ps)
    PASS  levels       1 of 1 items passed
    OPEN  goals        5 of 6 items passed
            fail own_power_mw: 18.718 (at most 17) [open: ...]
    SIGNOFF OPEN kinross_etc (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Top figure
     - Release 1.2
     - Run 45
     - Run 54
   * - block power on the workload (goal 150 mW)
     - 172.7 mW
     - 121.1 mW (partitions not counted: levels had failed)
     - 144.8 mW (partitions 4 x 6.20 mW)
   * - top's own cells (goal 17.0 mW)
     - 25.5 mW
     - 19.84 mW
     - 18.72 mW
   * - clock, sequential, combinational
     - 4.66, 10.24, 10.62 mW
     - 3.69, 6.31, 9.85 mW
     - 3.60, 6.03, 9.09 mW
   * - setup at SS, hold at FF (goals +41.4, +0.3 ps)
     - +51.4 ps, +10.3 ps
     - +38.1 ps, +9.7 ps
     - +85.7 ps, +10.8 ps
   * - static IR drop, VDD
     - 2.10%
     - 1.91%
     - 1.61%
   * - cells after routing
     - 56,574
     - 54,421
     - 52,466

The own power stays open after three attempts: the clock gates of release 2.0 (run 45, 19.84
mW), the response queue's quarter gates (run 48, 19.99 mW) and the broadcast's first-hop
drivers with the reorder slot gates (run 50, 18.54 mW, the best; run 53 reads 18.72 mW, its
placement moved by the keep-outs). The weight broadcast takes 6.9 mW: the workload changes its
512 bits at random every cycle and the locked bench compares them every cycle, so its 1,026
flops are clocked and its wires switch in every cycle. ``make checks`` on run 53 passes all 8
checks, and ``make handoff`` on it passes all six steps.

Run 55: make signoff from a clean checkout
------------------------------------------

A clean checkout of commit 5e74aa3 (later commits change documents only), with an empty build
folder, ran ``make signoff FLOW_THREADS=8 CHECK_THREADS=12`` uninterrupted in 77 minutes. Both
rebuilt final DEFs have the same checksums as the working build's (runs 46 and 53).

::

    etc_channel SIGNOFF PASS etc_channel: 27 passed; not applicable: lock, frozen, macros,
      antenna, rebuilt, levels, faults
    kinross_etc SIGNOFF OPEN kinross_etc (not signed off): 28 passed; open: goals; not
      applicable: lock, frozen, antenna, rebuilt, faults
    checks PASS    (8 passed, 0 failed)

The record check passes at both levels (64 and 65 figures within their bounds of runs 51 and
54). The lock is not applicable from a checkout outside the project's folder; it passed in runs
51 and 54. ``make signoff`` ends with an error, since the top is open rather than passed.

CI on a clean checkout of commit f8da65c with an empty HOME passed every step in 852 s on an
otherwise idle machine:

::

    ci-flow-top passed 426 s lane flow
    ci-early-kinross_etc passed 203 s lane flow
    ci-function-etc_channel passed 674 s lane partition
    ci-function-kinross_etc passed 823 s lane top
    ci: 11 passed, 0 failed

``signoff run --release`` was not run: a goal stays open, so the release bars cannot pass.

Runs 56 to 61: the top's own power, fourth attempt
---------------------------------------------------

Run 54's power by cell class and register group showed two causes that the first three
attempts left alone. The broadcast's hops were cut at every channel: 1,539 repeaters drew
0.73 mW of internal power and their inputs added to the wires' 2.97 mW, on a path with over
500 ps of slack. The response queue's 1,545 flops drew 1.10 mW, with data toggling on 0.16 of
the cycles as vectors moved down the entries, and its 1,650 shift multiplexers 0.42 mW. Its
worst setup path (+57.2 ps in run 56) also ran from ``cmp_rsp_ready`` through the pop into the
data.

Fixes, each judged by the sign-off's power check (``--only power``) on a layout of the top:

- One repeater a bit, in the middle channel (floorplan). Each hop is about 178 um of M6, with
  156 to 180 ps of slew at SS at the far end (280 ps allowed in the flow). A single hop of
  357 um would exceed the Liberty limit of 320 ps, so one repeater is the least.
- Response queue data written once into its slot and read through a multiplexer (RTL, review
  rows Q-1 to Q-10). With one select net for all 1,536 multiplexer inputs, its buffers drew
  about 0.5 mW (run 57), so each quarter has a one-hot copy of head of its own (run 59).
- The tree's buffers in RVT instead of LVT (runs 58 and 60), which a swap of the cells in the
  timer on run 54 put at 0.15 mW.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Threads
     - Own power
     - Clock trees
     - Setup, hold (final stage)
     - Cells
   * - 54
     - release 2.0 as signed off
     - 8
     - 18.72 mW
     - 3.60 mW
     - +83.8 ps, +11.1 ps
     - 52,466
   * - 56
     - one repeater a bit
     - 8
     - 18.09 mW on the flow's parasitics (run 53 there: 19.08)
     -
     - +57.2 ps, +5.2 ps
     - 53,106
   * - 57
     - and queue slots, binary head select
     - 8
     - 18.06 mW
     - 3.69 mW
     - +74.9 ps, +7.7 ps
     - 50,676
   * - 58
     - run 57 with RVT tree buffers
     - 6
     - 17.55 mW
     - 3.32 mW
     - +41.3 ps, +10.9 ps
     - 50,790
   * - 59
     - and one-hot head copies, LVT tree
     - 6
     - 17.46 mW
     - 3.39 mW
     - +61.9 ps, +9.7 ps
     - 49,218
   * - 60
     - run 59 with RVT tree buffers
     - 6
     - 17.91 mW
     - 3.69 mW
     - +66.5 ps, +2.2 ps
     - 50,961

The repeaters took 0.64 mW off the broadcast (4.79 to 4.14 mW, runs 54 and 57). The queue with
its multiplexer and select buffers drew 2.70 mW in run 57 against 2.89 mW in run 54, and 2.43
mW with the one-hot copies in run 59 (its cells and the cells that drive only ports). The RVT trees gave no gain of their own: the tree's
power moves by 0.4 mW from one placement to the next (BUFx8 leaves in run 60 where run 59 has
BUFx4), and run 60 lost 7.5 ps of hold, so the trees stay LVT. Run 61 (run 60's flow with
clusters of 32 sinks) ended at -11.4 ps of hold at FF after extraction and was not measured.
Runs 58 to 61 ran at six threads beside other work; the release's layout is built again at
eight (run 62). In these runs ``power_mw`` lacks the partitions, whose sign-off was not in
the experiment's build folder; the own power, ``power_mw`` less ``macro_power_mw``, does not
depend on it.

Run 62 rebuilt run 59's design in the working build at eight threads; its final DEF has the
same checksum as run 59's, so the layouts do not depend on the thread count here.

At 17.46 mW the largest part left that a design change could take was in the refresh
channels' and the scheduler's flags, states and pair bits: 688 flops clocked in every cycle
and changing on under 3% of them, 0.83 mW in run 59. They load bit by bit, so no load enable
covers a group. Run 63 gates them on conditions under which some bit of the group can change
(review rows FG-1 to FG-16, Kinross-ETC design, Clock gating): 21 gates, each closing only
where the next value equals the present one.

Run 64 rebuilt run 63 at eight threads (the same DEF), and ``make checks`` on it failed two
checks on the netlist: in the four-state simulation every channel's ``tx_cmd`` refresh valid
was unknown in 165 of 301 samples after reset, and the bench's runs on the netlist saw no
refresh for 513 cycles. The RTL passed every check. Copies of the netlist with the test enable
of one group of new gates tied high located it: with the four hold-history gates open the runs
passed, with the state, guard, mark or completion gates open instead they failed as before.
The hold history goes back on the free clock (review T-8), which leaves 17 gates over 624
flops (run 65).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Threads
     - Own power
     - Clock trees
     - Sequential
     - Setup, hold (final stage)
     - Cells
   * - 59
     - as above
     - 6
     - 17.46 mW
     - 3.39 mW
     - 5.62 mW
     - +61.9 ps, +9.7 ps
     - 49,218
   * - 63
     - and gates on the refresh flags and pair matrices
     - 6
     - 16.88 mW
     - 3.19 mW
     - 5.00 mW
     - +78.0 ps, +6.2 ps
     - 49,983

Run 65 is that design built from the commit in the working build at eight threads. The
sign-off's power check on it reads 16.77 mW for the top's own cells (clock trees 3.14 mW,
sequential 5.06 mW, combinational 8.57 mW) and 142.9 mW for the block. ``make checks`` on it
passes all eight checks: flat timing +51.9 ps at SS and +10.6 ps at FF, ``core_clk`` 412.9 ps
of insertion and 55.1 ps of skew over 22,327 registers, the Gray buses as before, and the
reset checks on the RTL and both netlists. The gate checks pass 30 of 30 runs (23 groups),
and ``make handoff`` passes its six steps.

Run 66, ``signoff run --record`` on run 65, passed 27 checks and failed two; it wrote its 63
figures into runs/signoff.csv all the same:

::

    SIGNOFF FAIL kinross_etc (not signed off): 27 passed; failed: levels, goals
    levels  etc_channel build/signoff/etc_channel-full/report.json says PASS, but changed
            since: rtl/top/etc_access_scheduler.sv, rtl/top/etc_refresh_channel.sv,
            rtl/top/etc_response_queue.sv
    goals   own_power_mw 16.769 (at most 17)
    goals   pending/own_power_mw nothing fails under the pending row ...: remove the row

The partition's run covers the whole block's bench, so its record goes stale with the top's
RTL; and the goal met leaves its pending row with nothing to cover. The row goes, and the
partition is signed off again (run 67) before the top (run 68). Run 66's figures: setup
+51.0 ps at SS, hold +11.3 ps at FF, shift +90.6 ps and +11.3 ps, static drop 1.61%,
``clock_skew_ns`` 225.9 ps; DRC, LVS, gate-level simulation, equivalence, mutants and
coverage pass.

Run 67 signed the partition off again on the same GDS: SIGNOFF PASS etc_channel, 27 checks,
with the same 62 figures as run 51 (6.20 mW, setup +70.9 ps, hold +9.8 ps). Run 68, the top
again, was started 90 s after run 67 rather than after it ended, and read the partition's
sign-off folder while run 67 had emptied it:

::

    SIGNOFF FAIL kinross_etc (not signed off): 28 passed; failed: levels
    levels  etc_channel: no run of its own has judged this GDS

Every other check passed, the goals included (own power 16.77 mW, setup +51.0 ps, hold
+11.3 ps, the same figures as run 66), but its ``power_mw`` lacks the partitions (118.0 mW
against 142.9 mW), so its figures were not kept: runs/signoff.csv holds run 66's. A top
sign-off started after run 67 has ended is the one step left for SIGNOFF PASS at both levels;
it was not run in this session.

What remains is mostly activity that the workload sets: the broadcast (4.1 mW in wires and
its 1,026 flops clocked in every cycle, 0.5 mW in its trees), the port buffers (1.5 mW), the
reassembly and queue data paths (1.4 mW in repair buffers).

CI on a clean checkout of commit faaf226 with an empty HOME passed every step in 818 s:

::

    ci-function-etc_channel, ci-function-kinross_etc (795 s), ci-flow-top, ci-early-*,
    ci-floorplan-*, ci-eqcheck, model-test, ci-faults
    ci: 11 passed, 0 failed
