Release 1.2 ECO
===============

Release 1.2 is a functional ECO on the routed channel partition of release 1.0. In 1.1 a beat
lost to a full elastic buffer shifted every later beat of the lane onto the next read, with a
clean ECC, and the last read never completed, so the response port stalled (review W-4). A
read-side pointer disagreement stopped the reader with reads outstanding, with the same stall.
In 1.2 either event takes the lane down from inside the partition, as a lane reset does, and
the lane comes up again by itself (Kinross-ETC interface, Lane faults; Kinross-ETC design,
Elastic buffer, Lane faults; review rows E2-1 to E2-4, R5-1 to R5-4, R6-1, R6-2 and T-4).

Releases 1.0 and 1.1 are not changed. ``make`` still rebuilds both, and the 1.1 ECO gives the
same database as before the ECO library was shared (``eco.odb`` checksum 24373ffe, final DEF
140f051c, before and after). The partition ECO starts from ``build/etc_channel/final``.

What was patched
----------------

``eco/etc_channel_1.2.patch`` is applied by make after the 1.1 patch to a copy of ``rtl``,
``tb``, ``tests`` and ``model`` under ``build/eco2/src/tree``.

=======================================  =======================================================
File                                     Change
=======================================  =======================================================
``rtl/channel/etc_elastic_buffer.sv``    sticky ``write_stopped`` (lost beat, or a read pointer
                                         outside the 24 codes or ahead of the writer) closes the
                                         write enable and crosses as a level; a lap bit per
                                         entry; ``lap_next`` sampled a cycle ahead of the read;
                                         sticky ``read_stopped``; ``late_flush`` recheck;
                                         overflow and underflow once per event, masked by the
                                         lane-down request
``rtl/channel/etc_lane_state.sv``        ``fault_down`` joins the lane-down request and the
                                         registered core reset to the strobe domain, and ends
                                         when the core sees the write side in reset
``rtl/channel/etc_ecc_decoder.sv``       ``late_flush`` returns the word in the syndrome stage
                                         with ``ret_error``
