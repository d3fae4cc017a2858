Kinross-ETC integration
=======================

``kinross_etc`` is the controller of one stacked-eDRAM tile, and the base die carries 64 of
these blocks under the eDRAM cache die. Each block holds four copies of the channel partition
``etc_channel`` (``u_channel0`` to ``u_channel3``) in a row along its south edge, under a band
with the 13 SRAMs and the top's logic. The ports and registers are specified in Kinross-ETC
interface, and the design behind them in Kinross-ETC design.

Release 2.0 on main
-------------------

Main holds release 2.0's layouts, which are not yet a release (README). For integration they
change the following, and the rest of these notes, which describe release 1.2, stands for them.

* Function, ports, pins of the block, outline, layers and power grid are those of 1.2. The
  partition's north-edge pins were placed again by the pin placer; its outline, south-edge
  TSV pins and LEF obstructions are unchanged.
* Clock gates stand in both clock trees: 85 in each partition and 197 in the top, each with
  ``scan_en`` on its test pin (Kinross-ETC design, Clock gating). With them, ``core_clk``
  reaches its 22,327 registers in 412.9 ps with 55.1 ps of skew at SS, partitions included,
  and each strobe its 145 capture flops in 157.9 ps with 11.3 ps (make checks on runs 46 and
  65).
* The weight broadcast has one repeater a bit, in the channel between partitions 1 and 2, so
  each of its two hops crosses two partitions on M6.
* Power on the workload at the typical corner: each partition 6.20 mW (sign-off run 51;
  11.41 mW in 1.2), the top's own cells 16.77 mW (run 66; 25.5 mW), the block 142.9 mW
  (172.4 mW). Static drop from the bumps: at most 1.61% at the top (run 66).
* The timing views of both levels are written again from the 2.0 layouts, one session a
  corner, and read back against flat timing (``make handoff``, all six steps pass).
* The Gray crossings and the wander run are in runs/handoff_results.rst, Release 2.0.

Release 1.2
-----------

These notes describe release 1.2. It is a functional ECO on the routed channel partition of
release 1.0, in which an elastic-buffer overflow or a pointer disagreement takes the lane down
and every read on it completes with its own data or an error (runs/eco_release_1_2.rst,
Kinross-ETC interface, Lane faults), inside the top of release 1.1, which puts a clock gate on
``csr_clk_out`` and launches the AXI4-Lite outputs from ``csr_clk`` registers alone
(runs/eco_release_1_1.rst). The partition keeps its ports, pins, outline and LEF, and the top's
layout is that of 1.1. The figures below come from the final layouts, run 16 for the partition
and run 20 for the top of release 1.0, from their sign-off runs 21 and 22, from the 1.1 ECO's
layout (run 29) and sign-off (run 30), from the 1.2 ECO's layout (run 32) and the sign-off runs
of the 1.2 configurations (runs 33 and 34), and from the project's own checks on release 1.2.
Figures of earlier releases that 1.2 does not name stand for it as well. Figures that rest on
the SRAMs' typical-only timing views are estimates.

For integration, release 1.2 changes the partition's timing views slightly (its arcs come from
the ECO's extraction) and its GDS, and nothing at the block's ports. A lane that goes down by
itself shows in ``STATUS`` and ``STICKY`` as described in the interface. The write side's stop
flag is a new crossing inside each partition, reported with the Gray buses.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Outline
     - 357.156 x 151.2 um, 54,002 um², 2.36:1
   * - Core area
     - inset 1.08 um from the west, east and north edges, none from the south edge
   * - Partitions
     - 76.356 x 86.4 um each, R0, lower left corners at x = 10.8, 97.2, 183.6 and
       270.0 um, y = 1.728 um
   * - Channels between partitions
     - 10.04 um
   * - Port strip
     - 1.728 um of rows under the partitions, for the buffers of the TSV ports
   * - End strips
     - about 9.7 um at each end of the partition row, one weight broadcast stage each
   * - Top band
     - y = 88.13 to 151.2 um, with the SRAMs along its north side
   * - Instances
     - 139,615 placed and 152,046 routed over both levels, without the 9,584 taps, the
       fillers and the 13 SRAMs

