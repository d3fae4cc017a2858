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

Not run: ``make signoff`` from a clean checkout, ``make handoff`` on the 2.0 layouts, the
Gray report document and the wander record for 2.0, and ``signoff run --release``.
