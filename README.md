# Kinross-ETC

Kinross-ETC is the stacked-eDRAM tile controller of a 3D training accelerator. It takes
512-bit vector reads and writes from the compute cluster, schedules them as 128-bit quarters
onto four TSV channels of the eDRAM die above, and returns one response per request in
request order, at peak one vector per core cycle. Each channel returns its read data on its
own strobe, so most of the design brings four recovered clocks, their elastic buffers and
lane deskew into one core clock. The block is built in ASAP7 at 1.0 GHz as a top
`kinross_etc` with a channel partition `etc_channel` placed four times.

![Placed top: four channel partitions along the south edge, SRAMs in the band above](doc/layout.png)

**The design is not signed off.** The table below gives what is measured so far and the
run that measured it; every open item stands in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, partition | 1,000 ps | +84.7 ps slack, extracted | runs 7 |
| core_clk setup, top access paths | 1,000 ps | +15.6 ps at placement, not routed | runs 9 |
| Hold at FF, partition | met | +13.6 ps | runs 7 |
| core_clk insertion and skew | 600 ps, 100 ps | partition alone 152.7 ps, 5.9 ps; top tree not signed off | runs 6 |
| rx_clk insertion and skew | 350 ps, 80 ps | 129.6 ps, 14.2 ps over all 1,904 rx flops | runs 6 |
| Gray pointer buses | 640 ps, 120 ps spread | bounded by constraints; report from routed parasitics not written | open |
| Receive latency | 12 core cycles | at most 10,000 ps from launching strobe to response, release included (wander run) | bench wander |
| Peak read throughput | 950 per 1,000 cycles | 1,000 | bench workload |
| 40,000-cycle wander run | no overflow, no underflow | passes | bench wander |
| SLVT share | 35% | partition 0.0%, top synthesis 2.4% | runs 6, 8 |
| Partition utilization | 58% | 55.2% after tree and repair | runs 6 |
| Channels between partitions | 12 um | 10.04 um | runs 9 |
| Block outline | about 2.3:1 | 338.1 x 146.9 um, 2.30:1 | runs 9 |
| Layers | partition M1-M5, top M7 | partition routed on M2-M5; top not routed | runs 6 |
| Static IR drop | 0.5% partition share of 3% | 0.26% VDD, 0.23% VSS | runs 7 |
| Cells | partition about 23,000, top about 18,000 | 24,073 placed; top 38,806 synthesized at S = 32 | runs 6, 8, sizing_trial |
| Sign-off | SIGNOFF PASS at both levels | partition FAIL (bench, coverage, mutants, gate simulation); top not run | runs 7 |

Eight of the twelve testbench runs pass. The credits and mixed runs find refresh intervals
over 500 cycles and accesses past the refresh deadline, and three runs from a random start
trip the elastic buffer's pointer assertions before reset has acted (doc/design_review.rst,
rows T-1 to T-3). The sizing trial puts S = 16 nearest the estimates; the design is still
at S = 32 (runs/sizing_trial.rst).

## Documents

- `doc/plan.rst`: the specification, with the derivation of sizes and margins, floorplan,
  clocking and the model-checking results.
- `doc/interface.rst`: ports, registers, address map, ordering outcomes and resets.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building and testing

The test command, which CI runs from a clean checkout:

    make test

It runs the reference model's tests, the flow through placement of both levels with its
gate (no unconstrained endpoint, no constraint that matches nothing, legal macros, every
supply connected), the equivalence proof of the placed partition against its RTL, the early
sign-off of both levels, the floorplan and scan check, and the sign-off command's lock,
design and bench checks at both levels. It ends with `ci: N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every testbench run in the simulator, with the figures each prints |
| `make model` | the two Murphi models (needs Debian's `rumur`; outside CI) |
| `make etc_channel-gds` | the partition from RTL to GDS and its views |
| `make kinross_etc-place` | the top through placement, from the partition's views |

Sign-off is the machine's `signoff` command, configured in `signoff/etc_channel.toml` and
`signoff/kinross_etc.toml` with the locked limits beside them; only SIGNOFF PASS counts as
signed off.

The project needs the installed ASAP7 kit and flow scripts (`$FLOW_HOME`), OpenROAD, Yosys,
Verilator, KLayout, Python 3 with pytest, the `signoff` command and the four tools named in
`tools/README.rst`. The build folder `build/` may be a link to a cache folder.
