# Kinross-ETC

Kinross-ETC is the stacked-eDRAM tile controller of a 3D training accelerator. It takes
512-bit vector reads and writes from the compute cluster, schedules them as 128-bit quarters
onto four TSV channels of the eDRAM die above, and returns one response per request in
request order, at peak one vector per core cycle. Each channel returns its read data on its
own strobe, so most of the design brings four recovered clocks, their elastic buffers and
lane deskew into one core clock. The block is built in ASAP7 at 1.0 GHz as a top
`kinross_etc` with a channel partition `etc_channel` placed four times.

![Routed top of release 2.0's layout (run 93): four channel partitions along the south edge, SRAMs and the top's logic in the band above, under the M8 and M9 power mesh](doc/layout.png)

Main holds release 2.0's design: release 1.2's function, implemented again at both levels
from synthesis with clock gates on 282 register groups and fewer buffers (Kinross-ETC design,
Clock gating; runs/release_2_0.rst), with three port fixes after it (runs/port_fixes.rst): the
die's timing is kept through a csr reset under traffic, the compute ports give no transfer at
the first edge of a core reset, and ready asks for four free write-buffer quarters, not five.
A fix of the die's timing values followed (runs/timing_values.rst): a row cycle, activate gap
or refresh that is running when the core takes a raised `TRC`, `TRRD` or `TRFC` is now
lengthened to it (a fall shortens row cycles and gaps, and leaves refreshes alone), so a
`TRFC` written after a reset reaches the refreshes begun under the reset value. Both levels
were laid out again for it and sign off from the working build (runs 81 and 94), and the
project's own checks pass (run 95).
The top's own cells draw 16.92 mW on the workload against the goal of 17.0 mW (25.5 mW in
release 1.2). Release 2.0 is not declared: the partition's placed utilization stays below the
floorplan check's target inside release 1.2's outline (signoff/pending), and `signoff run
--release` has not been run on this design, so the targets table below gives the figures of
release 1.2, and the 2.0 figures follow it.

| Release | Commit | What changed | How it is rebuilt |
|---|---|---|---|
| 1.0 | 466a904 | both levels from RTL to GDS, signed off | `make`, `make signoff` from that commit |
| 1.1 | ec706cc | functional ECO on the routed top: AXI4-Lite outputs held low in a core reset, a clock gate on `csr_clk_out` | `make eco`, `make signoff` from that commit |
| 1.2 | 0ce20ae | functional ECO on the routed partition: an elastic-buffer overflow or pointer disagreement takes the lane down, and it comes up again by itself | `make eco2`, `make signoff` from that commit |

Each release's databases and views rebuild with make from its commit, and its recorded
sign-off runs stand (runs/release.rst). The ECO scripts of 1.1 and 1.2
(`flow/kinross_etc/eco.tcl`, `flow/etc_channel/eco.tcl` and `flow/eco/edits.tcl`) stay in the
tree outside the build and CI, and run with the make of those commits. The sign-off's lock now holds release 1.2's testbench,
so a repeated sign-off of an earlier release needs the limits and testbench of its time, which
its commit holds.

