Sizing trial
============

Both levels were synthesized at S = 16, 24 and 32 from copies of the package, after the
access-control rework.

.. list-table::
   :header-rows: 1

   * - S
     - Partition cells / flops
     - Top own cells / flops
     - Access control cells / flops
     - Total
   * - 16
     - 20,387 / 5,582
     - 31,127 / 7,351
     - 18,083 / 3,684
     - 112,675
   * - 24
     - 20,910 / 5,651
     - 35,113 / 7,970
     - 22,135 / 4,303
     - 118,753
   * - 32
     - 21,254 / 5,715
     - 38,806 / 8,546
     - 25,809 / 4,879
     - 123,822

At S = 16 the top was synthesized with the partition as a blackbox from its RTL, since the
partition's views exist only at 32, so that count comes from the synthesis log. S = 16 comes
nearest the total of about 110,000 and the top's estimate, and moves the partition away from
its 23,000 by 3%. The design stays at S = 32 until the layouts, views and bench are rerun at
16. At S = 24 the access control's peak-write unit test reaches 0.927 picks per cycle, under
its 0.95 threshold, because the test's stream repeats subarrays at that size.
