Cell counts by class
====================

The specification asks for about 110,000 placed instances. Synthesis gives 115,161 over all
levels on the final layouts (four partitions of 20,453 cells and the top's own 33,349), and
placement and routing add to that. This record counts every instance of both levels by class,
traces each large class to its cause, and gives the changes that run 20 took.

Counting
--------

``scripts/cell_classes.py`` reads each level's DEF at each stage that writes one, the LEFs,
and the instance names of the synthesized netlist. A cell of the netlist counts as logic
whatever its size or scan twin, since the scan stage swaps each flop under its own name. Every
other cell is classed by its LEF class (taps, fillers, decaps, macros) or by the name the
layout flow gave it: ``inputN`` and ``outputN`` for port buffers, ``weight_repeaterN``,
``rebufferN``, ``max_lengthN``, ``load_slewN`` and ``remapN`` for repair, ``holdN``,
``clkbuf_*`` and the named leaves and delays of the trees, and the scan-enable tree. A cell in
no class stops the script, as does a class sum that differs from the DEF's count. It was seen
to fail on a DEF with one renamed buffer, on a DEF whose count was raised by one, and on a DEF
older than its database.

::

    python3 scripts/cell_classes.py --stages place final

Final layouts
-------------

Runs 16 and 20, without fillers:

.. list-table::
   :header-rows: 1

   * - Class
     - ``etc_channel`` placed
     - ``etc_channel`` routed
     - ``kinross_etc`` placed
     - ``kinross_etc`` routed
     - All levels routed
   * - logic from synthesis
     - 20,391
     - 20,282
     - 33,349
     - 33,349
     - 114,477
   * - scan enable tree and scan-out drivers
     - 253
     - 251
     - 350
     - 349
     - 1,353
   * - port buffers
     - 665
     - 665
     - 2,985
     - 2,985
     - 5,645
   * - weight-bus repeaters
     -
     -
     - 1,539
     - 1,539
     - 1,539
   * - timing and design-rule repair
     - 1,017
     - 1,078
     - 12,088
     - 13,176
     - 17,488
   * - hold buffers
     -
     - 1,332
     -
     - 4,779
     - 10,107
   * - clock trees
     -
     - 260
     -
     - 397
     - 1,437
   * - total without taps and macros
     - 22,326
     - 23,868
     - 50,311
     - 56,574
     - 152,046
   * - taps and end caps
     - 938
     - 938
     - 5,832
     - 5,832
     - 9,584

Scan adds no flop: the scan stage swaps each flop for its scan twin under the same name, so
scan costs only the enable trees and the scan-out drivers.

Causes
------

- **Repair at the top (13,176).** Synthesis leaves its high-fanout nets unbuffered (2.4 to
  2.8 ns of slew on the scanned netlist against 280 ps), and timing-driven placement buffers
  them: 11,223 rebuffers at placement on the layout of run 13, most over the scheduler, the
  input queue and the response queue. Long band wires come next: each channel's 128 return
  bits climb from its partition to its reassembly slices (about 2,100 buffers), and its write
  data comes down from the input queue's ``wrq_data`` registers in the centre (about 1,500),
  which every channel's data must reach because a 64-byte vector goes to one channel.
- **Hold at the top (4,779).** The broadcast's inputs count from the reference register's
  early clock with a minimum delay of 0 and reach flops at the far west end with only the port
  buffer between; the 64x64 SRAMs whose clock leaf comes late need padding on their inputs;
  the csr flops and the stagger take the rest.
- **Hold in the partition (1,332).** About 980 pad the TSV read data into the capture flops.
  The shift mode's port budget starts every input at the strobe edge (0 ps), and the flops'
  D hold check stays in force while shifting, so the partition meets it at 0 ps and not at the
  functional 110 ps.
- **Port buffers (5,645).** Every port has a buffer at its level, the TSV ports at both.
  Sign-off asks for a buffer at each port that switches, and the partition's pins are a
  macro's pins at the top.

Changes taken in run 20
-----------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
     - Before
     - After (run 20)
   * - The bus's hops released to repair at placement, with the synthesized ``INVx1`` driving
       the first 90 um hop (301 ps slew)
     - an ``INVx4`` drives the first hop and the hop nets stay out of repair
     - 388 repair buffers in the port strip (run 13)
     - 11
   * - The broadcast's input flops clocked late at the west end
     - their leaf buffers take the clock one tree level earlier (21 leaves)
     - 2,182 hold buffers in the west strip (run 20 without this change)
     - 1,754
   * - A route-stage hold margin of 15 ps on every endpoint at the top
     - 10 ps, as at the clock-tree stage; the margin that flat timing needs lies inside the
       partitions, which keep 15 ps
     - not measured alone
     - flat hold +10.3 ps

The top's total moved from 56,352 (run 18) to 56,574, within the noise of placement, because
repair on other nets took up what these saved. Setup after routing stayed at +49 ps in the
flow and hold at +10 ps.

Not taken
---------

- Hold repair with the kit's HB delay cells, which the flow's dont-use list bars: 44% fewer
  hold buffers after the clock tree of the top in a trial, but setup fell from +38.6 to
  +5.8 ps there. Not tried further.
- TSV ports without a buffer at the top (1,296): sign-off wants a buffer at each switching
  port.
- The read data's hold padding in the partition: the shift budget is the specification's
  locked limit, and a clocked port keeps its hold check.
- Each SRAM's clock leaf chosen by arrival time: a trial one level up cured the SRAM inputs
  (413 buffers to 37) but moved 560 into the broadcast inputs.
- Scan-enable leaf nets kept from repair (672 buffers at the top): the cause was not found,
  and keeping the nets would leave the flow's view of them unrepaired.

The trials stopped after the clock-tree stage of the top; none was routed.

Release 2.0
-----------

Routed layouts of release 1.2 (runs 16 and 32, the 1.1 and 1.2 ECOs in them) against release
2.0's partition of run 46 and top of run 65, without taps, fillers and macros
(``scripts/cell_classes.py --stages place final``). The top of run 53, before the power work
of runs 56 to 65, had 46,050 cells placed and 52,466 routed (all levels 110,530 and 124,234):
run 65 has 1,026 fewer weight-bus repeaters, its response queue lost its shift multiplexers,
and its hold buffers rose by 573. The record runs/release_2_0.rst holds the runs between.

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
     - 14,412
     - 33,349
     - 30,293
     - 114,477
     - 87,941
   * - port buffers
     - 665
     - 665
     - 2,985
     - 3,513
     - 5,645
     - 6,173
   * - repair
     - 1,078
     - 1,015
     - 13,176
     - 9,518
     - 17,488
     - 13,578
   * - hold
     - 1,332
     - 1,128
     - 4,779
     - 5,301
     - 10,107
     - 9,813
   * - clock trees
     - 260
     - 465
     - 397
     - 856
     - 1,437
     - 2,716
   * - total routed
     - 23,868
     - 17,942
     - 56,574
     - 50,344
     - 152,046
     - 122,112
   * - total placed
     - 22,326
     - 16,120
     - 50,311
     - 44,228
     - 139,615
     - 108,708

By cause:

.. list-table::
   :header-rows: 1

   * - Class and cause
     - Fix
     - Before
     - After
   * - Logic: recirculating multiplexers in front of flops that load under an enable
     - clock gates on 85 partition and 180 top groups (Kinross-ETC design, Clock gating)
     - 114,477 logic cells over all levels
     - 88,742
   * - Top repair: placement buffers built while the cells overlapped, against the
       unbuffered netlist's timing
     - removed on the spread placement, repair from the cells' places (run 39)
     - 13,176
     - 10,340
   * - Top repair: the broadcast's first-hop inverter sized up to INVx11, which the west flop
       could not drive, on a path with 530 ps of slack
     - the 513 hop drivers keep the floorplan's size (run 49)
     - 523 buffers in front of 509 inverters sized up to INVx11 (run 45)
     - no buffer; each west flop drives its INVx4 (run 52)
   * - Top port buffers: inputs whose placement buffer ``buffer_ports`` had taken for a port
       buffer, and which lost both when placement buffers were removed
     - placement buffers removed before port buffering (run 48)
     - 70 to 81 inputs without a buffer
     - none; 1,715 input buffers (1,277 before)
   * - Partition hold: tree-stage hold padding with the smallest buffer only
     - the kit's delay cells for hold repair alone (run 40)
     - 858
     - 449 at run 40
   * - Partition hold: chains across gated clock branches
     - chains through one branch at a time (run 41)
     - 2,818 at the first gated trial
     - 660 at run 42
   * - Partition hold: the shift mode's crossing from ``rx_release`` to the write-side reset,
       which the functional mode does not time
     - both modes timed in the flow (run 46)
     - -4.6 ps at sign-off (run 44)
     - +9.8 ps; 1,128 hold cells (660 before)
   * - Top hold: SRAM clocks hung on leaves behind gates
     - SRAM leaves only from free core_clk leaves (run 42)
     - write data 327 ps short of hold at the first trial
     - met
   * - Top hold: the broadcast's west stage, its clock 30 ps after the port budget's mean
     - not changed: the padding reads 34 ps above need at sign-off, because hold is repaired
       on global-route parasitics, under which that clock arrives later
     - 1,521 (run 45)
     - 781 (run 53)
   * - Weight-bus repeaters: one in every channel, 1,539 on a path with over 500 ps of slack
     - one a bit in the middle channel (run 56)
     - 1,539
     - 513

The top's clock tree cells rose from 397 to 903 with 180 gates and their subtrees (856 in run
65). All levels come to 108,708 placed and 122,112 routed instances in run 65, under release
2.0's targets of 118,000 and 130,000 and within 1.2% of the specification's estimate of about
110,000 placed.
