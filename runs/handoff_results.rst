Hand-off results
================

Release 2.0
-----------

Release 2.0 implements both levels again, with clock gates in both (runs/release_2_0.rst), and
the partition was laid out again for the timing-value fix (runs/timing_values.rst), so both
results were taken on the final layouts: the Gray crossings by ``make check-gray-pointers`` on
the routed partition of run 79 inside the top of run 80, and the wander run on the RTL of
commit 47736bb, from the sign-off's bench run (run 81). The crossings lie inside the
partition, so the top's later routes (runs 84 and 93) leave them as they are.

=====================================  ======  =========  =========  =========  ======
Crossing, each of the four partitions  Corner  Max ps     Min ps     Spread ps  Limit
=====================================  ======  =========  =========  =========  ======
read pointer, core_clk to rx_clkN      SS      218.2      165.0      53.3       640 / 120
write pointer, rx_clkN to core_clk     SS      300.4      244.3      56.1       640 / 120
stop flag, rx_clkN to core_clk         SS      277.5      240.2                 640
read pointer                           FF      98.8       77.6       21.1       640 / 120
write pointer                          FF      140.4      113.7      26.7       640 / 120
stop flag                              FF      129.0      112.5                 640
=====================================  ======  =========  =========  =========  ======

The write pointer's bits take about 80 ps more than in 1.2 and the stop flag about 50 ps more:
the partition's flow repairs hold in the shift mode too, where the write side's registers and
their core_clk synchronizers are timed on one clock, and each write-pointer bit has one to
three delay cells in front of its first stage. The spread stays under 57 ps.

