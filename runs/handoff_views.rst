Hand-off views and their read-back
==================================

``make handoff`` builds the views that chip integration takes, for the block ``kinross_etc``
and for the partition ``etc_channel``, under ``build/handoff/LEVEL/``. It reads the routed
layouts, which it first brings up to date, so that it rebuilds nothing whose inputs are
unchanged. The figures below are from the final layouts (runs 16 and 20, commit 78ff351); the
sizes in the first table are of the first layouts on the same floorplan, and the final files
differ from them by a few percent.

What is built
-------------

.. list-table::
   :header-rows: 1

   * - File
     - kinross_etc bytes
     - etc_channel bytes
     - Source
   * - ``LEVEL.gds``
     - 142,719,796
     - 34,957,708
     - the final GDS; the top's holds the partition's, the 13 SRAM cells are empty, since the kit
       has no layout of the SRAM models
   * - ``LEVEL.lef``
     - 580,169
     - 103,300
     - abstract; every layer in use is blocked over the outline
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 9,279,285, 9,213,191, 9,120,695
     - 1,744,013, 1,767,683, 1,766,175
     - one timing view a corner (SS, TT, FF), each from a session of its own
   * - ``LEVEL.v``
     - 25,013,809
     - 7,659,894
     - the final netlist; the top's instantiates ``etc_channel`` four times
   * - ``LEVEL.spef``
     - 91,235,352
     - 29,724,435
     - the final extraction
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - 5,797, 3,355
     - 5,891, 1,675
     - the constraints as they stand
   * - ``LEVEL.func.written.sdc``, ``LEVEL.shift.written.sdc``
     - 1,548,929, 1,685,220
     - 528,944, 296,826
     - the constraints as the timer read them at SS, with every procedure evaluated and the
       reference registers of the port budgets named

The kit has one set of extraction rules, and sign-off takes ASAP7 with one set, so we wrote one
SPEF for each level, which serves every corner. The constraints source the sign-off tool's own
file of clock-arrival procedures, which is not copied. The written constraints stand in for it
and need nothing sourced.

The partition's abstract and timing views are those that its view stage wrote and the top's
layout read. The top's timing views are written from the routed netlists and extractions of
both levels, the partitions included, rather than from the partition's views, so that no model
is built on another model and the views come from the same timing as the flat check. They are
views of the functional mode: scan pins are held low, and driving cells are removed from the
constraints. The top's abstract has its supply pins only where the 100 bumps land: on M9 the
strap between a bump's outer feed points (2.0 x 12 um), and on M8 the two straps of the same
net under it.

Read-back of the abstracts
--------------------------

KLayout reads each LEF against the GDS of the same level: the die boundary against the LEF's
size, every LEF pin rectangle inside the GDS pin shapes of its layer with the pin's label on
them (a supply pin may lie on its drawn straps), every GDS label in the top cell a pin of the
LEF on that layer, and every drawn metal blocked in the LEF.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline um
     - Pins
     - Rectangles
     - GDS labels
     - Metals blocked
     - Mismatches
   * - kinross_etc
     - 357.156 x 151.2
     - 3,521
     - 3,867
     - 3,521
     - 9
     - 0
   * - etc_channel
     - 76.356 x 86.4
     - 671
     - 753
     - 671
     - 5
     - 0

The top's bottom row of cells reaches 0.023 um below the outline with its rails and wells, as
any row on a die edge does, and the LEF's obstructions follow it. The check allows 0.05 um. A
copy of the top's LEF with the outline 1 um wider, one pin moved by 0.5 um, one pin on M4
instead of M3 and one pin removed gave six mismatches and failed, one for each fault and one
for each label that the moved pins left behind.

Read-back of the timing views
-----------------------------

The wrapper instantiates the block once, by its view, and is timed with the functional
constraints' port delays. The port budgets count from a reference register inside the block,
which the wrapper cannot name, so the flat run at the same corner gives that register's clock
arrival (at SS, 292.6 ps late and 251.4 ps early for ``core_clk``; 142.3 and 119.0 ps for each
strobe), and both runs then take the delays with those arrivals as numbers. The flat run on
the constraints as they stand is listed too (as is). It is up to 30 ps better at the outputs,
by the credit for the clock path that the reference register shares with the launching
register, which no run of the chip sees. We compared setup at SS and hold at FF with a
tolerance of 10 ps, a third of the setup uncertainty and about one gate at SS.