The width of the outline is four partitions, three channels and the two end strips, and its
height is the port strip, the partition and a band of 63 um. The band height keeps the outline
between 2.3:1 and 2.4:1, and a 45 um band did not route (record utilization_closure). Within
the band the schedule table, the refresh stagger and the AXI4-Lite registers take the west
end, and each partition has its conflict table and its two reassembly SRAMs above it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Placement
   * - South
     - ``rx_dataN``, ``rx_validN``, ``rx_clkN``, ``rx_rst_nN``, ``tx_cmdN``, ``tx_wdataN``
     - 4 x 325
     - M3 (211), M5 (114) per channel
     - straight below partition N's pins, with their shape: channel 0 from x = 16.09 to
       81.37 um, and each further channel 86.4 um to the east
   * - South
     - ``core_clk``, ``core_rst_n``
     - 2
     - M5, M3
     - in the channel between partitions 1 and 2 (x = 178.57 and 176.12 um)
   * - North
     - compute request and response
     - 1,049
     - M3, M5
     - data bits of quarter q above partition q, control and address near the centre
       (x = 170.6 to 202.9 um)
   * - North
     - AXI4-Lite, ``csr_clk_out``, ``csr_rst_n``
     - 108
     - M3, M5
     - above the west end (x = 19.74 to 26.65 um)
   * - North
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - 34
     - M3, M5
     - chains 3q to 3q + 2 above partition q, chains 12 to 15 at x = 135.4 to 135.7 um,
       ``scan_en`` and ``scan_mode`` at x = 173.6 um
   * - West
     - ``wbc_in_valid``, ``wbc_in_data``
     - 513
     - M4
     - y = 0.11 to 86.32 um, 0.144 or 0.192 um apart
   * - East
     - ``wbc_out_valid``, ``wbc_out_data``
     - 513
     - M4
     - at the height of the matching input

The north and south pins stand at least 0.072 um apart on M3 and 0.096 um apart on M5, two
tracks of each layer. No pin stands above an SRAM. The TSV pins are 0.3 um long, like the
partition's pins.

Routing layers and blockages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block routes signals on M1 to M7 and uses M8 and M9 for its power mesh only. The weight
broadcast crosses the partitions on M6, and the clock trunks run on M4 to M7. The block's
abstract closes every metal from M1 to M9 over the whole outline, so the chip can route no
signal over it. The kit has no metal above M9 besides the bump layer, so chip wires go around
the block and reach it only at its edge pins, and its supply comes in through the bumps on its
M9 straps.

Partitions
~~~~~~~~~~

For information, each ``etc_channel`` routes on M1 to M5, and its abstract closes M1 to M5
over its outline. Its supply pins are its M5 straps, which the top joins to M8. It has 669
signal pins: the 325 of its TSV channel on its south edge, which the top's south pins mirror,
and 344 core-side pins on its north edge. The partition placed at 57.86% and routed at 60.41%
utilization (run 16).

Power
-----

The top's grid has M1 and M2 rails along the rows, M5 straps every 5.4 um (every 1.35 um
over the SRAMs), M8 straps 0.544 um wide every 5.4 um, and M9 straps 2 um wide every 10.8 um
for each net. VDD straps stand at x = 9.18 + 10.8k um and VSS straps at x = 3.78 + 10.8k um
(k = 0 to 32), over the full height. The M9 straps carry the block's supply.

The block takes its supply from 100 bumps, each a 14 um pad on one M9 strap of its net, which
it feeds at five points 3 um apart. The rows are densest over the SRAMs, which draw most of the
current.

=============  ===  ===================  ===========================  =====
Area           Net  Row centres, y (um)  Columns, x (um)              Bumps
=============  ===  ===================  ===========================  =====
Top band       VSS  142.424, 110.424     14.58 to 338.58, every 21.6  32
Top band       VDD  126.424, 94.424      9.18 to 354.78, every 21.6   34
Partition row  VSS  72.824, 29.624       25.38 to 327.78, every 43.2  16
Partition row  VDD  51.224, 8.024        9.18 to 354.78, every 43.2   18
=============  ===  ===================  ===========================  =====

Bumps of one net are thus 21.6 um by 32 um apart over the band and 43.2 um apart both ways
over the partitions, within the 45 um that Kinross-ETC design asks for. The layout flow writes
the bump centres and their feed points from the final layout
(``build/kinross_etc/final/bumps.txt`` and ``bump_points.txt``), and the sign-off
configuration of the top takes the 500 feed points as its supply sources. The abstract has its
supply pins only where the bumps land: on M9 the 2 x 12 um piece of strap between a bump's
outer feed points, and on M8 the two straps of the same net under it. The chip must land the
block's bumps at these places, since the IR figures hold only for them.

