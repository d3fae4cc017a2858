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