SUBARRAYS is 16, and the RTL is that of the freeze at commit f16239c with assertions added
since (runs/rtl_freeze.rst) and the changes of 1.1 and 1.2. Figures marked 1.2 come from the
sign-off runs of the 1.2 configurations and the project's own checks. Figures marked 1.0 or 1.1
come from those releases' recorded runs and are unchanged in 1.2. Figures that rest on the
SRAMs' typical-only timing views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func, with 5% OCV and 30 ps uncertainty | 1,000 ps | partition +63.2 ps, top +51.4 ps, flat across both levels +44.6 ps (1.2) | sign-off 33, 34; flat check |
| Hold at FF, func | met | partition +11.9 ps, top +10.3 ps, flat +10.3 ps (1.2) | sign-off 33, 34; flat check |
| Setup and hold in shift (200 MHz) | met | partition +424.3 ps and +11.9 ps, top +58.8 ps and +10.3 ps (1.2) | sign-off 33, 34 |
| AXI4-Lite views against flat timing | no view port better than flat | none better (1.2 views, read-back passes at both levels) | make handoff (1.2) |
| core_clk insertion and skew, partitions included | 600 ps, 100 ps | 335.9 ps, 70.4 ps at SS, the csr_clk divider included (1.2) | own check |
| rx_clk insertion and skew over capture flops | 350 ps, 80 ps | 148.3 ps, 11.8 ps (1.2) | own check |
| Gray pointer buses (8) and stop flags (4) from routed parasitics | 640 ps, 120 ps spread | at most 241.9 ps, spread at most 110.0 ps at SS; flags at most 225.7 ps (1.2) | own check |
| Receive latency | 12 core cycles | worst 9.998 cycles over 12,609 judged reads in RTL, 11.13 with clock insertion and crossing (1.2) | bench wander |
| Peak read throughput | 950 per 1,000 cycles | 1,000 (consecutive vectors, schedule table loaded); 810 to 960 without a table once the channels' refreshes have drifted apart (2.0 with the port fixes) | bench workload; make sim-drift |
| 40,000-cycle wander run | no overflow, no underflow | passes with no lane-down event; strobes 2.01 to 2.04 unit intervals, lanes 3.0 cycles apart (1.2) | bench wander |
| Lane fault: lost beat to lane down, lane down to up | interface: 4 to 6 edges, 58 to 70 cycles | 4 edges, 61 cycles (63 in 2 of 87 events) (1.2) | fault runs |
| SLVT share | 35% of cells | partition 0.4%, top 6.1% (1.2) | own check |
| Partition utilization | 58% | 57.86% after placement (1.0), 61.1% routed (1.2) | own check |
| Die area (goals) | partition 6,680 um², top 54,400 um² | 6,597 um² and 54,002 um² (kept by both ECOs) | sign-off 33, 34 |
| ECO changes (goals of release 1.2, partition) | 460 added, 24 removed, none moved or resized, 700 nets rerouted | 449 added, 24 removed, 0 moved, 0 resized, 686 nets rerouted | sign-off 33 |
| Channels between partitions | 12 um | 10.04 um | own check |
| Block outline | about 2.3:1 | 357.16 x 151.2 um, 2.36:1 | own check |
| Layers | partition M1-M5, top M7, M8-M9 power | as limited; no router violation at either level | sign-off 33, 34 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.24% (VSS), top 2.10% (VDD), from the bumps (1.2) | sign-off 33, 34 |
| DRC and LVS | no class beyond a stock block's | pass at both levels | sign-off 33, 34 |
| Instances | about 110,000 placed | 139,615 placed and 152,046 routed without taps, fillers and macros; 115,161 at synthesis (1.0); the 1.1 ECO adds 107 and removes 20, the 1.2 ECO 449 and 24 per partition | runs/cell_counts.rst |
| Scan | 16 chains, shift at 200 MHz | every chain flushed, no wrong or unknown bit (1.2) | own check |
| Four-state reset | no control output unknown | 17 outputs known, RTL and netlists of 1.2 | own check |
| Sign-off | SIGNOFF PASS at every level | clean-checkout make signoff: SIGNOFF PASS for the 1.2 partition (28 checks) and the 1.2 top (30), every own check passing; with the release bars 29 and 31 | sign-off 36, 37, 38 |

Release 2.0 (RTL of the freeze at commit c349070 with six changes after it, each with its
reason in runs/rtl_freeze.rst, the port fixes of commit 90fa0c5 and the timing-value fix of
commits 24cbdd4 to 47736bb; partition of run 79, top of run 93, flow of commit c34c523):