The specification allows a static IR drop of 3% per rail. The drops of the two levels add, so
we give 0.5% to the partition and 2.5% to the top.

===============  =====  ===============  ===============  ====================  ===
Level            Limit  VDD drop         VSS drop         Supplied at           Run
===============  =====  ===============  ===============  ====================  ===
``etc_channel``  0.5%   0.30% (2.09 mV)  0.24% (1.71 mV)  its M5 straps         21
``kinross_etc``  2.5%   2.10% (14.7 mV)  1.79% (12.5 mV)  the bump feed points  22
===============  =====  ===============  ===============  ====================  ===

Each sign-off analysis gives its drop as a percentage of the 0.7 V supply that it applies
(the typical corner's voltage), not of the 0.63 V of the slow corner. Both levels together reach
2.40% on VDD, the worse rail, and 2.03% on VSS. The worst VDD point of the top lies in the band
beside channel 2's reassembly SRAMs (x = 237.3 um, y = 121.8 um), and the worst VSS point at
the west end of the partition row (x = 8.4 um, y = 10.3 um). The layout flow's estimate for
the top, at 0.63 V and with the SRAMs at the specification's figures alone, gives 1.69% on VDD
and 1.48% on VSS (run 20).

The SRAM loads of the specification at full load are 3 mW for each 128x64, 2 mW for each
64x64 and 4 mW for the 256x64, 32 mW for all 13. The sign-off analysis adds them to the power
that the SRAMs' typical Liberty views give on the workload, which comes to 8.5, 7.5 and 6.8 mW
per SRAM and 101 mW for the 13. Each partition counts with the 11.41 mW of its sign-off run.
The block draws 172.4 mW at the typical corner on the workload run (run 22). These figures
rest on the SRAM models and are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, func and shift
     - Pin
     - Insertion and skew at SS
     - Limit
   * - ``core_clk``
     - the memory PLL, at the eDRAM channel rate
     - 1,000 ps, 5,000 ps
     - south, M5, x = 178.57 um
     - 335.5 ps, 70.0 ps over 22,297 registers
     - 600 ps, 100 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - the TSV PHY, lane N's read strobe
     - 1,000 ps, 5,000 ps
     - south, M3, x = 46.16, 132.56, 218.96 and 305.36 um
     - 148.3 ps, 11.8 ps over the lane's 145 capture flops
     - 350 ps, 80 ps
   * - ``csr_clk_out``
     - output, ``core_clk`` divided by two in the block
     - 2,000 ps, 5,000 ps
     - north, M3, x = 19.74 um
     - csr port registers at 439.9 ps, the pin at 490.4 to 587.5 ps
     -

The insertion and skew figures of ``core_clk`` and the strobes come from the flat clock-tree
check on the layouts of runs 16 and 20. They cover the partitions' registers through their
trees, and for ``core_clk`` also the ``csr_clk`` divider, which is a ``core_clk`` register.
The figure of the csr registers is the mean arrival of the 103 that drive or capture the
AXI4-Lite ports (run 22). At the fast corner ``core_clk`` reads 197.9 ps and 34.7 ps, and each
strobe 89.7 ps and 8.7 ps. Over all 1,912 registers of a receive domain a strobe reaches
151.2 ps with 14.6 ps of skew.

* ``core_clk`` must come from the memory PLL at 1 GHz. It enters on the south edge in the
  channel between partitions 1 and 2, where its trunk starts. The lane deskew needs
  ``core_clk`` at all four elastic-buffer read sides within the skew limit, and the block's
  tree provides that, so the chip only has to bring the clock to the pin.
* Each ``rx_clkN`` must come from the TSV PHY with lane N's data. Each strobe is asynchronous
  to ``core_clk`` and to the others and runs freely. Its data must change no earlier than
  110 ps and settle no later than 375 ps after the strobe's rising edge, both at the block's
  pins. The chip's wiring from the PHY to the block must therefore keep the strobe and its
  145 data and valid pins within that window.
* ``csr_clk_out`` is the clock of the AXI4-Lite master, at 500 MHz in the functional mode.
  It is ``csr_clk`` forwarded on an output pin through a clock gate. At SS it leaves 490.4 ps
  (early) to 587.5 ps (late) behind the ``core_clk`` edge that it follows, and at FF 279.9 to
  333.1 ps (run 29, ``make eco-compare``), about 55 ps and 25 ps later than in release 1.0
  because of the gate. In shift it carries ``core_clk``. After a core reset it stays low from
  the second ``core_clk`` edge of the reset to the twelfth edge after release, and the master
  must then act only on what it samples at its edges (Kinross-ETC interface, Clocks and
  resets).

The ``csr_clk`` divider is a ``core_clk`` register and counts in that skew. Its clock
therefore arrives at most 55 ps before the mean of the top's core flops. The csr flops,
behind the divider, the clock mux and their own tree, come about 145 ps after the core flops,
and the paths between the two clocks are closed with that offset. The csr flops keep the
offset in the shift mode.

Uncertainty is 30 ps for setup and 8 ps for hold on all clocks in both modes, with 5% OCV
derates early and late. The SRAM macros take 10% each way in place of 5%, because their views
are typical only.

The budgets of the ``core_clk`` ports count from the clock edge at the block's registers and
not from the ``core_clk`` pin. The constraints count them from a reference register inside
the block, at the mean clock arrival (281 ps at SS, 208 ps at TT and 167 ps at FF in run 22).
The chip must therefore balance ``core_clk`` to the block's registers. The Liberty views carry
the insertion in their arcs. The 3,622 port registers of ``core_clk`` lie within 36.7 ps of
that mean at SS, and the 103 of ``csr_clk`` within 1.4 ps of their own (run 22). The
earliest ``core_clk`` port registers are the broadcast's input flops at the west end, which
take their clock one tree level early to limit hold padding.

Port budgets
------------

These are the budgets of the specification as the constraints give them, outside the block.
They are maximum delays in ps, input and output in the functional mode and both ways in shift.
Minimum delays are 0 ps except for the TSV read data.

===========================  ===========================  ============  ======  =====
Ports                        Clock                        Input         Output  Shift
===========================  ===========================  ============  ======  =====
``cmp_*``                    ``core_clk``                 470           470     1,000
``wbc_*``                    ``core_clk``                 515           515     1,000
``tx_cmdN``, ``tx_wdataN``   ``core_clk``                               410     1,000
``rx_dataN``, ``rx_validN``  ``rx_clkN`` at the pin       375, min 110          1,000
``axi_*``                    ``csr_clk_out`` at the pin   940           940     1,000
``scan_*``                   ``core_clk`` or ``rx_clkN``  500           500     1,000
===========================  ===========================  ============  ======  =====

Scan chain 3N + 2 is timed on ``rx_clkN``, and the other chains, ``scan_en`` and
``scan_mode`` on ``core_clk``. The shift budgets count against the same clocks.

The resets are asynchronous and take no port budget. Each has at most 640 ps from its pin to
the first stage of its synchronizers in both modes. For ``rx_rst_nN`` the top holds 100 ps
from the pin to its partition's ``rx_rst_n`` pin, with 59.0 ps of slack at SS, and the
partition holds the other 540 ps inside.

With these budgets the top closes at +51.4 ps of setup at SS and +10.3 ps of hold at FF in the
functional mode (run 30, as in run 22), and flat timing over both levels at +54.6 ps and
+10.3 ps. The worst
setup path starts at ``cmp_rsp_ready``. In shift the worst setup path is that 100 ps bound of
a lane reset. The partition closes at +69.2 ps and +13.0 ps (run 21).

Resets and start-up
-------------------

Every reset is asynchronous at its pin and is synchronized into each domain that it clears,
where it acts two clock edges after it changes. The clocks, the strobes included, must run
during every reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - Clears the core, the ``csr_clk`` divider and the four receive domains. Requests,
       responses and commands are dropped, all lanes go down, and the conflict tables are
       cleared after release. Refresh stops, so the eDRAM contents are lost. The weight
       broadcast goes on.
   * - ``csr_rst_n``
     - 8 ``csr_clk`` cycles
     - Returns the AXI4-Lite interface and the registers to their reset values and drops a
       transfer in progress. Core traffic goes on. The core keeps the interleave, ``TRC``,
       ``TRRD``, ``TRFC`` and ``REF_DEADLINE`` that it applied until a cycle with no request
       outstanding, and takes the registers' values from then on, so software writes them
       again before that cycle or holds requests after it until they are written.
   * - ``rx_rst_nN``
     - 64 ``core_clk`` cycles
     - Clears lane N's capture registers, elastic buffer, pointer synchronizers and tag
       queue. Reads outstanding on the lane complete with an error, and the lane stays down
       until 48 core cycles after both of its sides have left reset. Refresh of channel N goes
       on.

At power-up we expect this sequence.

#. Start ``core_clk`` and the four strobes, and hold all resets asserted.
#. Keep ``core_rst_n`` and each ``rx_rst_nN`` low for at least 64 ``core_clk`` cycles and
   ``csr_rst_n`` for at least 8 ``csr_clk`` cycles, then release them in any order.
#. ``cmp_req_ready`` rises at most 140 ``core_clk`` cycles after both ``core_rst_n`` and
   ``csr_rst_n`` are released. The time is the synchronizer, the 128 writes that clear the
   conflict tables and the credit registers. The AXI4-Lite ready and valid outputs stay low
   while the csr domain is in reset.
#. With all resets released together, every lane is up (``STATUS`` bits 3 to 0) before
   ``cmp_req_ready`` rises. A quarter sent to a lane that is down completes with an error.
#. Registers ``TRC``, ``TRRD``, ``TRFC`` and ``CTRL`` are written while no request is
   outstanding. Refreshes begun under the reset values take a raised ``TRFC`` (Kinross-ETC
   interface, Registers), so requests may follow the last write response at once. Until the
   schedule table has been loaded (commit with ``last``), refresh
   runs on the deadline alone and sets the forced-refresh sticky bits, and the channels'
   refreshes can drift apart, which costs peak read throughput (Kinross-ETC design, Window
   and throughput).

Scan
----

Scan uses mux-D flops in 16 chains, one clock domain each, stitched by placement. In shift,
``scan_mode`` and ``scan_en`` are 1 and all clock ports run at 200 MHz. ``scan_mode``
replaces ``csr_clk`` by ``core_clk``, so the csr flops shift in the top's chains. The shift
constraints time the five clock ports together, so the tester drives them from one source.
In the functional mode both pins must be 0. Chain k shifts from ``scan_in[k]`` to
``scan_out[k]``.

=============  ===========================  ============  ===============
Chains         Place                        Shift clock   Flops per chain
=============  ===========================  ============  ===============
3N and 3N + 1  partition N, core domain     ``core_clk``  1,843 and 1,844
3N + 2         partition N, receive domain  ``rx_clkN``   1,912
12 to 15       top                          ``core_clk``  1,946
=============  ===========================  ============  ===============

The scan shift check flushed all 16 chains at 200 MHz, 3,894 shift cycles, with no wrong or
unknown bit on the layouts of runs 16 and 20. The constraints define the functional and shift
modes only, as the specification asks. Capture, with ``scan_mode`` high and ``scan_en`` low,
is not a constrained mode.

Hand-off views
--------------

``make handoff`` builds the views for the chip from the routed layouts, under
``build/handoff/``, for the block and for the partition:

* the GDS, the block's with the partitions' GDS merged in. The kit has no layout of the SRAM
  models, so the 13 SRAM cells stay empty.
* an abstract LEF with the outline, the pins, the obstructions by layer and the supply pins
  where the bumps land
* a Liberty timing model at each of the slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C)
  and fast (FF, 0.77 V, 0 C) corners
