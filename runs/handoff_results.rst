Hand-off results
================

The two results that the specification asks for beyond closure, from the layouts and the
testbench at the RTL freeze (record s16_closure).

Gray crossings
--------------

The table was written by ``checks/gray_pointers.py`` (``make check-gray-pointers``) from the
routed partition's extracted parasitics, timed flat in the top at the slow corner (SS, 0.63 V,
100 C) with 5% derates. A bit's delay runs from the pointer flop's clock pin to the first stage
of its synchronizer, late for the max delay and early for the min delay. The spread is the
longest late delay less the shortest early one. The four copies of the partition share one
layout, so their rows agree.

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - max delay ps
     - min delay ps
     - spread ps
     - limits ps
     - pass
   * - u_channel0 read pointer, core_clk to rx_clk0
     - 5
     - 194.1
     - 115.5
     - 78.6
     - 640 / 120
     - yes
   * - u_channel0 write pointer, rx_clk0 to core_clk
     - 5
     - 175.1
     - 131.2
     - 43.8
     - 640 / 120
     - yes
   * - u_channel1 read pointer, core_clk to rx_clk1
     - 5
     - 194.1
     - 115.5
     - 78.6
     - 640 / 120
     - yes
   * - u_channel1 write pointer, rx_clk1 to core_clk
     - 5
     - 175.1
     - 131.2
     - 43.8
     - 640 / 120
     - yes
   * - u_channel2 read pointer, core_clk to rx_clk2
     - 5
     - 194.1
     - 115.5
     - 78.6
     - 640 / 120
     - yes
   * - u_channel2 write pointer, rx_clk2 to core_clk
     - 5
     - 175.1
     - 131.2
     - 43.8
     - 640 / 120
     - yes
   * - u_channel3 read pointer, core_clk to rx_clk3
     - 5
     - 194.1
     - 115.5
     - 78.6
     - 640 / 120
     - yes
   * - u_channel3 write pointer, rx_clk3 to core_clk
     - 5
     - 175.1
     - 131.2
     - 43.8
     - 640 / 120
     - yes

Wander run
----------

The testbench's ``wander`` run lasts 40,000 cycles. Each strobe wanders through two unit
intervals of phase, and the lanes arrive up to three core cycles apart. The run asserts that no
elastic buffer overflows or underflows and that every vector reaches the reassembly buffer within
the 12-cycle bound. Excerpt of its log in the sign-off bench check:

::

  test wander seed 2 period 1000 ps
  all resets released at cycle 101
  FIGURE max_receive_latency_ps 10000
  requests 11230 responses 11230 port stalls 6 broadcast cycles 40375
  channel accesses 11230 11230 11230 11230 refreshes 1438 1438 1438 1438
  FIGURE cycles 40378
  BENCH PASS

The latency figure counts from the strobe edge that launches the latest quarter to the response,
the response queue included, so it bounds the receive latency of the specification from above.
