# Kinross-ETC

Kinross-ETC is the stacked-eDRAM tile controller of a 3D training accelerator. It takes
512-bit vector reads and writes from the compute cluster, schedules them as 128-bit quarters
onto four TSV channels of the eDRAM die above, and returns one response per request in
request order, at peak one vector per core cycle. Each channel returns its read data on its
own strobe, so most of the design brings four recovered clocks, their elastic buffers and
lane deskew into one core clock. The block is built in ASAP7 at 1.0 GHz as a top
`kinross_etc` with a channel partition `etc_channel` placed four times.

![Routed top: four channel partitions along the south edge, SRAMs and the top's logic in the band above, under the M8 and M9 power mesh](doc/layout.png)

Both levels are signed off: `make signoff` from a clean checkout gives SIGNOFF PASS for the
partition and the top, and every one of the project's own checks passes. SUBARRAYS is 16. The RTL is frozen at commit f16239c (runs/rtl_freeze.rst). Figures below
come from the recorded sign-off runs of both levels on the layouts of runs 12 and 13
(runs/s16_closure.rst) and from the project's own checks (`make checks`) on the same layouts.
Figures that rest on the SRAMs' typical-only timing views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func, with 5% OCV and 30 ps uncertainty | 1,000 ps | partition +58.0 ps, top +67.1 ps, flat across both levels +64.5 ps | sign-off 14, 15; flat check |
| Hold at FF, func | met | partition +11.8 ps, top +11.1 ps, flat +12.1 ps | sign-off 14, 15; flat check |
| Setup and hold in shift (200 MHz) | met | top +512.0 ps and +11.1 ps | sign-off 15 |
| core_clk insertion and skew, partitions included | 600 ps, 100 ps | 360.2 ps, 29.2 ps over 22,296 registers at SS | own check |
| rx_clk insertion and skew over capture flops | 350 ps, 80 ps | 146.9 ps, 9.2 ps | own check |
| Gray pointer buses (8) from routed parasitics | 640 ps, 120 ps spread | at most 194.1 ps, spread at most 78.6 ps | own check |
| Receive latency | 12 core cycles | at most 10,000 ps from launching strobe to response (wander run) | bench |
| Peak read throughput | 950 per 1,000 cycles | 1,000 (consecutive vectors) | bench workload |
| 40,000-cycle wander run | no overflow, no underflow | passes | bench wander |
| SLVT share | 35% of cells | partition 0.2%, top 6.1%, whole 2.4% | own check |
| Partition utilization | 58% | 54.2% after placement, 56.5% routed | own check |
| Channels between partitions | 12 um | 10.04 um | own check |
| Block outline | about 2.3:1 | 357.16 x 157.14 um, 2.27:1 | own check |
| Layers | partition M1-M5, top M7, M8-M9 power | as limited; no router violation at either level | sign-off 14, 15 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.28%, top 1.87%, from the bumps | sign-off 14, 15 |
| DRC and LVS | no class beyond a stock block's | pass at both levels | sign-off 14, 15 |
| Cells | about 110,000 placed | 115,038 over all levels (partition 20,453 and top 33,249 at synthesis) | sign-off 15 |
| Scan | 16 chains, shift at 200 MHz | every chain flushed, no wrong or unknown bit | own check |
| Four-state reset | no control output unknown | 17 outputs known from release, RTL and netlists | own check |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels (partition 26 checks, top 29), recorded in runs/signoff.csv | sign-off 14, 15 |

The sign-off command's own clock_skew_ns figure for the top reads 186 ps. Its definition is
not given, and it has no limit in the configuration; the project's flat check of the
specification's skew over every core_clk register gives 29.2 ps.

Open items are listed in `doc/design_review.rst`: the starvation guard's grown refresh
bounds rest on a derivation, since the model that would prove them runs past five minutes
(W-2), and six mutants survive at the top with the reason for each (W-3). Random addresses
stream at about 0.83 vectors per cycle against 1.0 for consecutive vectors (R3-2).

## Documents

- `doc/plan.rst`: the specification, with the derivation of sizes and margins, floorplan,
  clocking and the model-checking results.
- `doc/interface.rst`: ports, registers, address map, ordering outcomes and resets.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
- `runs/handoff_results.rst`: the report of the eight Gray crossings from routed parasitics,
  and the 40,000-cycle wander run.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building and testing

The test command, which CI runs from a clean checkout:

    make test

It runs the reference model's tests, the flow through placement of both levels with its
gate (no unconstrained endpoint, no constraint that matches nothing, legal macros, every
supply connected), the equivalence proof of the placed partition against its RTL, the early
sign-off of both levels, the floorplan and scan check, and the sign-off command's lock,
design, bench, mutants and coverage checks at both levels. It ends with
`ci: N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every testbench run in the simulator, with the figures each prints |
| `make model` | the Murphi models (needs Debian's `rumur`; outside CI); `make model-guard` adds the starvation guard |
| `make etc_channel-views` | the partition from RTL to GDS, its LEF and a Liberty view a corner |
| `make kinross_etc-gds` | the top from RTL to GDS, with the partition's views |
| `make checks` | the project's own checks on the builds: flat timing, clock trees, Gray pointer buses, floorplan figures, scan shift, four-state reset |
| `make signoff` | both levels from the checkout to GDS, the sign-off command at each level, then `make checks` (outside CI) |

Sign-off is the machine's `signoff` command, configured in `signoff/etc_channel.toml` and
`signoff/kinross_etc.toml` with the locked limits beside them; only SIGNOFF PASS counts as
signed off. The targets that the command does not measure are judged by the project's own checks
(`make checks`, listed in `tools/README.rst`).

The hand-off views are written under `build/`: each level's GDS, DEF, netlist and SPEF in
`build/LEVEL/final/`, and the partition's LEF and one Liberty view per corner in
`build/etc_channel/views/`. The constraints for both modes are `constraints/LEVEL.func.sdc`
and `constraints/LEVEL.shift.sdc`.

The project needs the installed ASAP7 kit and flow scripts (`$FLOW_HOME`), OpenROAD, Yosys,
Verilator, KLayout, Python 3 with pytest, the `signoff` command and the four tools named in
`tools/README.rst`. The build folder `build/` may be a link to a cache folder.
