Closure at 58% partition utilization
====================================

Runs 16 to 20 rebuilt both levels on a smaller partition and a smaller outline, and closed
them again. The layouts of run 13 placed the partition at 54.2%, so each partition was about
7% larger than the specified 58% needs, and the outline followed it. The floorplan check only
held 58% as a ceiling.

Partition
---------

The check now holds the partition at 58% +/- 0.5 points after placement with the scan flops,
before the clock tree. On the layout of run 12 it failed::

    utilization  etc_channel after placement   54.25% of 6691.0 um2            58% +/- 0.5    NO
    miss: partition utilization after placement is 54.25%

Taps, the scan flops and placement repair had grown the synthesized 3,006.6 um2 to
3,626.5 um2 (20.6%), so the floorplan now sizes the core for the synthesized cells at
58 / 1.206 = 48.1% and rounds to the nearest pair of rows. The width stays on the 86.4 um
strap pitch, so only the height moved, from 92.34 um to 86.4 um (312 rows).

Run 16 placed the partition at 57.86% and routed it at 60.41%, with no router violation. Its
sign-off setup and hold stayed positive and the die area is 6,597 um2 against the goal of
6,680.

Top
---

The top's outline was 2.3:1 by rule, so a lower partition would only have grown the band.
The height is now the port strip, the partition and a band of 63 um, which gives
357.16 x 151.2 um (54,002 um2, 2.36:1). The band stays at 63 um because the outline sets it:
60.7 um gives 2.4:1 and 66.3 um gives 2.3:1. To see whether routing still needs it, run 19
took the band to 45 um on the new partitions and stopped at global route:

==========================  ============  ===========
Band                        63 um (20)    45 um (19)
==========================  ============  ===========
Band rows used before tree  21 to 42%     43 to 47%
Cells at global route       56,574        61,872
Setup at global route       +39.1 ps      -192.3 ps
Global route overflow       1 edge        4 edges
==========================  ============  ===========

The 45 um band put the repair of the compute port's write data and the partitions' return
bits into fewer rows, and its overflow sat at (229, 97) um, west of channel 2's SRAMs.

Run 17, the first route on the new outline, left 74 violations after the router's rounds,
29 of them shorts on M6 between x = 220 and 240 um, above channel 2, where setup repair had
put about 1,500 buffers among the write data. A second detailed route on that database
cleared all but two, and those two were a short between a VSS rail and the schedule table,
whose lower edge had landed at y = 108.0 um, exactly on a row boundary. Macros now keep both
edges off the row boundaries, one grid step in five, and the route stage calls the router a
second time, which does nothing on a clean route. Run 18 routed with no violation at the
first call.

Clock skew and the divider
--------------------------

The sign-off command's clock_skew_ns for the top read 186 ps on run 15. It is the spread of
the top's core_clk registers in the shift mode, from the csr_clk divider at 155 ps to a csr
flop at 343 ps; in the functional mode it is 177 ps, from the divider to the latest core
flop. The flat check had left the divider out as the source of a generated clock, and read
29.2 ps. The divider is a core_clk register, so the flat check now counts it, and on the
layouts of runs 12 and 13 it failed::

    miss: core_clk at SS: skew 187.5 ps over 100 ps, from u_clocking.u_csr_divider.divided$_SDFF_PP0_/CLK to u_access.u_stagger.ram_write_data[58]$_DFFE_PP_/CLK

The divider's clock came early on purpose, so that the csr flops, behind it, the clock mux and
their own tree, arrived with the core flops. Its branch now waits until it comes within 55 ps
of the core flops' mean, and the csr flops come about 145 ps after the core flops:

::

    balance 7: core flops 299.3 ps, divider 257.9 ps, csr flops 445.6 ps, at the mux 340.2 ps from the divider and 333.6 ps direct

Timing repair takes the offset on the paths between the two clocks. The worst of them,
``u_csr.cfg_trrd`` into the scheduler's timer, had 147 ps in run 15.

Weight bus, broadcast inputs and hold margin
--------------------------------------------

Run 20 took three changes from the cell count by class (record cell_counts). The bus's hops
keep only their planned repeaters behind a strong first driver, the broadcast's input flops
take their clock one tree level earlier, and the top's route stage repairs hold with 10 ps in
hand, as the clock-tree stage does, since the margin for flat timing lies inside the
partitions. The run gives the same layout at four and six threads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 12 to 15
     - Runs 16 and 20, sign-off 21 and 22
   * - Partition
     - 76.356 x 92.34 um, 7,051 um2
     - 76.356 x 86.4 um, 6,597 um2
   * - Partition utilization, placed / routed
     - 54.25% / 56.55%
     - 57.86% / 60.41%
   * - Outline
     - 357.16 x 157.14 um, 56,124 um2, 2.27:1
     - 357.16 x 151.2 um, 54,002 um2, 2.36:1
   * - Setup at SS, partition / top / flat
     - +58.0 / +67.1 / +64.5 ps
     - +69.2 / +51.4 / +55.0 ps
   * - Hold at FF, partition / top / flat
     - +11.8 / +11.1 / +12.1 ps
     - +13.0 / +10.3 / +10.3 ps
   * - core_clk insertion and skew, every register at SS
     - 360.2 ps, 187.5 ps with the divider (29.2 ps without)
     - 335.5 ps, 70.0 ps
   * - Top cells after routing
     - 59,187
     - 56,574
   * - Router violations
     - 0
     - 0

The slacks are from the sign-off runs and the flat check. Setup of the top fell by 16 ps
with the csr offset and the tighter band. Its worst path runs from ``cmp_rsp_ready`` into the
response queue.
