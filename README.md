# Kinross-ETC

Kinross-ETC is the stacked-eDRAM tile controller of a 3D training accelerator. It takes
512-bit vector reads and writes from the compute cluster, schedules them as 128-bit quarters
onto four TSV channels of the eDRAM die above, and returns one response per request in
request order, at peak one vector per core cycle. Each channel returns its read data on its
own strobe, so most of the design brings four recovered clocks, their elastic buffers and
lane deskew into one core clock. The block is built in ASAP7 at 1.0 GHz as a top
`kinross_etc` with a channel partition `etc_channel` placed four times.

![Routed top of release 1.1: four channel partitions along the south edge, SRAMs and the top's logic in the band above, under the M8 and M9 power mesh](doc/layout.png)

Release 1.1 is a functional ECO on the routed top of release 1.0 (commit 466a904, tag 1.0).
Its AXI4-Lite outputs are launched by csr_clk registers alone, and csr_clk_out passes a clock
gate that holds it low after a core reset, so that the top's timing views read no AXI4-Lite
port better than flat timing (runs/eco_release_1_1.rst). The patch, its sign-off
configuration `signoff/kinross_etc_eco.toml` and the ECO stage leave release 1.0 as it was,
and `make` still rebuilds it. Commit ec706cc is release 1.1: `make signoff` from a clean
checkout gives SIGNOFF PASS for the partition, the 1.0 top and the ECO and every own check
passes, and `signoff run --release` passes on the ECO's configuration (runs/release.rst).

SUBARRAYS is 16, and the RTL is that of the freeze at commit f16239c with assertions added
since (runs/rtl_freeze.rst). The partition and everything in the top but the ECO's 107 cells
and 20 removed ones are those of release 1.0: the figures marked 1.0 below come from its
recorded sign-off runs 21 and 22 on the layouts of runs 16 and 20 and are unchanged. The
figures marked 1.1 come from the ECO's sign-off run 30 on the layout of run 29 and from the
project's own checks (`make checks`), which judge release 1.1. Figures that rest on the SRAMs'
typical-only timing views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func, with 5% OCV and 30 ps uncertainty | 1,000 ps | partition +69.2 ps (1.0), top +51.4 ps (1.1), flat across both levels +54.6 ps (1.1) | sign-off 21, 30; flat check |
| Hold at FF, func | met | partition +13.0 ps (1.0), top +10.3 ps (1.1), flat +10.3 ps (1.1) | sign-off 21, 30; flat check |
| Setup and hold in shift (200 MHz) | met | top +59.0 ps and +10.3 ps (1.1) | sign-off 30 |
| AXI4-Lite views against flat timing | no view port better than flat | none better; worse by the reconvergence credit plus at most 1.2 ps | make handoff (1.1) |
| core_clk insertion and skew, partitions included | 600 ps, 100 ps | 335.9 ps, 70.4 ps over 22,297 registers at SS, the csr_clk divider included (1.1) | own check |
| rx_clk insertion and skew over capture flops | 350 ps, 80 ps | 148.3 ps, 11.8 ps (1.0, unchanged) | own check |
| Gray pointer buses (8) from routed parasitics | 640 ps, 120 ps spread | at most 224.9 ps, spread at most 88.2 ps at SS; 102.1 ps and 38.5 ps at FF (1.0, unchanged) | own check |
| Receive latency | 12 core cycles | worst 9.998 cycles over 12,510 judged reads in RTL, 11.13 with clock insertion and crossing (1.0 and 1.1) | bench wander |
| Peak read throughput | 950 per 1,000 cycles | 1,000 (consecutive vectors) | bench workload |
| 40,000-cycle wander run | no overflow, no underflow | passes; strobes 2.01 to 2.04 unit intervals, lanes 3.0 cycles apart | bench wander |
| SLVT share | 35% of cells | partition 0.1%, top 6.1%, whole 2.3% (1.1) | own check |
| Partition utilization | 58% | 57.86% after placement, 60.41% routed | own check |
| Die area (goals) | partition 6,680 um², top 54,400 um² | 6,597 um² and 54,002 um² (1.0, kept by the ECO) | sign-off 21, 30 |
| ECO changes (goals of release 1.1) | 110 added, 20 removed, none moved or resized, 400 nets rerouted | 107 added, 20 removed, 0 moved, 0 resized, 318 nets rerouted | sign-off 30 |
| Channels between partitions | 12 um | 10.04 um | own check |
| Block outline | about 2.3:1 | 357.16 x 151.2 um, 2.36:1 | own check |
| Layers | partition M1-M5, top M7, M8-M9 power | as limited; no router violation at either level | sign-off 21, 30 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.30% (VDD, 1.0), top 2.10% (VDD, 1.1), from the bumps | sign-off 21, 30 |
| DRC and LVS | no class beyond a stock block's | pass at both levels | sign-off 21, 30 |
| Instances | about 110,000 placed | 139,615 placed and 152,046 routed without taps, fillers and macros; 115,161 at synthesis (1.0); the ECO adds 107 and removes 20 | runs/cell_counts.rst |
| Scan | 16 chains, shift at 200 MHz | every chain flushed, no wrong or unknown bit | own check |
| Four-state reset | no control output unknown | 17 outputs known, RTL and netlists of 1.1: 12 from release, the AXI4-Lite ready and valid outputs from the first csr_clk_out edge | own check |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS for the partition (27 checks, 1.0), the 1.0 top (29) and the ECO (31 with the release bars, 1.1), recorded in runs/signoff.csv | sign-off 21, 22, 30, 31 |

Open or not met:

- The design is larger than the specification's estimate of about 110,000 placed instances.
  The top's own logic is 33,349 cells at synthesis against an estimate of 18,000, and S is
  already at the bottom of its range (Kinross-ETC design, Size).
- The sign-off command's clock_skew_ns for the top reads 192.9 ps in release 1.1 (189.8 ps
  in 1.0). It is taken in the shift mode, where the csr flops run on core_clk about 145 ps
  after the core flops, because the divider now counts in the functional skew (review RV-5).
  In the functional mode the top's core_clk registers spread over 71.4 ps.
