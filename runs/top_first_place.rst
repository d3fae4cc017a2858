Top first placement
===================

The first synthesis of ``kinross_etc``, with the four partitions as blackboxes from their
placed views, gave the top's own logic 63,007 cells and 12,460 flops, against the
specification's estimate of about 18,000 cells. The scheduler alone held 21,509 cells and
3,648 flops, the four refresh channels 3,196 flops, the response queue 1,545 and the
request input stage 1,127. With four partitions of 23,443 cells the placed total would be
about 173,000, against about 110,000.

Placed in a 338 x 147 um outline (2.30:1), the top missed timing by 197 ps:

.. code-block:: text

   slack    depth start                    end
   -197.4   29    u_channel0/sts_lane_up   u_access.u_scheduler.row_timer[351]/D
   -177.3   29    u_channel0/sts_lane_up   u_access.u_scheduler.cmpl_slot[17]/D
   -144.8   6     scan_en                  u_channel3/scan_en
   -128.9   5     scan_mode                u_clocking.u_csr_clock_mux/A1

The lane-up status of each partition travels about 150 um to the scheduler and then
through some 22 gates of the one-cycle pick. The pick also carried a one-hot subarray mask
of 32 bits per quarter in each of the 16 window entries and a pairwise address compare
across the window, which is most of the scheduler's area. The band above the partitions
reached 65 to 77% before scan, tree and hold buffers.

Fixes that followed, in the RTL of the access control: register each lane-up flag on
arrival at the top, keep the request-port valid off the ready register's logic, store
compact subarray fields in the entries and compute same-address order once at insertion,
and count refresh ages in prescaled ticks. The sizing parameter is chosen after these
changes from a synthesis at S = 16, 24 and 32.

The scan-enable and scan-mode paths fail only because the flow's constraints leave those
pins free so that shift paths get hold repair; the sign-off modes hold them by case
analysis. The scan-enable budget of 500 ps at both the top port and the partition pin
leaves nothing for the wire between them and is to be split.

The runs were made on the tree committed as 2489d0c.