| Target | Release 1.2 | Release 2.0 | Run |
|---|---|---|---|
| Partition power on the workload (goal 8.0 mW) | 11.48 mW | 6.58 mW | sign-off 81 |
| Block power (goal 150 mW) | 172.7 mW | 144.4 mW (partitions 4 x 6.58 mW, SRAMs about 101 mW) | sign-off 94 |
| Top's own cells, power less macros (goal 17.0 mW) | 25.5 mW | 16.92 mW (17.12 mW in run 85, before the placement change of run 88) | sign-off 94 |
| Partition setup at SS, hold at FF (goals +53.2, +1.9 ps) | +63.2 ps, +11.9 ps | +72.4 ps, +10.9 ps in both modes | sign-off 81 |
| Top setup at SS, hold (goals +41.4, +0.3 ps) | +51.4 ps, +10.3 ps | +70.5 ps, +5.2 ps (at FF; +12.1 ps at SS); shift +79.2 ps, +8.3 ps | sign-off 94 |
| Flat setup and hold (goals +34.6, +0.3 ps) | +44.6 ps, +10.3 ps | +69.4 ps, +3.2 ps | make checks on runs 79 and 93 |
| core_clk insertion and skew, partitions included | 335.9 ps, 70.4 ps | 403.4 ps, 53.8 ps over 22,805 registers | make checks on runs 79 and 93 |
| rx_clk insertion and skew over capture flops | 148.3 ps, 11.8 ps | 145.4 ps, 8.0 ps | make checks on runs 79 and 93 |
| Gray buses and stop flags | at most 241.9 ps, spread 110.0 ps | at most 300.4 ps, spread 56.1 ps; flags 277.5 ps | runs/handoff_results.rst |
| Static IR drop (top 2.5%) | 2.10% | 1.61% | sign-off 94 |
| Instances over all levels, placed and routed (targets 118,000, 130,000) | 139,615 and 152,046 | 111,955 and 125,281 | runs/timing_values.rst |
| Reset values after each reset alone, RTL and netlists | | every listed bit at its value (8,325 core, 254 csr, 136 a lane) | check-reset-values |
| CSR reset alone | STATUS bit 5 stayed set | every CSR at its reset value, RTL and netlists | check-csr-reset |
| Wander run, receive latency | 40,396 cycles, 9.998 cycles | the same | bench wander |
| Port rules: die timing through a csr reset, compute port at a core reset, write credits | | no rule break (1,040, 12 of 12 resets, and up to 847 edges before the fixes) | make sim-ports |
| Timing values taken while row cycles and refreshes run | | no access before the raised value (first access at t + 27 before the fix, t + 70 after), no conflict report | make sim-ports (timing_raise, timing_changes) |
| Sign-off of the working build | SIGNOFF PASS at both levels | SIGNOFF PASS etc_channel (27 checks) and kinross_etc (29 checks, every goal included), own checks 8/8 | sign-off 81, 94; make checks, run 95 |
| Hand-off views and their read-back | | abstracts equal to the GDS, Liberty views within flat timing at every judged port (68 and 96) | make handoff, run 96 |
| Sign-off from a clean checkout | SIGNOFF PASS at both levels | not run on runs 79 and 93; run 73 passed on the port fixes' layouts | make signoff, run 73 |

Open or not met:

- The own-power goal of the top is met with 0.08 mW to spare (run 94). Setup repair at placement
  keeps to sizing and rebuilding, since its buffer phase had added about 4,000 buffers and
  0.7 mW in run 84 (runs/timing_values.rst). The goal was first met by four changes after run 54
  (runs/release_2_0.rst, runs 56 to 65): one weight-bus repeater a bit, a response queue that
  writes each vector once, one-hot select copies for its output multiplexer, and gates on the
  refresh flags and states and the scheduler's pair matrices. The hold history of the refresh
  channels stays ungated (review T-8). The tree's power moves by up to 0.4 mW from one
  placement to the next (runs 59 and 60), so the margin is smaller than that spread.
- The partition is placed at 52.9% inside release 1.2's outline, which release 2.0 keeps,
  against the own check's 58% (signoff/pending). The elastic-buffer words stay ungated
  (review T-6).
- Hold padding at the top is repaired on global-route parasitics, under which the broadcast's
  west stage clock reads later than at sign-off: that padding reads about 30 ps above need
  (runs/cell_counts.rst).
