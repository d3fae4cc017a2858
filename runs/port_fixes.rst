Port fixes on release 2.0
=========================

Three faults at the top's ports were mended in the RTL at commit 90fa0c5, and the top was laid
out again from synthesis. The partition's RTL did not change, and its layout is run 46's,
rebuilt from the commit. This record holds the runs, numbered on from runs/README.rst.

The faults
----------

Each fault has a port test in ``tests/ports`` (``make sim-ports``) that fails on 8977f47 and
passes on 90fa0c5.

.. list-table::
   :header-rows: 1

   * - Test
     - 8977f47
     - 90fa0c5
   * - csr_timing: TRC 31, TRRD 7, TRFC 63, one csr reset under 16-byte traffic, then 16
       csr resets under 64-byte traffic at TRC 7
     - 1,040 rule breaks on ``tx_cmdN`` (accesses to one subarray 10 cycles apart, activates
       1 to 4 apart, accesses 20 cycles after a refresh)
     - 0
   * - core_reset: twelve core resets under traffic
     - a transfer at edge a + 2 in 12 of 12
     - 0
   * - write_credits: 64-byte writes to one block, 16-byte writes to one subarray
     - ready low with four quarters free at 771 of 795, 847 of 936, 395 of 408 and 377 of 414
       judged edges
     - 0, and ready never high with fewer than four free after a write

* A csr reset returned ``TRC``, ``TRRD`` and ``TRFC`` to 10, 1 and 20 at once, and the
  access control and the partitions took them straight from the registers. The core now keeps
  copies that load only in a cycle with no request outstanding and none accepted, as the
  interleave and the refresh deadline already did.
* ``cmp_req_ready`` and ``cmp_rsp_valid`` are registers that the core reset clears first at
  edge a + 2, where they still showed their old values. ``core_rst`` masks both from the cycle
  before that edge. It is the synchronizer's second stage, so no register is added behind the
  first.
* Ready asked for five free write-buffer quarters on every channel in both interleaves. Four
  must now be free in the cycle in which ready is high, so only a 16-byte write taken in the
  cycle before asks for five.

The locked testbench passes on the new RTL. Its order run reads 208 and 223 64-byte vectors
per 1,000 cycles (197 and 240 on 8977f47) because the run is 342 cycles shorter with the
credit change, and its read measurements start at another refresh phase.

Run 69: the top from 90fa0c5
----------------------------

The top's flow from synthesis on the new RTL: 30,590 cells at synthesis (30,293 in run 65),
46,581 after routing. The final stage read setup +69.6 ps at SS and hold -21.3 ps at FF.
``signoff run --only slack``:

::

    FAIL  slack        32 of 36 items passed
        fail hold/func/FF: -0.022213 ns (at least 0), u_channel2/ret_data[85] to
             u_reorder.gen_slice[5].u_reassembly.u_macro/wdata_in[21];
             117 of 18437 endpoints miss, by 1.612 ns in all

All 117 are write-data pins of reassembly slices 0 and 5. Each is a net from a partition's
``ret_data`` pin straight to the SRAM pin, and the route stage's hold repair improved none of
them (RSZ-0064, the worst at -42.9 ps in every call, also with ``-allow_setup_violations``).
The two SRAMs' clock leaves read 248 ps at FF, against 182 ps for the other 64x64 SRAMs, while
the partitions' launching flops read about the same as the top's. The same flow on 8977f47
gives run 65 exactly on this machine (50,344 cells, +47.8 ps and +10.6 ps at the final stage),
so the misses come with the new placement, not with the machine.

Run 70: delay cells at SRAM inputs
----------------------------------

After repair, the route stage now puts delay cells at each SRAM pin that still misses hold and
whose setup has over 200 ps to spare, sized to what is missing, in up to four rounds (commit
1426f1e). In a trial on run 69's clock-tree database the four rounds closed every miss.

.. list-table::
   :header-rows: 1

   * - Final stage of the flow
     - Run 69
     - Run 70
   * - Setup at SS
     - +69.6 ps
     - +70.1 ps
   * - Hold at FF
     - -21.3 ps
     - +10.2 ps (+2.4 ps at SS)
   * - Cells without taps and fillers
     - 46,581
     - 46,716, of which 135 delay cells at SRAM inputs

Cells by class after routing (scripts/cell_classes.py):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 65
     - Run 70
   * - Logic from synthesis
     - 30,293
     - 30,094
   * - Port buffers
     - 3,513
     - 3,513
   * - Timing and design-rule repair
     - 9,518
     - 6,508
   * - Hold buffers
     - 5,301
     - 4,878
   * - Clock trees
     - 856
     - 859
   * - Top without taps, fillers and macros
     - 50,344
     - 46,716
   * - All levels, routed
     - 122,112
     - 118,484