``rtl/channel/etc_channel.sv``           wiring
``tb/*``                                 fill case judged alone, overflow with real reads on each
                                         lane in ``sparse``, lane state polled in ``wander``, the
                                         5,100-cycle response bound in every run
``tests/faults/etc_fault_control.sv``    ten fault cases, run as a second top beside the bench
``model/*``, ``tests/model/*``           lane faults in the reference model, three tests
=======================================  =======================================================

The partition's ports, pins and outline are kept. The ECO's constraints
(``eco/constraints/etc_channel.*.sdc``) bound ``write_stopped`` into ``u_overflow_sync`` and the
lap bits into ``lap_next`` and ``late_flush`` at 640 ps without a hold check, in place of the
toggle's bound.

The ECO stage
-------------

The patched partition is synthesized with the released script and settings (20,525 cells). Its
registers are matched to the layout's by signal name (``scripts/eco_cones.py``). Nine registers
take their new input cones and 16 new registers are added with theirs: 419 gates copied back to
register outputs, the buffered ``core_rst`` and constants, reading 116 nets of the layout. Seven
registers are renamed: the toggle and its last value, which keep their places as
``write_stopped`` and ``overflow_last``, and five whose flop kind the resynthesis named
differently. The stop flag must also close the enable of all 1,728 entry registers and the
write pointer. Their cones in the layout read the captured valid through one inverter, so one
AND gate there (``eco_write_open``) makes that change for every one of them, in place of 1,728
copied cones. The sign-off equivalence and RTL checks prove the result against the patched RTL.

``flow/etc_channel/eco.tcl`` then works on the routed 1.0 database:

* fillers out, renames, the gate into its net, the copied gates and new registers created and
  wired, the old drivers swept back to the first cell that still has a load (17 gates)
* new cells placed at the mean of their connections; each new register takes the clock leaf
  that clocks its nearest register, and those on ``rx_clk`` join the strobe domain's fence with
  the gates whose loads lie in it (the 12 lap bits on ``clknet_leaf_5_rx_clk``)
* repair of setup, slew and hold with released cells locked in place and kept from resizing,
  and released nets kept apart from the ECO's nets, first on the extraction of 1.0, then on the
  ECO's own; incremental route after each round
* fillers back, database written; the released final stage, GDS stream and the partition's
  views (abstract and one Liberty view a corner, each in a session of its own) follow

The stage takes 18 s, the final stage 7 s, the views 23 s. The new LEF is identical to the
released one (``build/eco2/views/lef_compare.txt``).

The 1.2 top is the 1.1 top's layout. ``flow/kinross_etc/partition_views.tcl`` reads it with the
new views, times every path through the partition pins in both modes at SS and FF (setup
+58.7 ps, hold +23.0 ps) and writes the database again, byte for byte the same DEF as 1.1's.
The command refuses a [frozen] start that is the final layout itself, so the 1.2 top's table is
held against release 1.0 with exactly 1.1's exceptions and goals.

Changes
-------

=======================  ============  ==========================================================
Figure                   Sign-off      Reason
=======================  ============  ==========================================================
cells added              449 (≤ 460)   419 copied gates, 16 registers, 1 gate, 6 hold buffers,
                                       and the 7 renamed registers under their new names
cells removed            24 (≤ 24)     17 swept gates and the 7 old names
cells moved, resized     0, 0          released cells locked and kept from resizing
nets rerouted            686 (≤ 700)   the changed nets and the neighbours rewired with them
=======================  ============  ==========================================================

Before and after
----------------

Worst slack in ps on the partition's final extraction with the flow's constraints (scan pins
free), setup at SS and hold at FF (``make eco2-compare``).

================================  =====  =========  =========
Group                             Check  1.0        1.2
================================  =====  =========  =========
inputs iss, wrq, cfg              setup  71.6       71.6
                                  hold   13.1       13.0
core_rst                          setup  128.5      104.1
                                  hold   24.7       33.0
rx_data, rx_valid                 setup  345.0      345.0
                                  hold   35.1       35.1
outputs ret                       setup  128.6      133.4
                                  hold   51.3       48.2
outputs sts                       setup  117.2      110.9
                                  hold   53.5       50.4
outputs done, tx                  setup  137.7      143.3
                                  hold   54.3       54.1
write side of the buffer          setup  131.8      130.5
read checks of the buffer         setup  140.5      113.2
decoder error output              setup  119.3      44.6
lane state                        setup  140.5      137.9
================================  =====  =========  =========

The decoder's error output is now the partition's worst path: its copied cone reaches
``ret_error`` through a longer chain of gates than the released mapping did. Flat timing of the
1.2 top reads setup +44.6 ps (that path, in each copy) and hold +10.3 ps (the top's own scan
paths, as in 1.1).

Tests
-----

The sign-off bench (12 runs, 11.8 s) passes on the patched RTL. On the 1.1 RTL with the new
bench, ``sparse`` fails: 1,383 quarters with another read's data and a clean ECC, a stalled
response port, and no lane down. All ten fault runs fail on 1.1 (``overflow_alone``: 2,194
quarters with wrong data; ``read_side``: 40 stale quarters and underflow high for 2 to 6
cycles; ``write_side``: no lane down and no report). On 1.2 all ten pass in 13 s.

The fault runs turn off by name, in each of the four buffers, ``read_pointers_agree``,
``write_never_passes_read`` and ``read_occupancy_bound`` and print that list. Measured on 1.2:

==============================================================  =========  ============
Event                                                           Measured   Interface
==============================================================  =========  ============
lost beat to lane down, core edges (48 events, ten phases)      4          4 to 6
write-side check to lane down (16 events)                       4          4 to 6
reader's check to lane down, cycles (24 events)                 2          2
lane down to lane up, cycles (87 events, 2 events)              61, 63     58 to 70
10,000-cycle overflowing strobe: 88 times down, each up after   61         58 to 70
==============================================================  =========  ============

``overflow_fast_race`` failed on 1.2 as first written: a strobe at three and four times its
rate made the recheck flag a correct word, the event showed as an underflow and the lane went
down a cycle sooner, with every read still its own data or an error (review T-4). The
interface now bounds the reports and counts to twice the strobe rate, and the case judges the
faster strobe by what the interface gives for it.

CI
--

CI now runs in three lanes side by side (tools/ci.mk), with mutants and coverage on the 1.2
configurations only, and the fault runs outside the sign-off bench that mutants repeat. A trial
of ``.ci/run`` on a clean checkout of a062dd0 with an empty HOME took 15 min 12 s (912 s) and
passed every step, while a sign-off run of the top (8 threads) shared the machine. The CI
machine's own time is reported with the landing.

=============================  ==========  ======  ================================================
Step                           Lane        s       Notes
=============================  ==========  ======  ================================================
ci-flow                        flow        20      partition through placement, placement gate
ci-eqcheck                     flow        14      placed partition against its RTL
ci-early-etc_channel           flow        127
ci-floorplan-etc_channel       flow        3
ci-flow-top                    flow        449     partition to its views, top through placement
ci-early-kinross_etc           flow        248
ci-floorplan-kinross_etc       flow        3
ci-function-etc_channel        partition   110     lock, design, bench of 1.0
ci-function-etc_channel_1_2    partition   589     lock, design, bench, mutants, coverage of 1.2
model-test                     top         3
ci-model-1.2                   top         2
ci-faults                      top         16      ten fault cases
ci-function-kinross_etc        top         108     lock, design, bench of 1.0
ci-function-kinross_etc_1_2    top         783     lock, design, bench, mutants, coverage of 1.2
whole run                                  912     lanes of 864, 699 and 912 s
=============================  ==========  ======  ================================================

At release 1.1 the same steps ran one after the other in 1,580 s on the CI machine and in
46 minutes in a loaded trial.

Open
----

* R5-2 and W-7: a beat lost or added at capture while reads are outstanding, and a strobe that
  stops, are outside the two events that 1.2 covers.
* R6-2: a word torn by an overwrite may also set the corrected or uncorrectable report.
* The 16 new registers of the partition are plain flops off the scan chains.
* The lost-beat timing in the bench comes from its own reconstruction of the buffer.