The wander run of 2.0 lasts 40,396 cycles, with the figures of 1.2: strobes through 2.018,
2.043, 2.017 and 2.013 unit intervals, lanes up to 2.999 core cycles apart, every lane up at
each of 34 polls, at most 5 words in each buffer (6 by the write side's count), and of 12,609
judged reads the worst at 9.998 cycles in RTL against the bound of 12.

Release 1.2
-----------

Release 1.2 changes the channel partition (runs/eco_release_1_2.rst), so both results were
taken again on it: the Gray crossings from the ECO's routed parasitics inside the top of
release 1.1 (``make check-gray-pointers`` on ``build/eco2/final`` and ``build/eco2/top``), and
the wander run on the RTL with both patches. The four partitions are copies of one layout, so
each has the same figures.

=====================================  ======  =========  =========  =========  ======
Crossing, each of the four partitions  Corner  Max ps     Min ps     Spread ps  Limit
=====================================  ======  =========  =========  =========  ======
read pointer, core_clk to rx_clkN      SS      241.9      131.9      110.0      640 / 120
write pointer, rx_clkN to core_clk     SS      221.5      160.3      61.2       640 / 120
stop flag, rx_clkN to core_clk         SS      225.7      195.1                 640
read pointer                           FF      110.7      62.3       48.4       640 / 120
write pointer                          FF      100.7      77.3       23.3       640 / 120
stop flag                              FF      106.0      89.2                  640
=====================================  ======  =========  =========  =========  ======

The stop flag (``write_stopped``) is new in 1.2 and crosses as a level through a two-stage
synchronizer. The read pointer's spread grew from 88.2 to 110.0 ps, since the ECO's wires run
beside its bits.

The wander run of 1.2 lasts 40,396 cycles. The strobes wander through 2.018, 2.043, 2.017 and
2.013 unit intervals, and lanes arrive up to 2.999 core cycles apart. No overflow, underflow or
lane-down event occurs: ``STICKY`` stays clear and ``STATUS`` shows every lane up at each of 34
polls and at the end. Each buffer held at most 5 words, the write side counting 6. Of 12,609
judged reads, the worst took 9.998 cycles from its launching strobe edge to the reassembly
write in RTL, 11.13 with the clock insertion and crossing delay, against the bound of 12.

The sections below are those of release 1.0.


The two results that the specification asks for beyond closure, from the final layouts (runs
16 and 20, built from commit 78ff351, records utilization_closure and cell_counts) and the
testbench of commit 4e1236d on the RTL of commit 6c23e63, whose logic is that of the freeze.

Gray crossings
--------------

``make check-gray-pointers`` writes the table from the routed partition's extracted
parasitics, timed flat in the top at the slow corner (SS, 0.63 V, 100 C) and at the fast one
(FF), with 5% derates. A bit's delay runs from the pointer flop's clock pin to the first stage
of its synchronizer, late for the max delay and early for the min delay. The spread is the
longest late delay less the shortest early one. The four copies of the partition share one
layout, so their rows agree. The limits are 640 ps of delay and 120 ps of spread.

.. list-table::
   :header-rows: 1

   * - bus
     - corner
     - bits
     - max delay ps
     - min delay ps
     - spread ps
     - limits ps
     - pass
   * - u_channel0 read pointer, core_clk to rx_clk0
     - SS
     - 5
     - 224.9
     - 136.7
     - 88.2
     - 640 / 120
     - yes
   * - u_channel0 write pointer, rx_clk0 to core_clk
     - SS
     - 5
     - 210.4
     - 157.4
     - 53.0
     - 640 / 120
     - yes
   * - u_channel1 read pointer, core_clk to rx_clk1
     - SS
     - 5
     - 224.9
     - 136.7
     - 88.2
     - 640 / 120
     - yes
   * - u_channel1 write pointer, rx_clk1 to core_clk
     - SS
     - 5
     - 210.4
     - 157.4
     - 53.0
     - 640 / 120
     - yes
   * - u_channel2 read pointer, core_clk to rx_clk2
     - SS
     - 5
     - 224.9
     - 136.7
     - 88.2
     - 640 / 120
     - yes
   * - u_channel2 write pointer, rx_clk2 to core_clk
     - SS
     - 5
     - 210.4
     - 157.4
     - 53.0
     - 640 / 120
     - yes
   * - u_channel3 read pointer, core_clk to rx_clk3
     - SS
     - 5
     - 224.9
     - 136.7
     - 88.2
     - 640 / 120
     - yes
   * - u_channel3 write pointer, rx_clk3 to core_clk
     - SS
     - 5
     - 210.4
     - 157.4
     - 53.0
     - 640 / 120
     - yes
   * - u_channel0 read pointer, core_clk to rx_clk0
     - FF
     - 5
     - 102.1
     - 63.6
     - 38.5
     - 640 / 120
     - yes
   * - u_channel0 write pointer, rx_clk0 to core_clk
     - FF
     - 5
     - 96.7
     - 76.0
     - 20.7
     - 640 / 120
     - yes
   * - u_channel1 read pointer, core_clk to rx_clk1
     - FF
     - 5
     - 102.1
     - 63.6
     - 38.5
     - 640 / 120
     - yes
   * - u_channel1 write pointer, rx_clk1 to core_clk
     - FF
     - 5
     - 96.7
     - 76.0
     - 20.7
     - 640 / 120
     - yes
   * - u_channel2 read pointer, core_clk to rx_clk2
     - FF
     - 5
     - 102.1
     - 63.6
     - 38.5
     - 640 / 120
     - yes
   * - u_channel2 write pointer, rx_clk2 to core_clk
     - FF
     - 5
     - 96.7
     - 76.0
     - 20.7
     - 640 / 120
     - yes
   * - u_channel3 read pointer, core_clk to rx_clk3
     - FF
     - 5
     - 102.1
     - 63.6
     - 38.5
     - 640 / 120
     - yes
   * - u_channel3 write pointer, rx_clk3 to core_clk
     - FF
     - 5
     - 96.7
     - 76.0
     - 20.7
     - 640 / 120
     - yes

Wander run
----------

The testbench's ``wander`` run lasts 40,362 cycles of reads only. Each strobe wanders through
at least two unit intervals of phase, and the lanes arrive up to three core cycles apart. The
run fails on an elastic-buffer overflow or underflow and on any read whose reassembly write
comes more than 12 core cycles after the strobe edge that launched its latest quarter. The
bench takes the reassembly write as the response at the port less two cycles, the release in
the RTL, and judges every read, with no allowance for the response before it.

It also reaches the worst case of the specification (review row R2-4): strobe 1 first settles
with its edges 2 ps behind core_clk edges, so that the read side just misses each one, and
then every strobe drifts two unit intervals early under an unbroken stream of reads. The
elastic-buffer occupancy is the bench's own reconstruction from the strobe edges it drives and
the buffer's specified pipeline, since the bench cannot look inside the design, and it matched
the response port for every read. An assertion in the buffer holds the read side to four
words in the same run.

::

  test wander seed 2 period 1000 ps
  all resets released at cycle 101
  case R2-4: strobe 1 edges 2 ps after core_clk edges, then 4075 cycles of reads while every strobe drifted 2000 ps early, 0 strobe edges without a beat on lane 1
  case R2-4: lane 1 held 3 words before the drift and up to 5 during it (bench reconstruction), worst latency 9.998 cycles
  FIGURE strobe_excursion_ui_lane0 2.017
  FIGURE strobe_excursion_ui_lane1 2.042
  FIGURE strobe_excursion_ui_lane2 2.017
  FIGURE strobe_excursion_ui_lane3 2.013
  FIGURE lane_arrival_spread_cycles 2.999
  FIGURE ebuf_peak_words_lane0 5
  FIGURE ebuf_peak_writer_count_lane0 6
  FIGURE ebuf_peak_words_lane1 5
  FIGURE ebuf_peak_writer_count_lane1 6
  FIGURE ebuf_peak_words_lane2 5
  FIGURE ebuf_peak_writer_count_lane2 6
  FIGURE ebuf_peak_words_lane3 5
  FIGURE ebuf_peak_writer_count_lane3 6
  FIGURE latency_vectors_judged 12510
  FIGURE worst_receive_latency_cycles 9.998
  requests 12510 responses 12510 port stalls 0 broadcast cycles 40359
  FIGURE cycles 40362
  BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - Phase excursion, unit intervals
     - 2.017
     - 2.042
     - 2.017
     - 2.013
   * - Largest occupancy, words from strobe edge to read
     - 5
     - 5
     - 5
     - 5
   * - Largest write-side count
     - 6
     - 6
     - 6
     - 6

Lanes arrive up to 2.999 core cycles apart. 12,510 reads were judged, and the worst took
9.998 core cycles from its launching strobe edge to the reassembly write, against 12. The RTL
runs with ideal clocks, so the specification's 1.13 cycles of rx_clk insertion, crossing and
SRAM clock delay come on top, which gives its 11.13 cycles. The excursions exceed two unit
intervals by up to 42 ps of random jitter in the bursty parts of the run; the drift of the
R2-4 case is exactly two unit intervals, without jitter.
