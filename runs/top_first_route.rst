Top: first route to GDS
=======================

The top was taken through its clock tree, routing and GDS for the first time at S = 32, with
the routed partition's views, and judged by a sign-off run on layout and timing. The run
showed that the flow's own slack was not the sign-off's, and found the layout faults that the
next runs fix.

Flow figures after detailed routing (report.txt of the final stage):

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Routed
   * - cells
     - 56,542
     - 61,266
     - 62,952
   * - utilization
     - 45.3%
     - 48.9%
     - 50.1%
   * - setup WNS at SS, flow constraints
     - -596.7 ps
     - -289.6 ps
     - -287.6 ps (extracted)
   * - hold WNS at FF, flow constraints
     - -392.1 ps
     - -519.6 ps
     - -518.3 ps
   * - core_clk insertion and skew at SS
     -
     - 396.6 ps, 44.2 ps
     - 344.7 ps, 26.5 ps
   * - router violations left
     -
     -
     - 43

The flow's worst paths are not functional. Setup is held down by ``scan_mode`` into the csr
clock mux (-287.6 ps) and ``scan_en`` into the partitions' pins (-273 ps), which the flow's
constraints leave free. Hold is held down by a clock-gating check on the synthesized csr
clock mux, whose AND-OR form has a consensus term of ``core_clk`` and the divider output
(-518 ps). Sign-off's modes set both test pins by case analysis and see none of these.

Sign-off on the routed layout (``--only`` layout and timing checks):

::

  fail setup/func/SS: -0.01556 ns, u_access.u_scheduler.entry[414] to g_channel[1].u_refresh.event_sub[0]; 5 of 19722 endpoints miss
  fail output_setup/func/SS: -0.025232 ns, u_channel2/scan_out[2] to scan_out[8]; 4 of 1805 endpoints miss
  fail hold/shift/FF: -0.043889 ns, rx_data3[5] to u_channel3/rx_data[5]; 580 of 19716 endpoints miss
  fail port_buffers: 1304 ports meet logic with no buffer or pad between: rx_data0[0] ...
  fail rules/Short/M5: 13 ... _07069_ and inst:u_channel2 at 203.580 99.704 um ...
  fail rules/Short/M6: 23 ... around x = 118 to 125 um
  fail drop/VDD: 3.7191 % (at most 2.5); drop/VSS: 4.0583 % (at most 2.5)

An earlier whole run on the same floorplan also found KLayout DRC faults in the power grid
(175 M6 shapes wider than 640 nm from stacked vias, 20 V7 enclosures, a few M4 and M6
spacings).

Diagnosis and the fixes that followed (their effect is in record s16_closure):

* The TSV ports had been wired straight to the partitions' pins, without buffers. Sign-off
  asks for a buffer at every port, and shift-mode hold at those pins missed by 54 ps
  without one. The buffers went back into a strip of six rows under each partition, and
  the partition's own flow pads that hold beside its capture registers.
* The M5 shorts lay on the partitions' north edge, where the abstract closes M1 to M5 and
  the top's wires ran into it. The partition's pins were shortened to 0.3 um, kept clear of
  its M5 straps, and the top's straps were lined up with the partition's (86.4 um pitch).
* IR drop was read with the eight M9 pin shapes as the only sources. The bumps, each taken
  as five points on its M9 strap, became the configuration's power sources, with rows 16 um
  apart over the SRAMs and 43.2 um further south.
* The flow's constraints read sign-off's two mode files, so the test pins get the same case
  analysis, and the flow's slack follows sign-off's.

Not run on this layout: gate-level simulation, mutants and coverage (the testbench still
failed), and flat timing except by the project's own check (-22.6 ps setup on the same
scheduler paths, -518 ps hold on the mux's gating check).