* the final netlist and its extracted parasitics, one SPEF for all corners, since the kit has
  one set of extraction rules
* the constraints of the ``func`` and ``shift`` modes as the timer read them
  (``LEVEL.func.written.sdc`` and ``LEVEL.shift.written.sdc``)

The chip team takes the written constraints. They name the reference register of each port
budget, have every procedure evaluated and source no other file. The project's own
constraints, which stand beside them, take the reference arrival from the sign-off
installation and cannot be read without it.

Each Liberty model is written in a session of its own for its corner, from the routed layout
with its parasitics and propagated clocks. It is a view of the functional mode. It contains
the arcs from the clock pins to the outputs, the setup and hold of the port registers against
their clocks, and the clock insertion of each clock pin. It contains no internal path. The
block's internal timing, its crossings and their bounds are closed inside the block by sign-off
and are not seen by the chip's timing. Paths through the SRAMs rest on their typical-only
views, so the arcs that include them are estimates.

The hand-off of release 1.1 takes the top's views from the ECO's layout and the partition's
views of release 1.0, which the ECO leaves as they were. The top's views of release 1.0 are
superseded: they read ``axi_rvalid``'s hold 17.3 ps better than flat timing, because its
shortest path then started at ``csr_block``, a ``core_clk`` register, and a view keeps one
clock's arcs at an output (review W-5). In release 1.1 every AXI4-Lite output is launched by
``csr_clk`` registers alone.