Run 71: sign-off of the partition
---------------------------------

The partition rebuilt from the commit, whose sign-off also runs the whole block's testbench
on the new RTL (``signoff run --record``):

::

    SIGNOFF PASS etc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, faults, record
    power_mw=6.204 setup_slack_ns=0.070942 hold_slack_ns=0.009822

These are run 51's and run 67's figures, so the rebuilt layout is run 46's. Three control
mutants of 20 survive (101, 102, 108), against five in release 1.2.

Run 72: sign-off of the top
---------------------------

``signoff run --record`` on run 70, started after run 71 had ended:

::

    SIGNOFF PASS kinross_etc: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
    record
    power_mw=142.87 own_power_mw=16.773 setup_slack_ns=0.070292 hold_slack_ns=0.006709

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 66 (8977f47)
     - Run 72
   * - Setup at SS, func
     - +51.0 ps
     - +70.3 ps
   * - Hold, worst corner
     - +11.3 ps
     - +6.7 ps (func SS; FF +10.1 ps)
   * - Shift setup and hold
     - +90.6 ps, +11.3 ps
     - +80.1 ps, +10.4 ps
   * - Own-cell power on the workload
     - 16.77 mW
     - 16.77 mW (clock 3.31, sequential 5.14, combinational 8.32)
   * - Block power
     - 142.9 mW
     - 142.9 mW
   * - Static drop
     - 1.61%
     - 1.61%
   * - ``clock_skew_ns``
     - 225.9 ps
     - 225.4 ps
   * - Mutants, all and control
     - 90%
     - 86.7% and 90.0%

Mutants 12, 13, 23, 24 and 102 survive the locked testbench, and 95, which takes out the
16-byte write's fifth-entry term, survives it too. Port test write_credits fails on that
change, but the sign-off's mutant check runs only the locked testbench.

Own checks
----------

``make checks`` on runs 46 and 70 first failed the reset-values check on 22 bits: the list,
made from 5b7c684's RTL, held the csr reset's old effect on the partitions' row cycle and
refresh time and on the scheduler's TRRD timers. The list was made again from 5b7c684 with
``tests/cases/reset_values_reference.patch`` (90fa0c5's change), and all eight checks pass:

::

    check  corner  WNS ps  failing  through pins  inside partitions
    setup  SS      64.2    0        64.2          78.5
    hold   FF      3.7     0        18.7          12.2
    core_clk  SS  every register  22341  insertion 399.9  skew 54.9
    reset values: 8,325 core, 254 csr, 136 a lane, RTL and both netlists, no mismatch
    checks: 8 passed, 0 failed

The Gray pointer buses and stop flags read as in runs 46 and 65 (at most 286.1 ps, spread
73.7 ps; flags 253.6 ps), since they lie inside the partition.

Run 73: make signoff from a clean checkout
------------------------------------------

A clone of commit 965870f, with its own build folder, ran ``make signoff FLOW_THREADS=8
CHECK_THREADS=12`` in one go (74 minutes): both levels from the RTL to GDS, the sign-off
command on each, then the own checks.

::

    etc_channel SIGNOFF PASS etc_channel: 27 passed; not applicable: lock, frozen, macros,
                antenna, rebuilt, levels, faults
    kinross_etc SIGNOFF PASS kinross_etc: 29 passed; not applicable: lock, frozen, antenna,
                rebuilt, faults
    checks: 8 passed, 0 failed

Both final DEFs equal the working build's byte for byte, and the figures equal runs 71 and 72
(the ``record`` check compares them with runs/signoff.csv and passes). The command judges the
lock only from the working checkout, where it passed in runs 71 and 72.

``make gating`` on the new RTL passes (the fault runs after a lane down, and the gate
behaviour checks of 23 groups: 30 of 30).

``make handoff`` on runs 46 and 70 writes both levels' views and passes its six read-backs
(abstracts against the GDS, Liberty views against flat timing).

Not run on this design: ``signoff run --release`` (release 2.0 stays
undeclared while the partition's utilization stands in signoff/pending) and the wander figures
other than the locked bench's (its wander run passes in runs 71 to 73).

CI on a clean checkout of commit 9904983 with an empty HOME passed every step in 809 s
(13.5 minutes with the package check):

::

    ci-flow 22 s, ci-eqcheck 8 s, ci-early-etc_channel 123 s, ci-floorplan-etc_channel 1 s,
    ci-flow-top 239 s, ci-early-kinross_etc 178 s, ci-floorplan-kinross_etc 4 s,
    ci-function-etc_channel 529 s, model-test 2 s, sim-ports 44 s, ci-faults 21 s,
    ci-function-kinross_etc 742 s
    ci: 12 passed, 0 failed
