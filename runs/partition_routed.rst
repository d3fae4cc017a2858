Partition routed and signed off in layout
=========================================

The partition went from placement through separate core_clk and rx_clk trees, setup and hold
repair at SS and FF with the constraints read again after the tree, routing on M2 to M5,
extraction and stream-out. The rx tree's buffers and the repair buffers that drive rx sinks
were added to the rx region by script, since new cells join no group.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS ps (SS)
     - Hold WNS ps (FF)
   * - place
     - 23,455
     - 54.1%
     - +68.8
     - +18.3
   * - cts and repair
     - 23,773
     - 54.8%
     - +64.6
     - +10.1
   * - route
     - 24,073
     - 55.2%
     - +62.7
     - +14.9
   * - final, extracted
     - 24,073
     - 55.2%
     - +83.0
     - +13.6

Clock trees at SS: core_clk 152.7 ps insertion and 5.9 ps skew (172 buffers), rx_clk
129.6 ps insertion and 14.2 ps skew over all 1,904 rx flops (147 buffers). SLVT is 0.0% of
cells. Utilization ends under the 58% limit.

The first whole sign-off run failed to read the final netlist, because the scan-enable tree
gave a buffer and its net the same name. Once the tree named them apart, the second run
(``signoff run signoff/etc_channel.toml``) passed every layout, timing, equivalence,
crossing, DRC, LVS and IR check:

.. code-block:: text

   setup_slack_ns 0.0847   hold_slack_ns 0.0136   ir_drop_pct 0.26 (VDD) 0.23 (VSS)
   power_mw 11.35 (TT)     router_violations 0    drc, lvs: pass

It stayed FAIL on the bench (6 of 12 runs then failing on the RTL), on coverage and mutants
that wait for the bench, on gate simulation that fails alike on both netlists, on an unread
``scan_mode`` input (now allowed with its reason) and on pending rows that had nothing left
under them (now removed). The Gray-crossing report from routed parasitics was not written.