The hand-off reads every view back (records handoff_views and eco_release_1_1). Each abstract
matches the GDS of its level in outline, pins, labels and blocked metals. The partition's
timing views agree with its flat timing within 1.4 ps at all 68 port checks. The top's agree
within 10 ps at its 96 port checks, setup at SS and hold at FF, and at the AXI4-Lite ports no
view reads better than flat timing. There the views read worse, because the flat run credits
the clock reconvergence that ``csr_clk_out`` shares with the csr flops (the ``core_clk`` tree,
the divider, the clock mux and the csr tree down to the gate), and a view starts that clock
again at its pin. The credit is the flat run's own for each path:

================  =====  =======  =======  ===========  ======
Port              Check  Flat ps  View ps  View - flat  Credit
================  =====  =======  =======  ===========  ======
``axi_arready``   setup  504.5    494.5    -10.0        9.1
``axi_awready``   setup  515.0    505.0    -10.0        9.1
``axi_bvalid``    setup  556.1    545.8    -10.3        9.1
``axi_rvalid``    setup  511.4    501.4    -10.0        9.1
``axi_wready``    setup  537.8    527.8    -10.0        9.1
``axi_rdata``     setup  654.8    644.4    -10.3        9.1
``axi_rresp``     setup  699.7    689.8    -9.9         9.1
``axi_bresp``     setup  719.2    709.2    -9.9         9.1
``axi_arready``   hold   51.5     44.4     -7.1         8.7
``axi_awready``   hold   47.2     40.1     -7.2         8.7
``axi_bvalid``    hold   44.2     41.1     -3.2         4.7
``axi_rvalid``    hold   56.0     48.9     -7.1         8.7
``axi_wready``    hold   34.0     30.9     -3.1         4.7
``axi_rdata``     hold   17.4     14.1     -3.3         4.7
``axi_rresp``     hold   38.6     31.5     -7.1         8.7
``axi_bresp``     hold   28.3     25.2     -3.1         4.7
================  =====  =======  =======  ===========  ======