- The route stage puts delay cells at SRAM inputs that repair leaves short of hold (50 in
  run 93, on write data that runs from a partition pin straight to a reassembly SRAM whose
  clock leaf comes late). It also extracts the routed top and has the final stage swap to RVT
  each port buffer that starts a hold path under 5 ps (one in run 93), because the inputs'
  budgets move with the routed clocks after repair has run.
- After a csr reset the core applies the reset values of the timing registers from the first
  cycle with nothing outstanding. Unless those suit the die, the system must hold requests
  after such a cycle until software has written the registers again (Kinross-ETC interface,
  Clocks and resets; review RS-1).
- Release 1.2 is larger than the specification's estimate of about 110,000 placed instances
  (139,615); release 2.0 places 111,955. The top's own logic is still above its estimate
  (31,330 cells at synthesis against 18,000), and S is already at the bottom of its range
  (Kinross-ETC design, Size).
- The sign-off command's clock_skew_ns for the top reads 260.0 ps in release 2.0 (run 94),
  192.9 ps in releases 1.1 and 1.2 and 189.8 ps in 1.0; it has no limit. It is taken in the shift mode, where the csr flops run on core_clk about 145 ps
  after the core flops, because the divider now counts in the functional skew (review RV-5).
  In the functional mode every core_clk register spreads over 53.8 ps at SS (make checks,
  run 95).
- The AXI4-Lite ready and valid outputs are defined at csr_clk_out edges only. While
  csr_clk_out is stopped by a core reset they keep their old values between edges (review
  W-6, Kinross-ETC interface, Clocks and resets).
- The sign-off's mutant draws leave survivors that the locked testbench does not see. At the
  top (run 94) the port tests (`make sim-ports`) fail on 12 (a write buffer's entry bit 2
  stuck at 0 in partition 0), 24 (a lane's core-side reset synchronizer stuck), 96 (the
  16-byte write's fifth-entry term of the credit rule taken out), and on 91 and 108 (a
  raised `TRFC` that never reaches subarray 14's refresh, tried on all four channels at once),
  but the sign-off's mutant check runs only the locked testbench. Survivors 13 (a conflict
  table's due bit never written, which only shortens a wait after a refresh), 23 (bit 45 of
  the schedule table, which no S = 16 sweep reads) and 103 (one subarray's conflict report in
  a partition, for a command that the top never sends) have no test at the top. In the
  partition's own draw (run 81) the port tests fail on 105 (subarray 12's raise stuck at 0)
  and 14 (the `TRFC` clamp removed); 13 (a raise after a fall taken from the lower value, which
  only lengthens a refresh), 16 and 27 (a conflict-reloaded timer and a reset value of the
  `cfg_trc` delay) and control mutants 102 and 103 (reset terms of registers that the next
  cycle clears) have no effect at the block's ports. Both bars are met (top 86.7%, control 80.0%;
  partition 86.7%, control 85.0%).
- Release 1.2 covers an elastic-buffer overflow and a pointer disagreement. A beat lost or
  added at capture while reads are outstanding, or a strobe that stops, can still pair reads
  with the wrong beats or leave them waiting (review R5-2, W-7). A word torn by an overwrite
  may also set an ECC report (R6-2). The 16 registers that the 1.2 ECO adds are off the scan
  chains.
- The unit testbench `tests/top_units/run.sh` fails its CSR bench (15 of 184 checks, and its
  four-state build): it expects release 1.0's AXI4-Lite handshake in a core reset, before the
  1.1 ECO. It is in no make target or CI step; its reorder-buffer bench passes.
- Random addresses stream at about 0.83 vectors per cycle against 1.0 for consecutive
  vectors (R3-2).
- Timing values: a new `TRRD` moves a running gap by the rule, but no request accepted after
  the write response can reach the channel before that gap ends, so no port test can see it.
  A fall of `TRC` that ends a row cycle at c + 7 at the partition's own ports (review TV-1)
  and a conflicting access into a refresh (TF-3) have no test in the project, since the top
  never sends those commands. That C = 103 still bounds every refresh completion after a fall
  of `TRFC`, when tied completions leave the partition lowest subarray first, is not shown
  (TF-5). The port tests judge the windows with q bounded from the ports, so commands within
  a cycle of a moved end are judged leniently (none in the current runs).
