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