.. list-table::
   :header-rows: 1

   * - kinross_etc ports
     - Check
     - Ports
     - Worst as is ps
     - Worst flat ps
     - Worst view ps
     - Largest difference ps
     - Misses
   * - compute port
     - setup / hold
     - 9
     - 55.0 / 16.7
     - 55.0 / 16.7
     - 55.5 / 17.1
     - -1.1 / -1.0
     - 0 / 0
   * - weight broadcast
     - setup / hold
     - 4
     - 177.5 / 15.4
     - 177.5 / 15.4
     - 178.0 / 14.3
     - -0.8 / -1.0
     - 0 / 0
   * - TSV read data
     - setup / hold
     - 8
     - 321.3 / 147.8
     - 321.3 / 147.8
     - 321.4 / 147.7
     - +0.1 / -0.1
     - 0 / 0
   * - TSV commands and write data
     - setup / hold
     - 8
     - 218.2 / 58.5
     - 204.3 / 51.1
     - 203.2 / 51.8
     - -1.1 / +0.8
     - 0 / 0
   * - AXI4-Lite
     - setup / hold
     - 17
     - 330.9 / 23.2
     - 330.9 / 23.2
     - 328.9 / 20.1
     - -16.8 / +17.3
     - 6 / 1
   * - scan
     - setup / hold
     - 2
     - 95.4 / 24.6
     - 81.5 / 24.6
     - 80.8 / 24.2
     - -1.3 / +0.6
     - 0 / 0

The partition's views agree with its flat run within 1.4 ps at all 68 port checks. The resets
(``core_rst_n``, ``csr_rst_n``, ``rx_rst_nN``) are bounded by ``set_max_delay
-ignore_clock_latency`` to their first synchronizer stage. A view's check arc counts from the
clock pin, so the bound cannot be held at the view's pins. They are listed and not judged. No
port's worst path passes an SRAM, so no row rests on the SRAMs' typical-only views. Arcs of the
views that pass an SRAM would be estimates.

The top's read-back fails on 7 AXI4-Lite checks (review W-5):

* Six setup checks are 10.3 to 16.8 ps worse in the view (``axi_rdata``: flat 650.5 ps, view
  633.8 ps). The flat run credits the clock reconvergence on ``csr_clk_out``, whose path shares
  ``core_clk``'s tree, the divider and the clock mux with the ``csr_clk`` registers inside the
  block. A view starts that path again at its clock pin, so the credit is lost. The view is
  pessimistic by at most that credit, and so is any chip run on it.
* ``axi_rvalid`` hold is 17.3 ps better in the view (flat 24.7 ps from ``csr_block``, view
  42.1 ps). The view keeps the arcs of one clock at an output, and ``csr_block`` is a
  ``core_clk`` register among the ``csr_clk`` registers that drive the five AXI4-Lite ready and
  valid outputs. Left in, its arcs stood in place of theirs and hid their longer setup paths,
  so the view session disables it. Its hold paths, the shortest on ``axi_rvalid`` since the
  csr flops' clock comes later than the core flops', are then missing.

The choice was made on the first layouts of the new floorplan:

.. list-table::
   :header-rows: 1

   * - csr_block in the view session
     - Layout
     - axi_arready setup, view - flat ps
     - axi_arready hold, view - flat ps
     - axi_awready hold, view - flat ps
   * - timed
     - 15:45
     - +172.3
     - +85.5 (at SS)
     - +24.2 (at SS)
   * - setup false path only
     - 16:05
     - -11.0
     - +32.6
     - +1.5
   * - disabled (as built)
     - 16:05
     - -11.0
     - within 10
     - +11.6

A view of the wrong corner (the typical view timed against the slow flat run) failed 48 of the
96 checks, so the comparison does fail on a bad view.

Both top misses come from the clocking of the AXI4-Lite port and not from the flat timing,
which passes there by 23 ps or more. A view cannot carry either effect. The chip can take the
setup pessimism, and should keep 18 ps of hold margin on ``axi_awready``, ``axi_wready``,
``axi_bvalid``, ``axi_arready`` and ``axi_rvalid`` against the view. Driving these five outputs
from ``csr_clk`` registers alone would remove the second miss.

Run times
---------

With 3 threads and one session at a time, the whole hand-off took 131 s from scratch on the
first layouts. In the
next run, after a change to the top's view script, the top's four view sessions took 64 s, its
file copies and constraint sessions 17 s and its timing read-back 28 s, while the partition,
whose inputs had not changed, did nothing. The partition took 9 s in the first run.

Not checked
-----------

* The typical views are written but not read back; the read-back takes SS for setup and FF for
  hold.
* There are no views of the shift mode. The chip times scan shift from the netlists and the
  shift constraints.
* The views carry no antenna data, and the abstracts were not run through a chip-level DRC.
* The 10% derates of the SRAMs name library cells inside the block and are left out of the
  wrapper's constraints, with the other constraints that name the block's inside.
