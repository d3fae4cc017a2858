Access-control rework
=====================

After the first top placement (record top_first_place) the access control was restructured
without changing its behaviour at the ports.

* Each partition's lane-up flag is registered on arrival, and the pick reads a second copy,
  since its free test is registered a cycle ahead.
* ``cmp_req_ready`` selects between credit outcomes worked out from registers for both
  acceptance cases, so valid reaches ready through 6 cells.
* Window entries hold compact fields and one busy-or-due bit per quarter, and the free test
  looks up one busy vector by subarray field.
* The explicit same-address check is replaced by an assertion (see the specification,
  section Size).
* Refresh ages count ticks of 16 cycles in 6 bits.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells before
     - Cells after
     - Flops before
     - Flops after
   * - top, own logic
     - 63,007
     - 38,806
     - 12,460
     - 8,546
   * - scheduler
     - 21,910
     - 8,937
     - 3,648
     - 1,422
   * - refresh channels (4)
     - 20,340
     - 13,617
     - 3,196
     - 2,204

At placement every access-control path met 1 ns, worst +15.6 ps, with the pick loop at 18 to
21 levels. The block's worst slack, -623 ps, sits on ``scan_en`` into the scan-enable pins of
csr_clk flops, which the flow's constraints leave free so that shift paths get hold repair;
the sign-off modes hold ``scan_en`` by case analysis. Those constraints are still to be split
between the top port and the partition pins. Placement margin moved by about 100 ps between
runs without a region for the scheduler, which spreads over some 180 um of the band.

Not run on this netlist: the top's clock tree, routing and sign-off.