- The layouts of this fix (runs 79 and 93) were signed off from the working build only; the
  clean-checkout `make signoff` (run 73) is that of the port fixes' layouts.

## Documents

- `doc/plan.rst`: the specification, with the derivation of sizes and margins, floorplan,
  clocking and the model-checking results.
- `doc/interface.rst`: ports, registers, address map, ordering outcomes and resets.
- `doc/integration.rst`: the notes for chip integration.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/release.rst` records releases 1.0 to 1.2, `runs/eco_release_1_1.rst` and
  `runs/eco_release_1_2.rst` the ECOs, and `runs/release_2_0.rst` the runs of release 2.0.
- `runs/handoff_results.rst`: the report of the eight Gray crossings and the four stop flags
  from routed parasitics at SS and FF, and the 40,000-cycle wander run, for releases 2.0, 1.2
  and 1.0.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building and testing

The test command, which CI runs from a clean checkout:

    make test

It runs in three lanes side by side: the flow through placement of both levels with its gate
(no unconstrained endpoint, no constraint that matches nothing, legal macros, every supply
connected), the equivalence proof of the placed partition against its RTL, the early sign-off
and the floorplan and scan check of both levels; the sign-off command's function checks of the
partition (lock, design, bench, mutants and coverage); and the reference model's tests, the
port tests, the lane fault runs and the function checks of the top (lock, design, bench, mutants and
coverage). It ends with `ci: N passed, N failed` and each step's time.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every testbench run in the simulator, with the figures each prints |
| `make sim-ports` | the port rules: die timing through a csr reset, the compute ports at a core reset, write credits in both interleaves, write-buffer data read back, no access after a lane reset's limit, and row cycles, gaps and refreshes under new timing values |
| `make sim-drift` | peak read throughput without a schedule table once the channels' refreshes have drifted apart, after a reset and with a loaded table |
| `make model` | the Murphi models, the starvation guard included (needs Debian's `rumur`; outside CI) |
| `make etc_channel-views` | the partition from RTL to GDS, its LEF and a Liberty view a corner |
| `make kinross_etc-gds` | the top from RTL to GDS, with the partition's views |
| `make checks` | the project's own checks on the builds: flat timing, clock trees, Gray pointer buses, floorplan figures, scan shift, four-state reset, reset values after each reset alone, CSRs after a csr reset alone |
| `make faults` | the lane fault runs, out-of-specification strobes and injected pointer codes |
| `make check-reset-values`, `make check-csr-reset` | each reset alone in mid-traffic against the list of reset values, and the CSRs through a csr reset alone |
| `make gating` | the fault runs after a previous lane down, and the gate behaviour checks bound to the RTL (outside CI, about ten minutes) |
| `make signoff` | both levels from the checkout to GDS, the sign-off command on both configurations, then `make checks` (outside CI) |
| `make handoff` | the hand-off views of both levels and their read-back, in `build/handoff/` |

Sign-off is the machine's `signoff` command, configured in `signoff/etc_channel.toml` and
`signoff/kinross_etc.toml`, with the locked limits beside them; only SIGNOFF PASS counts as
signed off. The targets that the command does not measure are judged by the project's own checks
(`make checks`, listed in `tools/README.rst`).

`make handoff` writes, for each level, the GDS, the abstract LEF, a Liberty view at the slow,
typical and fast corners, the final netlist, the SPEF (the kit has one set of extraction rules,
which serves every corner) and the SDC of both modes, as written and as the timer read them.
The LEF is read back against the GDS, and each Liberty view against flat timing of the same
port constraints (runs/handoff_views.rst).

The project needs the installed ASAP7 kit and flow scripts (`$FLOW_HOME`), OpenROAD, Yosys,
Verilator, KLayout, Python 3 with pytest, the `signoff` command and the four tools named in
`tools/README.rst`. The build folder `build/` may be a link to a cache folder.
