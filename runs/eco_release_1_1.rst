Release 1.1 ECO
===============

Release 1.1 is a functional ECO on the routed top of release 1.0. In 1.0 the five AXI4-Lite
ready and valid outputs were masked by ``csr_rst``, which holds ``csr_block``, a ``core_clk``
register. The outputs were then launched by two clocks, the constraints needed a setup false
path from ``csr_block``, and the top's timing views, which keep one clock's arcs at an output,
read ``axi_rvalid``'s hold 17.3 ps better than flat timing (review W-5). In 1.1 the outputs are
masked by ``csr_clk`` registers alone, and ``csr_clk_out`` passes a clock gate that keeps the
two ``csr_clk`` edges after a core reset, at which those registers still hold their old state,
off the port (Kinross-ETC design, Resets; review R4-1 to R4-4).

We change nothing of release 1.0. ``make`` still rebuilds its databases, and the ECO starts
from ``build/kinross_etc/final``.

What was patched
----------------

``eco/kinross_etc_1.1.patch`` is applied by make to a copy of ``rtl``, ``tb``, ``tests`` and
``model`` under ``build/eco/src/tree``.

===================================  ===========================================================
File                                 Change
===================================  ===========================================================
``rtl/top/etc_clocking.sv``          ``csr_output_block`` (reset synchronizer and
                                     ``csr_hold_sampled``), the gate ``u_csr_port_gate`` on
                                     ``csr_clk``, enable ``~(csr_block | core_rst)``, test
                                     enable ``scan_en``
