Runs
====

One row per run that reached a stage. Setup slack is at SS (0.63 V, 100 C) with 5% OCV and
30 ps uncertainty, before extraction unless the stage says otherwise. Hold is at FF. Area is
the standard-cell area in um2 without taps and fill. Overflow and DRC counts start with
global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
     - Record
   * - 1
     - etc_channel
     - synthesis, S = 32
     - -7 (estimate)
     -
     -
     -
     -
     - 3,123
     - partition_first_place.rst
   * - 2
     - etc_channel
     - placement, no scan
     - +125.4
     - 0
     -
     -
     -
     -
     - partition_first_place.rst
   * - 3
     - etc_channel
     - placement with scan
     - +83.4
     - 0
     -
     -
     -
     -
     - partition_first_place.rst
   * - 4
     - kinross_etc
     - synthesis, partitions as blackboxes
     - -347 (estimate)
     -
     -
     -
     -
     - 8,440
     - top_first_place.rst
   * - 5
     - kinross_etc
     - placement
     - -197.4
     - -122,018
     -
     -
     -
     - 10,222
     - top_first_place.rst
   * - 6
     - etc_channel
     - routed and extracted (cts, repair, route, final)
     - +83.0
     - 0
     - +13.6
     - 0
     - 0
     - about 3,600 (24,073 cells)
     - partition_routed.rst
   * - 7
     - etc_channel
     - sign-off, whole run
     - +84.7
     - 0
     - +13.6
     -
     - 0
     -
     - partition_routed.rst
   * - 8
     - kinross_etc
     - synthesis after the access-control rework
     - -177 (estimate)
     -
     -
     -
     -
     - 24,105
     - access_rework.rst
   * - 9
     - kinross_etc
     - placement after the rework
     - +15.6 on access paths, -623 on scan_en
     -
     -
     -
     -
     -
     - access_rework.rst
   * - 10
     - both
     - trial synthesis at S = 16, 24, 32
     -
     -
     -
     -
     -
     -
     - sizing_trial.rst
   * - 11
     - kinross_etc
     - routed at S = 32, first route
     - -287.6 (flow); -15.6 sign-off func
     - -15,766 (flow)
     - -518.3 (flow)
     -
     - 43
     - 8,419
     - top_first_route.rst
   * - 12
     - etc_channel
     - routed at S = 16
     - +49.1
     - 0
     - +11.2
     - 0
     - 0
     - 3,754
     - s16_closure.rst
   * - 13
     - kinross_etc
     - routed at S = 16
     - +66.2
     - 0
     - +12.1
     - 0
     - 0
     - 7,934
     - s16_closure.rst
   * - 14
     - etc_channel
     - sign-off, whole run, recorded
     - +58.0
     - 0
     - +11.8
     -
     - 0
     - 3,754
     - s16_closure.rst
   * - 15
     - kinross_etc
     - sign-off, whole run, recorded
     - +67.1
     - 0
     - +11.1
     -
     - 0
     - 7,934
     - s16_closure.rst
   * - 16
     - etc_channel
     - routed at 58% (76.356 x 86.4 um)
     - +54.5
     - 0
     - +13.1
     - 0
     - 0
     - 3,748
     - utilization_closure.rst
   * - 17
     - kinross_etc
     - routed on the 151.2 um outline, divider moved
     - +49.3
     - 0
     - +12.3
     -
     - 74
     - 7,729
     - utilization_closure.rst
   * - 18
     - kinross_etc
     - routed, macros off the rail lines
     - +49.2
     - 0
     - +13.7
     - 1 edge
     - 0
     - 7,630
     - utilization_closure.rst
   * - 19
     - kinross_etc
     - 45 um band, stopped at global route
     - -192.3
     - -4,708
     - +15.0
     - 4 edges
     -
     - 7,935
     - utilization_closure.rst
   * - 20
     - kinross_etc
     - routed, weight-bus hops, broadcast clock, hold margin
     - +49.4
     - 0
     - +10.3
     - 1 edge
     - 0
     - 7,462
     - cell_counts.rst
   * - 21
     - etc_channel
     - sign-off, whole run, recorded
     - +69.2
     - 0
     - +13.0
     -
     - 0
     - 3,748
     - utilization_closure.rst
   * - 22
     - kinross_etc
     - sign-off, whole run, recorded
     - +51.4
     - 0
     - +10.3
     -
     - 0
     - 7,462
     - utilization_closure.rst
   * - 23
     - both
     - make signoff from a clean checkout of 466a904
     - +69.2 / +51.4
     - 0
     - +13.0 / +10.3
     -
     - 0
     - 3,748 / 7,462
     - release.rst
   * - 24
     - both
     - signoff run --release
     - +69.2 / +51.4
     - 0
     - +13.0 / +10.3
     -
     - 0
     - 3,748 / 7,462
     - release.rst
   * - 25
     - kinross_etc ECO
     - ECO stage, gate spliced at the port, repair on the 1.0 extraction
     - +49.4
     - 0
     - -36.7 (-60.8 shift at SS)
     -
     - 0
     - 7,464
     - eco_release_1_1.rst
   * - 26
     - kinross_etc ECO
     - gate in place of the synthesis buffer, second repair on the ECO's extraction
     - +49.4
     - 0
     - -4.1 (+2.2 functional)
     -
     - 0
     - 7,464
     - eco_release_1_1.rst
   * - 27
     - kinross_etc ECO
     - AXI4-Lite output cones open to hold repair
     - +49.4
     - 0
     - +10.3
     -
     - 0
     - 7,468
     - eco_release_1_1.rst
   * - 28
     - kinross_etc ECO
     - released cells locked through repair (0 moved)
     - +49.4
     - 0
     - +10.3
     -
     - 0
     - 7,468
     - eco_release_1_1.rst
   * - 29
     - kinross_etc ECO
     - gate closed by core_rst as well (R4-4), final ECO layout
     - +49.4
     - 0
     - +10.3
     -
     - 0
     - 7,469
     - eco_release_1_1.rst
   * - 30
     - kinross_etc ECO
     - signoff run --release, every design check passing, record short of one figure
     - +51.4
     - 0
     - +10.3
     -
     - 0
     - 7,469
     - eco_release_1_1.rst
   * - 31
     - kinross_etc ECO
     - signoff run --release
     - +51.4
     - 0
     - +10.3
     -
     - 0
     - 7,469
     - release.rst
   * - 32
     - etc_channel ECO 1.2
     - ECO stage, final stage and views on the routed 1.0 partition (419 gates copied, 16
       registers, one gate on the captured valid), extracted
     - +44.6
     - 0
     - +12.0
     -
     - 0
     - 3,792
     - eco_release_1_2.rst
   * - 33
     - etc_channel ECO 1.2
     - sign-off of the working build: every check but the record, which had no rows yet;
       figures then recorded
     - +63.2
     - 0
     - +11.9
     -
     - 0
     - 3,792
     - eco_release_1_2.rst
   * - 34
     - kinross_etc 1.2
     - sign-off of the working build (1.1 layout, 1.2 partition views): mutants and gatesim
       failed on the sparse run's pause check (review T-5), levels on run 33's record
     - +51.4
     - 0
     - +10.3
     -
     - 0
     - 7,469
     - eco_release_1_2.rst
   * - 35
     - kinross_etc 1.2
     - bench, gatesim, mutants and coverage after the pause check was fixed
     -
     -
     -
     -
     -
     -
     - eco_release_1_2.rst
   * - 36
     - etc_channel ECO 1.2
     - signoff run --release
     - +63.2
     - 0
     - +11.9
     -
     - 0
     - 3,792
     - release.rst
   * - 37
     - both levels, release 1.2
     - clean checkout: make signoff, SIGNOFF PASS on both 1.2 configurations, checks 6 of 6
     - +63.2 / +51.4
     - 0
     - +11.9 / +10.3
     -
     - 0
     - 3,792 / 7,469
     - release.rst
   * - 38
     - kinross_etc 1.2
     - signoff run --release
     - +51.4
     - 0
     - +10.3
     -
     - 0
     - 7,469
     - release.rst
   * - 39
     - kinross_etc 1.2 function
     - placement, buffers rebuilt
     - +63.8
     - 0
     - +21.7
     -
     -
     -
     - release_2_0.rst
   * - 40
     - etc_channel 1.2 function
     - clock tree, delay cells for hold
     - +36.4
     - 0
     - +10.2
     -
     -
     - 3,679
     - release_2_0.rst
   * - 41
     - etc_channel 2.0
     - routed, chains by location
     - +42.8
     - 0
     - +15.0
     -
     -
     - 3,333
     - release_2_0.rst
   * - 42
     - etc_channel 2.0
     - final, chains by clock branch
     - +27.6
     - 0
     - +15.0
     - 0
     - 0
     - 3,209
     - release_2_0.rst
   * - 43
     - kinross_etc 2.0
     - final
     - +30.4
     - 0
     - +9.3
     - 0
     - 0
     - 7,316
     - release_2_0.rst
   * - 44
     - etc_channel 2.0
     - signoff run --record
     - +31.9
     - 0
     - -4.6 (shift)
     -
     - 0
     - 3,209
     - release_2_0.rst
   * - 45
     - kinross_etc 2.0
     - signoff run --record
     - +38.1
     - 0
     - +9.7
     -
     - 0
     - 7,316
     - release_2_0.rst
   * - 46
     - etc_channel 2.0
     - final
     - +56.5
     - 0
     - +9.7
     - 0
     - 0
     - 3,262
     - release_2_0.rst
   * - 47
     - kinross_etc 2.0
     - global route (stopped)
     - +58.8
     - 0
     - +10.3
     - -
     - -
     - -
     - release_2_0.rst
   * - 48
     - kinross_etc 2.0
     - final
     - +70.2
     - 0
     - +10.4
     - 0
     - 0
     - -
     - release_2_0.rst
   * - 49
     - kinross_etc 2.0
     - final (own build)
     - +81.8
     - 0
     - +11.3
     - 0
     - 0
     - 6,969
     - release_2_0.rst
   * - 50
     - kinross_etc 2.0
     - final
     - +90.9
     - 0
     - +9.1
     - 0
     - 0
     - 7,052
     - release_2_0.rst
   * - 51
     - etc_channel 2.0
     - signoff run --record
     - +70.9
     - 0
     - +9.8
     -
     - 0
     - 3,262
     - release_2_0.rst
   * - 52
     - kinross_etc 2.0
     - final (sign-off stopped: lvs wells)
     - +83.8
     - 0
     - +11.1
     - 0
     - 0
     - 7,100
     - release_2_0.rst
   * - 53
     - kinross_etc 2.0
     - final
     - +83.8
     - 0
     - +11.1
     - 0
     - 0
     - 7,100
     - release_2_0.rst
   * - 54
     - kinross_etc 2.0
     - signoff run --record
     - +85.7
     - 0
     - +10.8
     -
     - 0
     - 7,100
     - release_2_0.rst
   * - 55
     - both, clean checkout
     - make signoff
     - +70.9 / +85.7
     - 0
     - +9.8 / +10.8
     -
     - 0
     - 3,262 / 7,100
     - release_2_0.rst
   * - 56
     - kinross_etc 2.0
     - final, one weight repeater a bit
     - +57.2
     - 0
     - +5.2
     - 0
     - 0
     - 7,059
     - release_2_0.rst
   * - 57
     - kinross_etc 2.0
     - final, response queue slots
     - +74.9
     - 0
     - +7.7
     - 0
     - 0
     - 6,926
     - release_2_0.rst
   * - 58
     - kinross_etc 2.0
     - final, run 57 with RVT tree buffers
     - +41.3
     - 0
     - +10.9
     - 0
     - 0
     - 6,890
     - release_2_0.rst
   * - 59
     - kinross_etc 2.0
     - final, one-hot head copies
     - +61.9
     - 0
     - +9.7
     - 0
     - 0
     - 6,842
     - release_2_0.rst
   * - 60
     - kinross_etc 2.0
     - final, run 59 with RVT tree buffers
     - +66.5
     - 0
     - +2.2
     - 0
     - 0
     - 6,989
     - release_2_0.rst
   * - 61
     - kinross_etc 2.0
     - final, run 60 with 32-sink clusters
     - +63.6
     - 0
     - -11.4
     - 0
     - 0
     - 6,937
     - release_2_0.rst
   * - 62
     - kinross_etc 2.0
     - final, run 59 rebuilt at 8 threads
     - +61.9
     - 0
     - +9.7
     - 0
     - 0
     - 6,842
     - release_2_0.rst
   * - 63
     - kinross_etc 2.0
     - final, gates on refresh flags and pair matrices
     - +78.0
     - 0
     - +6.2
     - 0
     - 0
     - 6,920
     - release_2_0.rst
   * - 64
     - kinross_etc 2.0
     - final, run 63 rebuilt at 8 threads; make checks
     - +78.0
     - 0
     - +6.2
     - 0
     - 0
     - 6,920
     - release_2_0.rst
   * - 65
     - kinross_etc 2.0
     - final, hold history ungated; make checks 8/8
     - +47.8
     - 0
     - +10.6
     - 0
     - 0
     - 6,919
     - release_2_0.rst
   * - 66
     - kinross_etc 2.0
     - signoff run --record: levels and pending row fail
     - +51.0
     - 0
     - +11.3
     - 
     - 0
     - 6,919
     - release_2_0.rst
   * - 67
     - etc_channel 2.0
     - signoff run --record, SIGNOFF PASS
     - +70.9
     - 0
     - +9.8
     - 
     - 0
     - 3,262
     - release_2_0.rst
   * - 68
     - kinross_etc 2.0
     - signoff run: 28 pass, levels fails (run 67 not ended)
     - +51.0
     - 0
     - +11.3
     - 
     - 0
     - 6,919
     - release_2_0.rst
   * - 69
     - kinross_etc 2.0
     - final, port fixes (90fa0c5): 117 SRAM inputs miss hold
     - +69.6
     - 0
     - -21.3
     - 
     - 0
     - 6,763
     - port_fixes.rst
   * - 70
     - kinross_etc 2.0
     - final, delay cells at SRAM inputs; make checks 8/8
     - +70.1
     - 0
     - +10.2
     - 
     - 0
     - 6,776
     - port_fixes.rst
   * - 71
     - etc_channel 2.0
     - signoff run --record on run 46 rebuilt, SIGNOFF PASS
     - +70.9
     - 0
     - +9.8
     - 
     - 0
     - 3,262
     - port_fixes.rst
   * - 72
     - kinross_etc 2.0
     - signoff run --record on run 70, SIGNOFF PASS
     - +70.3
     - 0
     - +6.7
     - 
     - 0
     - 6,776
     - port_fixes.rst
   * - 73
     - both 2.0
     - make signoff from a clean checkout of 965870f: SIGNOFF PASS at both levels, checks 8/8
     - +70.3
     - 0
     - +6.7
     - 
     - 0
     - 6,776
     - port_fixes.rst
   * - 74
     - etc_channel 2.0
     - final stage on 24cbdd4 (timing values followed while running)
     - +65.1
     - 0
     - +12.5
     - 
     - 0
     - 3,314
     - timing_values.rst
   * - 75
     - kinross_etc 2.0
     - final stage on 24cbdd4 with run 74's views
     - +83.3
     - 0
     - +10.8
     - 
     - 
     - 6,999
     - timing_values.rst
   * - 76
     - etc_channel 2.0
     - signoff run on run 74, stopped: coverage failed the unit testbench (a fall of TRFC shortened a running refresh)
     - 
     - 
     - 
     - 
     - 
     - 
     - timing_values.rst
   * - 77
     - etc_channel 2.0
     - final stage on d6bbf1f, overtaken before sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - timing_values.rst
   * - 78
     - etc_channel 2.0
     - final stage on 3b88027; the top on it stopped for the review's fault TF-3
     - 
     - 
     - 
     - 
     - 
     - 
     - timing_values.rst
   * - 79
     - etc_channel 2.0
     - final stage on 47736bb
     - +58.4
     - 0
     - +11.3
     - 
     - 0
     - 3,486
     - timing_values.rst
   * - 80
     - kinross_etc 2.0
     - final stage on 47736bb; detailed routing left 39 markers
     - +75.3
     - 0
     - +11.0
     - 
     - 39
     - 6,977
     - timing_values.rst
   * - 81
     - etc_channel 2.0
     - signoff run --record on run 79, SIGNOFF PASS
     - +72.4
     - 0
     - +10.9
     - 
     - 0
     - 3,486
     - timing_values.rst
   * - 82
     - kinross_etc 2.0
     - signoff run on run 80, stopped: LVS failed on 35 shorts
     - 
     - 
     - 
     - 
     - 
     - 
     - timing_values.rst
   * - 83
     - kinross_etc 2.0
     - route stage from run 80's tree, global routing with 40% less M5 and M6 over the SRAMs
     - +42.8
     - 0
     - +8.5
     - 
     - 0
     - 7,020
     - timing_values.rst
   * - 84
     - kinross_etc 2.0
     - final stage with that route stage
     - +63.4
     - 0
     - +10.6
     - 
     - 0
     - 7,020
     - timing_values.rst
   * - 85
     - kinross_etc 2.0
     - signoff run --record on run 84, failed the own-power goal (17.123 mW)
     - +61.0
     - 0
     - +10.6
     - 
     - 0
     - 7,020
     - timing_values.rst
   * - 86
     - both 2.0
     - make handoff on runs 79 and 84: 6 of 6 steps pass
     - 
     - 
     - 
     - 
     - 
     - 
     - timing_values.rst
   * - 87
     - kinross_etc 2.0
     - final stage with power recovery in the route stage: no cell changed
     - +65.4
     - 0
     - +7.4
     - 
     - 0
     - 7,012
     - timing_values.rst
   * - 88
     - kinross_etc 2.0
     - final stage with sizing-only setup repair at placement
     - +73.4
     - 0
     - -1.7
     - 
     - 0
     - 6,783
     - timing_values.rst
   * - 89
     - kinross_etc 2.0
     - final stage with hold repair to 16 ps
     - +79.1
     - 0
     - -1.7
     - 
     - 0
     - 
     - timing_values.rst
   * - 90
     - kinross_etc 2.0
     - final stage with delay cells behind input ports under 25 ps (at the register)
     - +73.1
     - 0
     - -3.4
     - 
     - 0
     - 
     - timing_values.rst
   * - 91
     - kinross_etc 2.0
     - the same at the first gate past the port buffer, 411 cells
     - +72.2
     - 0
     - -2.0
     - 
     - 0
     - 
     - timing_values.rst
   * - 92
     - kinross_etc 2.0
     - the same under 40 ps, 814 cells
     - +70.6
     - 0
     - -2.4
     - 
     - 0
     - 
     - timing_values.rst
   * - 93
     - kinross_etc 2.0
     - final stage on c34c523: port buffers on extracted hold misses to RVT (one)
     - +73.4
     - 0
     - +4.3
     - 
     - 0
     - 6,783
     - timing_values.rst
   * - 94
     - kinross_etc 2.0
     - signoff run --record on run 93, SIGNOFF PASS
     - +70.5
     - 0
     - +5.2
     - 
     - 0
     - 6,783
     - timing_values.rst
   * - 95
     - both 2.0
     - make checks on runs 79 and 93: 8 of 8 pass
     - +69.4 (flat)
     - 0
     - +3.2 (flat)
     - 
     - 
     - 
     - timing_values.rst
   * - 96
     - both 2.0
     - make handoff on runs 79 and 93: 6 of 6 steps pass
     - 
     - 
     - 
     - 
     - 
     - 
     - timing_values.rst