- The AXI4-Lite ready and valid outputs are defined at csr_clk_out edges only. While
  csr_clk_out is stopped by a core reset they keep their old values between edges (review
  W-6, Kinross-ETC interface, Clocks and resets).
- Mutants 11 and 92 survive at the top, with a specification that leaves their effect free,
  and the overflow outcome with real reads is not specified (review RV-4, W-4).
- Random addresses stream at about 0.83 vectors per cycle against 1.0 for consecutive
  vectors (R3-2).

## Documents

- `doc/plan.rst`: the specification, with the derivation of sizes and margins, floorplan,
  clocking and the model-checking results.
- `doc/interface.rst`: ports, registers, address map, ordering outcomes and resets.
- `doc/integration.rst`: the notes for chip integration.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/release.rst` records releases 1.0 and 1.1, and `runs/eco_release_1_1.rst` the ECO.
- `runs/handoff_results.rst`: the report of the eight Gray crossings from routed parasitics at
  SS and FF, and the 40,000-cycle wander run.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building and testing

The test command, which CI runs from a clean checkout:

    make test

It runs the reference model's tests, the flow through placement of both levels with its
gate (no unconstrained endpoint, no constraint that matches nothing, legal macros, every
supply connected), the equivalence proof of the placed partition against its RTL, the early
sign-off of both levels, the floorplan and scan check, and the sign-off command's function
checks: lock, design, bench, mutants and coverage of the partition, lock, design and bench of
the released top, and design, bench, mutants and coverage of the ECO's patched RTL and
testbench. It ends with `ci: N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every testbench run in the simulator, with the figures each prints |
| `make model` | the Murphi models, the starvation guard included (needs Debian's `rumur`; outside CI) |
| `make etc_channel-views` | the partition from RTL to GDS, its LEF and a Liberty view a corner |
| `make kinross_etc-gds` | the top from RTL to GDS, with the partition's views |
| `make checks` | the project's own checks on the builds: flat timing, clock trees, Gray pointer buses, floorplan figures, scan shift, four-state reset |
| `make eco` | the ECO of release 1.1: the patch in `eco/` applied to a copy of the sources, synthesis of the patched top, the ECO stage on the routed 1.0 top, GDS |
| `make eco-sim` | the patched testbench |
| `make signoff` | both levels of release 1.0 from the checkout to GDS, then the ECO, the sign-off command on the partition, the 1.0 top and the ECO, then `make checks` on release 1.1 (outside CI) |
| `make handoff` | the hand-off views of release 1.1 (the partition's of 1.0, the top's of the ECO) and their read-back, in `build/handoff/` |

Sign-off is the machine's `signoff` command, configured in `signoff/etc_channel.toml`,
`signoff/kinross_etc.toml` and, for release 1.1, `signoff/kinross_etc_eco.toml`, with the
locked limits beside them; only SIGNOFF PASS counts as signed off. The targets that the command does not measure are judged by the project's own checks
(`make checks`, listed in `tools/README.rst`).

`make handoff` writes, for each level, the GDS, the abstract LEF, a Liberty view at the slow,
typical and fast corners, the final netlist, the SPEF (the kit has one set of extraction rules,
which serves every corner) and the SDC of both modes, as written and as the timer read them.
The LEF is read back against the GDS, and each Liberty view against flat timing of the same
port constraints (runs/handoff_views.rst).

The project needs the installed ASAP7 kit and flow scripts (`$FLOW_HOME`), OpenROAD, Yosys,
Verilator, KLayout, Python 3 with pytest, the `signoff` command and the four tools named in
`tools/README.rst`. The build folder `build/` may be a link to a cache folder.