``rtl/top/etc_clock_gate.sv``        new wrapper of the kit's ICGx1 cell
``rtl/models/ICGx1_ASAP7_75t_R.sv``  new behavioural model of that cell, for simulation only
``rtl/top/etc_csr.sv``               ready and valid outputs masked by ``csr_output_block``
``rtl/top/kinross_etc.sv``           ``csr_clk_out`` from the gate, ``scan_en`` to the clocking unit
``tb/*``                             port checks at every ``csr_clk_out`` edge, the AXI4-Lite reset
                                     cases inside ``resets`` and ``resets_random``, three runs of
                                     their own, ``scan_en`` driven in the shift check
===================================  ===========================================================

The ECO's constraints (``eco/constraints``) are those of 1.0 without the false path. The
Python model and its tests are unchanged, because they describe transfers and registers and
not clock edges. The interface states what the port now sees (Kinross-ETC interface, Clocks
and resets).

The ECO stage
-------------

The patched RTL is synthesized with the released script and settings. The cones of the five
outputs and the gate's enable and test pins are taken from that netlist back to register
outputs and ports (``scripts/eco_cones.py``): 14 gates and the gate cell, reading 10 nets of
the layout, the QN pins of ``csr_block``, ``csr_hold_sampled``, both reset synchronizers'
second stages and the five state registers of ``etc_csr``, and the port ``scan_en``.
``flow/kinross_etc/eco.tcl`` then works on the routed 1.0 database:

* fillers out, the copied gates created and wired, the old drivers of the five ports swept
  back to the first cell that still has a load
* the gate in place of the buffer that synthesis had put ahead of ``csr_clk_out``, so the
  port buffer and the clock tree above it stay
* new cells placed at the mean of their connections and legalized, every released cell
  locked
* repair of setup, slew and hold with released cells locked in place and kept from resizing,
  and released nets kept apart from the ECO's nets and the AXI4-Lite output cones, first on
  the 1.0 extraction and again on the ECO's own after routing
* incremental global route, detailed route of the changed nets, fillers back

The released final stage then extracts, reports and places the bumps on that database.

Runs
----

Run 25 spliced the gate between the port buffer and the port and repaired on the extraction
of 1.0. The gate adds about 55 ps at SS and 25 ps at FF to ``csr_clk_out``, and every
AXI4-Lite output is timed against it, so the untouched ``axi_rdata`` paths missed hold:

::

    axi_rdata[3] (output)     374.28  337.62  -36.66 (VIOLATED)      func_FF
    axi_rdata[3] (output)     672.18  611.40  -60.78 (VIOLATED)      shift_SS

Run 26 put the gate in place of the synthesis buffer ahead of the port buffer, which takes one
buffer delay back, and repaired a second time on the ECO's own extraction, since the first
round's timer had read ``axi_rdata[3]`` at +0.3 ps. It still left -4.1 ps in shift at FF: the
output nets were open to repair, but the buffers that drive them were not. Run 27 opened every
net of the AXI4-Lite output cones back to their registers, and hold closed at +10.3 ps. The
frozen check then found 55 released cells moved by one to three sites: repair legalizes its
buffers itself, and the released cells were locked only around the stage's own legalization.
Run 28 locks them before repair, and no released cell moves. Run 29 has the gate's enable of
R4-4, found by the testbench in scan capture after R4-2's fix, and is the final layout.

=================================  =======  =======  =======  =======  =======
Figure (flow report)               Run 25   Run 26   Run 27   Run 28   Run 29
=================================  =======  =======  =======  =======  =======
setup at SS, ps                    +49.4    +49.4    +49.4    +49.4    +49.4
hold at FF, functional, ps         -36.7    +2.2     +10.3    +10.3    +10.3
hold, worst scene, ps              -60.8    -4.1     +10.3    +10.3    +10.3
cells added                        44       46       102      102      107
cells removed                      19       20       20       20       20
released cells moved               0        0        55       0        0
nets rerouted by the stage         57       59       157      157      162
=================================  =======  =======  =======  =======  =======

The 107 cells of run 29 are the 14 copied gates, the clock gate, 85 hold buffers, 5 slew
buffers and 2 wire-length buffers. The 20 removed cells are the five ports' old output gates
and port buffers, 11 buffers of their old cones and the buffer that the gate replaces. The
router also rewired neighbours of the changed nets, which the sign-off command counts among
its rerouted nets.

Before and after
----------------

``make eco-compare`` times the released top and the ECO on the same corners, setup at SS and
hold at FF in the functional mode, with each layout's own constraints:

========================  ======  ======================  ======================
Paths                     Check   Release 1.0 ps          Release 1.1 ps
========================  ======  ======================  ======================
``axi_arready``           setup   476.4                   504.5
``axi_arready``           hold    40.0                    51.5
``axi_awready``           setup   473.4                   515.0
``axi_awready``           hold    41.0                    47.2
``axi_bvalid``            setup   487.2                   556.1
``axi_bvalid``            hold    46.7                    44.2
``axi_rvalid``            setup   555.4                   511.4
``axi_rvalid``            hold    24.7 (from csr_block)   56.0
``axi_wready``            setup   492.2                   537.8
``axi_wready``            hold    31.7                    34.0
``axi_rdata``             setup   650.5                   654.8
``axi_rdata``             hold    27.6                    17.5
``axi_rresp``             hold    61.9                    38.6
``axi_bresp``             hold    34.6                    28.3
from ``u_clocking``       setup   68.2                    58.6
from ``u_clocking``       hold    11.9                    12.0
to ``u_clocking``         setup   195.6                   185.7
to ``u_clocking``         hold    14.6                    14.8
gate enable               setup   (no gate)               479.9
gate enable               hold    (no gate)               84.2
``csr_clk_out`` at SS     arrival 437.3 to 527.4          490.4 to 587.5
``csr_clk_out`` at FF     arrival 256.6 to 306.6          279.9 to 333.1
========================  ======  ======================  ======================

In 1.0 the ready and valid setup paths started at ``csr_hold_sampled`` because those from
``csr_block`` were false. In 1.1 they start at the csr reset synchronizer, which is timed in
full. The worst path from ``u_clocking``, the csr reset synchronizer to ``u_csr.sticky[20]``,
lost 9.6 ps to the load of the copied gate on that net and keeps 58.6 ps.

View read-back
--------------

``make handoff`` writes the top's views from the ECO's layout and reads them back against flat
timing of the same port delays. At the AXI4-Lite ports a view may read at most 1 ps better
than flat timing, and worse by the flat path's clock reconvergence credit and at most 10 ps
more. Every other port is held within 10 ps as before. Seen to fail: with the view's hold
slack of ``axi_rvalid`` set 14 ps above flat timing, the comparison gives ``model 70.0 ps
better than flat 56.0 ps`` and FAIL.

::

    abstract read-back of kinross_etc: PASS, 0 mismatches
    model read-back of etc_channel: PASS, 68 port checks judged, 0 misses, 0 estimates
    model read-back of kinross_etc: PASS, 96 port checks judged, 0 misses, 0 estimates

======================  =================  ==============  ================
``axi_rvalid`` hold FF  Flat timing ps     View ps         View - flat ps
======================  =================  ==============  ================
Release 1.0             24.7               42.1            +17.3
Release 1.1             56.0               48.9            -7.1 (credit 8.7)
======================  =================  ==============  ================

No AXI4-Lite port reads better in a view than in flat timing. The setup views of the ready
and valid outputs read 9.9 to 10.3 ps worse, against a credit of 9.1 ps, and the hold views
3.1 to 7.2 ps worse, against 4.7 or 8.7 ps (doc/integration.rst, Hand-off views).

Own checks on release 1.1
-------------------------

``make checks`` judges the ECO's layout, constraints and patched RTL. All six pass:

::

    setup  SS      54.6    0.0     0        85.8          97.6               >= 0   yes
    hold   FF      10.3    0.0     0        28.4          14.3               >= 0   yes
    core_clk  SS      every register               22297  335.9         70.4     600 / 100  yes
    Gray pointers: PASS
    3894 shift cycles at 5000 ps, scan_mode and scan_en high
    scan shift: PASS
    RTL: ... the AXI4-Lite ready and valid outputs from the first csr_clk_out edge, 12 cycles after release
    netlist: ... the AXI4-Lite ready and valid outputs from the first csr_clk_out edge, 12 cycles after release
    four-state reset: PASS

The four-state check now judges the five ready and valid outputs from the sample just ahead of
the first ``csr_clk_out`` edge after release, since they count at its edges only (review
R4-1). Seen to fail: with the gate's enable tied high, that edge comes 8 cycles after release
and finds all five unknown. The worst flat path through a partition pin, the core reset into
the partitions' command issue, lost 29 ps to the copied gate that now also reads that net and
keeps 85.8 ps.

The patched testbench, written from the interface, checks at every ``csr_clk_out`` edge that no transfer is accepted and no response given while the core
or the csr domain is in reset, and on ``core_clk`` that ``csr_clk_out`` has no edge that the
interface does not allow. Its reset cases run inside ``resets`` and ``resets_random``,
because sign-off takes at most 12 runs: each reset alone at its minimum length from 14
cycles of four kinds of transfer (56 each), both together in four arrangements (31 cases),
14 back-to-back core resets, and scan capture (24 core and 4 csr resets). After every core
reset the first access offered is taken at edge b + 14 exactly. On the released 1.0 RTL the
edge check fires at b + 8 and b + 10 of every core reset, and nine broken copies of the 1.1 RTL
make every new check fire at least once. On the final netlist the shift at the start of
every run moves every scan flop, so the output checks start once the held resets have passed
their synchronizers again, and the end of scan mode counts as a new start. All 12 runs then
pass on the ECO's final netlist from three random starts and from all ones.

Sign-off
--------

Run 30 is ``signoff run signoff/kinross_etc_eco.toml --release`` on the layout of run 29:

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      28 of 30 caught, 18 of 20 in control logic
    PASS  coverage     lines 99.637 %, branches 99.01 %
    PASS  ir           drop/VDD 2.1006 %, drop/VSS 1.7894 % (at most 2.5)
    PASS  drc, lvs
    PASS  goals        cells_added 107 (at most 110), cells_removed 20 (at most 20),
                       cells_moved 0, cells_resized 0, nets_rerouted 318 (at most 400)
    FAIL  record       1 figures are not in runs/signoff.csv (--record writes them): power_mw
    SIGNOFF FAIL kinross_etc_eco (not signed off): 30 passed; failed: record

Every check of the design passed. The record missed ``power_mw`` because the first recording
run, made before the testbench's netlist fix, had failed its power check and left that figure
out. A run of ``--only power --record`` wrote it, and the
release runs that followed are recorded in runs/release.rst.

Setup at SS is +51.4 ps and hold at FF +10.3 ps, as in release 1.0, and the worst paths are
the same. The goals on the frozen figures follow from the change: 14 copied gates, the gate,
and the hold and slew buffers of the 41 AXI4-Lite output paths that the gate delays (92);
the five old output cones and the buffer that the gate replaces (20); and the changed nets
with the neighbours that the router rewires (318 counted by sign-off, 162 by the stage).
The survivors of the mutants are those of release 1.0 (11, 22, 92, 99, review RV-4 and W-3),
none in the changed logic.

Not run: a shift-mode timing view, and the read-back of the typical views.