The chip can take this pessimism, which is at most 1.2 ps beyond the credit. The AXI4-Lite
inputs read 2 to 10 ps worse in the view for the same reason. No hold margin beyond the
specification's is asked for on the AXI4-Lite ports in release 1.1.

Known limits
------------

These rows of Kinross-ETC design review stay open as limits of the design.

* W-6. While ``csr_clk_out`` is stopped by a core reset, and after power-up until the
  divider runs, the AXI4-Lite ready and valid outputs are not held low between edges. They
  count at ``csr_clk_out`` edges only, and the port has none over that time.
* W-4. The specification gives elastic-buffer overflow only as a sticky report. If read beats
  overfill a buffer, which beat is lost and what follows are not specified, and the testbench
  has seen wrong data and a stall in that case. Within the specified wander no buffer
  overflows, and the chip must keep the strobes within it.
* W-3. Run 22 caught 28 of 30 mutants over the whole top and 18 of 20 in its control logic.
  Of the four that survive, 22 is equivalent, 11 changes no port, 92 moves two accesses by a
  cycle in an order that the specification leaves free, and 99 is caught only by the
  partition's own unit test.
* R3-2. 16-byte reads to random addresses stream at about 0.83 vectors per cycle. The goal
  of 950 vectors per 1,000 cycles holds for consecutive vectors, which stream at one per
  cycle.
* RV-2. The design holds more instances than the specification's estimate of about 110,000,
  because the top's own logic is larger than estimated and is repaired for its high-fanout
  nets and long band wires.
* RV-5. The sign-off command's clock skew figure for the top reads 189.8 ps, because it spans
  the shift mode, where the csr flops are ``core_clk`` registers about 145 ps after the core
  flops. Port skew passes in both modes.

The sign-off does not check the SRAMs' contents, which stand in the layout as black boxes
taken from their LEF pins. The eDRAM contents are not kept across a core reset.

The floorplan targets are met on these layouts: the partition places at 57.86% against
58%, and the die areas are 6,597 of 6,680 um² for the partition and 54,002 of 54,400 um² for
the block. The ECO of release 1.1 keeps the outline, pins and every placed cell of release
1.0 but the 20 that it replaces. The sign-off pending list is empty.
