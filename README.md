# Alstonite-DMC

Alstonite-DMC is the LPDDR2 memory controller of the domain-controller SoC. It takes AXI4 requests (64-bit data, 32-bit address, 6-bit ID) from the host, chops them into 32-byte service units and schedules them onto one x32, 8-bank LPDDR2 device at 275 MT/s, one BL8 burst per unit. Critical requests (`AxQOS[3]`) carry a programmable deadline and are served oldest-critical-first with a bounded worst case. Per-bank refresh runs from a credit tracker, and four byte lanes are captured on their own PHY read clocks and merged at a trained offset. The block is hardened flat in IHP SG13G2 as `alstonite_dmc`, at a 137.5 MHz core clock, with six kit SRAMs.

![Routed design](runs/route.png)

The picture is the routed GDS of run `full9` (one `make signoff` from a clean clone of `85b2d2c`), the database of release 1.1, Metal1 to TopMetal1, drawn by `flow/route_picture.py`. The six SRAMs are the blocks along the north edge, on the east side and in the south-west, each with its Metal5 supply straps.

## Status

Release 1.1 (commit `85b2d2c`, run `full9`) is the signed-off release, the production base with spare cells, decap and transition limits; release 1.0 (commit `797defd`, run `full7`) stays buildable (see *Release 1.0*). Run `full9`, one `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record` from a clean clone of `85b2d2c` with an empty `build/` and HOME, gave SIGNOFF PASS for `alstonite_dmc` in 2 hours 52 minutes, with setup +0.211 ns at the slow corner against 1.0's +0.012 ns and hold +0.073 ns at the fast corner, and the own checks passed on the same database, the clock report at all three corners; `signoff run --release -j 14` on its database gave SIGNOFF PASS. The run before it, `full8` (clean clone of `2ec9053`), missed the clock report's R12 rule (`clk_cfg` ended 0.086 ns after `clk_core`'s latest sink at slow), which the post-route stage now mends on the extraction (trial `trial9`). Everything is in the run record *Production base of release 1.1*.

The RTL is frozen at commit `b0f3067`, with two later changes that a review finding asked for: the lane buffer overrun check (`777abda`) and the `keep` marks on the synchronizer stages (`c7712cc`). Release 1.1 changed no RTL: its commits since release 1.0 touch the flow, the constraints, the views and the documents only.

Flat timing across a hierarchy of partitions does not apply to this block: it is hardened flat as one level, so the sign-off run times the whole block at once.

| Item | State |
|---|---|
| Specification, interface, integration notes, design review table (R1 to R14, C1 to C6, P1 to P5) | written, in `doc/` |
| Murphi models of AXI ordering and of the pick pipeline | pass under `make model` (six runs, each under five minutes), eight seeded faults each reported; not run in CI |
| RTL at full size, `TRACKER_DEPTH` 24 | frozen, two changes after the freeze as above |
| Testbench, twelve runs | all pass; the workload's 4.17 cycles a burst is now derived by the specification (*Sustained throughput*) from a command trace (run record *Sustained throughput trace*) |
| Coverage | 99.36% of lines and 98.61% of branches, in CI |
| Mutants | 29 of 30 and 17 of 20 caught, both bars met |
| Transition limits | 1.0 ns on data nets and 0.45 ns on clock nets in the functional constraints (specification, *Transition limits*), repaired to before routing and after it; the data limit is checked by the sign-off run's `electrical`, the clock limit by `make clock-report` |
| Spare cells | 70 clusters, 1,330 cells, 1.40% of the cell area after global placement (specification, *Spare cells*, map in `runs/spares.png`) |
| Decap | 1.0 nF placed ahead of detailed routing and locked (specification, *Decoupling*) |
| Scan | 13 chains stitched by place inside one clock each (8 on `clk_core`, 1 on `clk_cfg`, 1 per lane), the spare flops on the `clk_core` chains, every scan port buffered, flushed on the routed netlists of full5 to full9 |
| Clock trees | own balancing after the tree builder; the post-route stage moves `clk_cfg` into the `clk_core` sink range on its extraction (from `2dd6c7d`); the routed trees of full5 to full7 and full9 pass the clock report at slow, typical and fast with the sign-off parasitics, full8's missed R12 |
| Routing and GDS | full5 to full9: no global-route overflow, no routing marker and no antenna violation after the route stage and after each ECO round; DRC (every part of the deck, no marker; SRAMs as black boxes, density not checked) and LVS pass |
| Whole sign-off run, `func` and `shift`, slow, typical and fast corners | full7: SIGNOFF PASS, release run SIGNOFF PASS (release 1.0); full8: 29 passed, `rebuilt` failed on 1.0's views; full9: SIGNOFF PASS, release run SIGNOFF PASS (release 1.1) |
| Own checks on the routed database | full5 to full7 and full9: clock report (three corners, with the clock transition limit from full8 on), Gray buses, lane latency, scan flush, reset simulation and PHY reset all pass; full8 failed the clock report on R12 |
| Hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC, Gray-bus report) | built by `make handoff`; the views of run `full9` (release 1.1) are committed in `views/` |

## Release 1.1

Release 1.1 is commit `85b2d2c` with the database of run `full9`: `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record` from a clean checkout of that commit (SIGNOFF PASS, own checks pass), then `signoff run signoff/alstonite_dmc.toml --release -j 14 --out build/signoff/release` on its database (SIGNOFF PASS). To build it again, clone the repository, `git checkout 85b2d2c`, point `build/` at an empty folder and run those two commands (`make signoff` ends with `make own-checks`, the project's own checks); its views are the ones committed at that commit. The record that full9's `--record` wrote, `runs/signoff.csv`, and the removal of the pending row for R12, which full9 closed, came in the commit that marks the release; the row is the project's own and the sign-off run's verdict does not depend on it. The flow's stages repeat exactly at 14 threads: full9 reached the same global-route, detailed-route and post-route figures as full8 and trial `trial9`.

### What changed against 1.0, and why

| Change | Why | Shown by |
|---|---|---|
| `set_max_transition 1.0` on data and `-clock_path 0.45` on clocks in the functional constraints; the flow's setup margin before routing raised from 0.1 to 0.25 ns | 1.0's worst setup path ran through stages at 1.85 ns transition under the library's 2.507 ns default, and its sign-off setup margin was +0.012 ns | full8 and full9: setup +0.211 ns, worst stage on the worst path 0.70 ns; `electrical` passes |
| post-route stage: each output held to its own Liberty capacitance limit less 5%, the estimate of changed nets calibrated per corner and by the last round's measured gap | the estimate gave every corner 0.173 fF/um, about 11% light at the slow corner before any routing detour, and 1.0's repair stopped 0.15 to 0.39 ns optimistic; 0.285 pF for every pin counted clock drivers with a 4.8 pF limit as misses | trial `t1` (run record *Production base of release 1.1*): round 1's gap from 0.147 to 0.055 ns, round 2's none; full8 and full9: round 1 estimate +0.203 ns, extracted +0.211 ns |
| 70 spare clusters (gates, tie cells, two scan flops on `clk_core`, two antenna diodes each), 120 um clear of the SRAMs | a production base needs gates for metal-only changes, the next job among them | full8 and full9: 70 clusters, 1.40% of the cell area, scan flush of 13 chains passes, LVS passes; `runs/spares.png` |
| 1.0 nF of decap ahead of detailed routing, locked | the rows held fill cells only | full8 and full9: 31,606 decap cells, 1.0 nF; DRC and routing pass on the final GDS |
| specification, *Sustained throughput* | the derivation counted only the streamed bank's refresh; the trace places all 243 lost cycles of the workload window | run record *Sustained throughput trace* |
| SRAM placement trials, read-out of unit bands and camera bus | the crossings over the buffer SRAMs; no change kept (see the weaknesses) | run record *SRAM crossings at placement*, `make unit-bands` |
| post-route stage: the `clk_cfg` root chain shortened on the extraction where a `clk_cfg` sink lies outside the `clk_core` range (`flow/eco_clock.tcl`) | full8's extracted `clk_cfg` sinks ended 0.086 ns (slow) after `clk_core`'s latest, against R12; the tree stage balances on the placement estimate | trial `trial9` and full9: two of nine root buffers out, `clk_cfg` 0.121, 0.063 and 0.073 ns inside `clk_core`'s range (slow, typical, fast) |

## Release 1.0

Release 1.0 is commit `797defd` with the database of run `full7`: `make signoff NUM_CORES=14` from a clean checkout of that commit, then `signoff run signoff/alstonite_dmc.toml --release -j 14` on its database, SIGNOFF PASS (31 checks passed; not applicable: frozen, levels, faults). To build it again, clone the repository, `git checkout 797defd`, point `build/` at an empty folder and run those two commands; its views are the ones committed at that commit. An earlier release run at commit `6f3d553` on full5's database also passed; `797defd` replaces it because full5 was not one `make signoff` from a clean checkout.

## Known weaknesses

- The ECO's repairs pull against each other: hold repair to its 0.1 ns margin takes setup slack that the setup repair has bought, so the first round ends with little hold margin (trial `t1`: +0.028 ns fast after round 1, +0.086 ns after round 2) and a second round is the rule. In full8 and full9 round 1 ended at +0.023 ns hold fast and round 2 at +0.073 ns.
- Nets cross SRAMs where the placer puts their logic on the far side: the second read buffer SRAM's output and address nets cross the first read buffer SRAM, and nets into the channel between the write buffer SRAMs cross the upper one. Over an SRAM only TopMetal1 runs upright between the supply straps (Metal4 is blocked from `c4b32c9` on), and the detailed router left shorts there that its passes did not clear (15 markers in full3, which the ECO cleared; 41 in full4 with the obstructions). The kit's TopMetal1 tracks were the larger part of that: at their real pitch (`086cce8`) full5's detailed routing reached no marker at the same crossing count. About 150 nets cross the upper read buffer SRAM and about 120 each write buffer SRAM (full3, full4 and full5 alike), since the upper SRAM of each pair faces the channel while the logic of both lies beyond it. Turning the read buffer SRAMs back to back, the upper one facing north, moves the crossings rather than removing them: at placement the upper one's count fell from 146 to 85 and the lower one's rose from 44 to 120, and the setup slack after the clock tree fell from +0.107 to +0.010 ns (trial N, run record *SRAM crossings at placement*). The first plan placed each SRAM output flop in the SRAM's own channel. The flow puts a buffer under each output pin instead and leaves the flop to the placer (specification, *Data buffers*), because a trial on full1's placement put the flops' clock 0.3 ns late behind the channel's one open end (run record *Closure of the misses of run full1*, trial A). Putting the 256 capture flops of the two buffer pairs under their pins in place of the buffers was judged at placement on this count (same record, trial `capflop`) and made it worse (upper read buffer SRAM 187 nets against 146, lower write buffer SRAM 181 against 114 on `3_place.odb`): the flops' outputs, clock, reset and scan nets cross instead, and the read data selection did not follow them into the channel. It was not kept. Regions that held each pair's capture flops or input data registers at its channel mouth during global placement took the pair's own crossings down to between 0 and 31 nets, but the host front end's read slot state then settled between the read stack and the south edge, and 140 to 390 of its nets crossed both read buffer SRAMs. A blockage there during global placement lowered three of the four counts and raised the upper read buffer SRAM's from 146 to 161, and it moved two lane receivers so that `rd_clk0` came within 0.014 ns of its insertion budget (run record *SRAM crossings at placement*). None of them was kept. This finding stays open after three different attempts (regions at the channel mouths, a blockage below the read stack, the read pair back to back), all judged at placement or global routing and none taken through the post-route stage. Release 1.1 keeps 1.0's SRAM order, and runs `full8` and `full9`'s global routes have 155, 52, 111 and 117 nets over the read and write buffer SRAMs (full5: 155, 49, 121 and 114). What limits it is that each SRAM pair has one channel with one open end, so the logic of both SRAMs must lie beyond one of them. The candidate for a later run is trial N, whose tree stage ended at +0.010 ns of setup against +0.107 ns.
- The tree stage still balances `clk_cfg` on the placement estimate, and only the post-route stage puts it inside `clk_core`'s range on the extraction, by taking whole buffers out of its root chain: full9 ends 0.063 ns inside at the typical corner, the tightest. Its estimate of the move from the measured arrivals ran 0.04 ns over the extracted move at the slow corner in trial `trial9` (0.240 against 0.198 ns); a later round takes out more if a corner is still short, but no round can put a buffer back if too many were taken out. Setup at the slow corner is +0.211 ns in full9, above the aim of +0.10 ns.
- The specification's placement bands below the read stack and the camera bus on Metal5 are a plan that the flow leaves to the tools: the macro script keeps the bands free, but no region holds a unit to its band, and no rule holds the camera bus to Metal5 (specification, *Macros, halos and channels*). `make unit-bands` on full7's routed database finds three lane receivers, both sides of `dmc_phy_tx` and the camera pipe in their bands, the fourth lane receiver (10% inside) and half of the lane merge just above the band beside the read stack, and 77.3% of the camera bus wire on Metal5 and 99.4% inside its band.
- OpenSTA leaves a `set_max_transition -clock_path` limit out of its slew check (on trial `t1`'s clock tree database, a 0.1 ns clock limit gave no violator while a trunk pin sat at 0.378 ns; a 0.5 ns `-data_path` limit gave 5,887). The sign-off run's `electrical` check therefore holds the clock nets only to the Liberty limits, and the constraints' 0.45 ns clock limit is checked by `make clock-report` at each corner, which fails on a weakened tree root (`make clock-report-fault`). Neither the flow's repairs nor the post-route stage repair clock nets to it: the tree builder and the balancing script set their slews.
- The spare flops exist only on `clk_core`, so a fix on a lane's `rd_clkN` write side has spare gates but no spare flop. The two diodes of each cluster are unconnected, so a metal-only change must route to them. The spare flops hang on the core reset net, which lengthens it: after detailed placement, the setup repair of the trial with the first spare placement started at -3.078 ns on a reset recovery path (1.0: -0.364 ns) and ended at -0.017 ns.
- Spare clusters near an SRAM channel's mouth made global routing overflow in a trial (143 overflow, run record *Production base of release 1.1*), so the channel mouths are close to their capacity. The clusters now stay 120 um clear of the SRAMs, and full8's global route had no overflow, but a later change that adds cells near a mouth should be judged at global routing first.
- The decap target (1.0 nF) follows from the free sites after placement, not from a droop budget, and no dynamic drop was analysed (integration notes, *Supply*).
- The post-route stage's report of routed length on the last round's changed nets covers only the nets that `report_wire_length` lists (506 of 697 in trial `t1`). The capacitance gap, which drives the correction, covers all of them.
- The layout picture drawn from full7's GDS differs from the one drawn from full5's in 9,701 of 1,984,000 pixels, spread thinly over the block; full5's GDS is not kept, so whether the GDS or only the drawing on the new machine differs was not settled. Every other figure compared, and every committed view, is the same.
- On the placement estimate the tree puts `clk_cfg`'s earliest sink before `clk_core`'s at the fast corner (0.042 ns in full3, 0.016 ns in full4): `clk_core`'s tree carries long wires, whose delay scales less from slow to fast than the cells' delay. On the routed databases the report passes at all corners.
- A lane buffer overrun is found from the synchronized write pointer, so it is reported in the third core cycle after the overwritten entry is popped (the fourth with a late synchronizer). A unit that completes before then can return OKAY with a wrong beat, and stray beats count as data until the buffer overruns. An overrun during training restarts training and is not reported in `STATUS`; no test covers it. The overrun case of the bench also passes on the RTL before the change (its lap bits caught the same cases in a zero-delay simulation), so the crossing fix itself is shown by the sign-off check `crossings`, not by the bench. A seeded fault that stops `overflow` from holding `empty` survives the case.
- The write bound counts the W data of up to five earlier bursts (specification, *Critical worst-case bound*). `URGENT` and deadlines cannot cover that wait, so a system that needs a short write bound must limit the burst length on W.
- Four mutants survive (20, 97, 98 and 105; 29 of 30 and 17 of 20 caught). No test at the ports can tell them apart, for the reasons in the design review table.
- The aged-read refresh check of the bench fails on any PRE or REFpb to the aged entry's bank during its wait. A forced refresh there is legal, so the check could misfire on a bench change that makes one.
- The `rtl` check (final netlist against the RTL) passes with a note: 16 of its 35,006 compare points (`u_axi_front.cb_mask[24]` to `[26]` and 13 more) are settled by 20,000 random cycles of simulation, not by proof.
- The sustained row-hit stream measures 4.17 cycles a burst (1,439 bursts in the 6,000-cycle window of the workload run), and the specification now derives it (*Sustained throughput*, bound 4.25, limit 5.0). The run record *Sustained throughput trace* places every lost cycle: the streamed bank's refresh, due REFpb commands that take READ cycles while the drain marks are off, and one held cycle after each drop of the marks. That last loss (33 of 243 cycles) comes from wait flags that outlive the marks by a cycle, and is left for the next functional change. Ending the hold with the marks alone gained only 3 bursts in a trial on a scratch copy of the RTL, because a refresh PRE of the streamed bank could then be followed by a drain-marked ACT of that bank ahead of its REFpb. The bound of 4.25 holds for the workload's request sizes, and no run measures it.
- The host front end is 21,000 cells, so the block is about 60% above the planned size.
- The kit's SRAM Liberty gives the output load limit in farads where the file's unit is picofarads. The flow reads run-time copies with the value in picofarads (`make views`); the sign-off run reads the kit's files and takes the limit as 64 fF, the same value.
- The platform's wire figures give Metal5 0.086 fF/um, against 0.208 fF/um fitted on the extracted nets of run full1. The flow's estimates use the fitted figure (`flow/layer_rc.tcl`); the fit comes from that one run's nets.
- The Liberty models list `VDD` and `VSS` as plain pins without arcs, and give the summed cell area rather than the die area. `rst_phy_n` has an arc to `clk_cfg` that exists only in test mode, through the bypass of its reset synchronizer.

## Targets

Release 1.1's figures come from run `full9` (`make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record` from a clean clone of `85b2d2c`; RTL of `b0f3067` with `777abda` and `c7712cc`), release 1.0's from run `full7` (`make signoff NUM_CORES=14` from a clean clone of `797defd`): the whole sign-off run with `-j 14` on the routed and repaired database, with parasitics extracted at each corner, and the own checks on the same database with the same parasitics, unless the row says otherwise. Full1's figures are given where they show what the closure changed.

| Target | Limit | Release 1.0 (full7) | Release 1.1 (full9) | State |
|---|---|---|---|---|
| `clk_core` setup, slow corner | 0 ns | +0.012 ns (`u_wr_queue.crit_total[2]` to `u_axi_front.b_seq[240]`); `shift` +2.708 ns; full1: -1.058 ns | +0.211 ns (`u_tracker.g_entry[19].bank_r[0]` to `u_tracker.ent_cand_urgent[1]`); `shift` +3.356 ns | met |
| hold, all corners, `func` and `shift` | 0 ns | +0.100 ns fast, +0.131 ns typical, +0.153 ns slow, the same in `shift`; full1: -0.122 ns | +0.073 ns fast, +0.133 ns typical, +0.172 ns slow, the same in `shift` | met |
| data transition (specification, *Transition limits*) | 1.0 ns, and each pin's Liberty limit | no SDC limit (library default 2.507 ns); 1.85 ns on the worst setup path | 0.70 ns worst stage on the worst setup path | met |
| slew, capacitance, fanout | Liberty's, the kit's and the constraints' limits | no miss at any corner; worst slew 0.580 ns against 0.595 ns (`u_rbuf.g_sram[1]` `A_DIN[11]`, slow), capacitance 274.2 fF against 300 fF, fanout 8 of 8; full1: 18, 54 and 5 misses | no miss at any corner; worst slew 0.532 ns against 0.595 ns (`u_rbuf.g_sram[1]` `A_DIN[3]`, slow), capacitance nearest its limit 14.1 fF against 64 fF (`u_rbuf.g_sram[0]` `A_DOUT[61]`), fanout 8 of 8 | met |
| a buffer or pad at every digital port | every port | no port meets logic without a buffer | the same | met |
| final netlist against the RTL (`rtl`) | proved equal | passes (full1: 2,617 registers unpaired); `equiv` to the synthesized netlist passes | passes, 16 of 11,095 register next states settled by random simulation (see the weaknesses); `equiv` passes | met |
| sustained row-hit read stream, refresh running | at most 5.0 core cycles a burst | 4.17 | 4.17 | met (workload run) |
| cells | about 31,000, ceiling 62,000 | 49,715 at `TRACKER_DEPTH` 24 (`make size`, before the RTL freeze); `logic_cells` 60,159 | `logic_cells` 60,159 (the synthesized netlist, spares not counted); 88,026 cells placed in the final layout without fill, decap and taps (`placed_cells`) | above the plan, under the ceiling (`size` passes) |
| spare cells (specification, *Spare cells*) | about 1 to 2% of the cell area | none | 70 clusters, 1,330 cells, 1.40% | met |
| decap (specification, *Decoupling*) | ahead of detailed routing, DRC clean | none | 31,606 cells, 1.0 nF | met |
| SRAMs | six kit SRAMs placed | 6, by script, with halos | the same | met |
| starting utilization, outline | 52%, 1.3:1 | 53.1%, core 2,046.24 × 1,576.26 um (1.298:1), die 3,304,050 um², `make check-floorplan` | the same outline; 61.4% after routing | met |
| layers | signals on Metal1 to TopMetal1, supply pins on the TopMetal1 straps | `routing` passes with the top layer TopMetal1 | the same | met |
| routing, antennas, DRC, LVS | no marker | all four pass; the whole sign-off run took 39 minutes in full7 (DRC 2,356 s; 12 minutes for the release run, DRC 678 s) (SRAMs as black boxes, density not checked) | all four pass; in full9's sign-off run the longest check was the DRC, 2,651 s; the release run took 13 minutes (DRC 797 s) (SRAMs as black boxes, density not checked) | met |
| `clk_core` and `clk_cfg` insertion, combined spread (R12) | at most 2.7 ns, 0.7 ns, `clk_cfg` inside the `clk_core` range | slow: `clk_core` 1.531 to 2.073 ns, `clk_cfg` 1.975 to 2.043 ns, spread 0.542 ns; typical 0.314 ns; fast 0.238 ns | slow: `clk_core` 1.493 to 2.043 ns, `clk_cfg` 1.779 to 1.922 ns, spread 0.550 ns; typical 0.341 ns (`clk_cfg` 0.063 ns inside); fast 0.270 ns | met at all three corners |
| clock net transition (specification, *Transition limits*) | 0.45 ns, every corner | no limit | 0.310 ns worst (slow) | met |
| each `rd_clkN` insertion and skew | at most 1.0 ns and 0.5 ns | at most 0.737 ns and 0.128 ns (slow); no tree driver above eight loads | at most 0.866 ns and 0.164 ns (slow) | met |
| SRAM clock pins early (R14) | 0 to 0.5 ns before the `clk_core` mean | 0.141 to 0.283 ns (slow), 0.136 to 0.194 ns (typical), 0.104 to 0.140 ns (fast) | 0.092 to 0.321 ns (slow), 0.087 to 0.219 ns (typical), 0.074 to 0.157 ns (fast) | met |
| clock-pin slew, typical corner | at most 0.15 ns | 0.092 ns worst (typical), 0.176 ns (slow) | 0.071 ns worst (typical), 0.118 ns (slow) | met |
| Gray pointer buses | at most 5.5 ns, spread at most 1.0 ns, both corners | 0.459 ns and 0.067 ns worst (slow), 0.189 ns and 0.026 ns (fast) | 0.565 ns and 0.203 ns worst (slow), 0.219 ns and 0.067 ns (fast) | met |
| lane pin to read buffer (R7) | at most 10 cycles, equal on all lanes | 9 cycles, 10 with a late synchronizer, on every lane | the same | met |
| scan | every chain shifts | 13 chains flush on the routed netlist (longest 1,268 flops, 118 s in Icarus) | 13 chains flush (longest 1,286 flops with the spare flops) | met |
| control outputs after reset | none unknown | 23 outputs known, four-state simulation of the synthesized netlist | the same | met |
| static IR drop | at most 3% per rail | 0.11% on VDD (1.37 mV), 0.11% on VSS (1.30 mV), 145.9 mW, fed over the TopMetal1 pins | 0.28% on VDD (3.38 mV), 0.09% on VSS (1.1 mV), 147.8 mW | met |
| mutants | 26 of 30 and 14 of 20 | 29 of 30, 17 of 20 | the same | met |
| coverage | 90% of lines and branches | 99.36% and 98.61% | the same | met |

## Tools

You need the installed `signoff` command, which is the project's sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The scan flush and the four-state reset simulation need Icarus Verilog. `make model` also needs Debian's `rumur` and a C compiler.

## Test command

```
signoff run signoff/alstonite_dmc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
```

`.ci/run` runs this command, then the flow through global placement with its checks (`make ci-place`), and `signoff run --early` on the placed database. A dry run of `.ci/run` on commit `d0ae312` (clean clone, empty HOME, `NUM_CORES=14`) passed its three steps in 12 minutes (698 s).

## Make targets

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, each from the last saved database; a stage is redone when the content of its hooks or constraints changes |
| `make grt` | the flow through global routing, to judge a run before detailed routing |
| `make eco` | the post-route ECO on `5_route.odb`, into the flow variant `eco` (see below) |
| `make ci-place` | the flow through global placement, then `check-place` and `check-floorplan` |
| `make check-place` | unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, in the flow's view and in both modes |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, scan chains and routing layers |
| `make place-timing` | setup and hold on the placed database at the slow and fast corners, with the worst paths by register group |
| `make place-picture` | the layout picture above |
| `make spare-picture` | the map of the spare cell clusters on `PLACE_TIMING_ODB` (`runs/spares.png`, specification, *Spare cells*) |
| `make sram-crossings` | nets that must cross each SRAM (all pins within its width, on both sides of it) on `CROSSINGS_ODB` (default `5_1_grt.odb`), and how many of them reach the same unit's SRAMs, to judge a placement before routing |
| `make unit-bands` | registers, position and share inside its floorplan band of each unit, and the camera bus wire by layer, on `UNIT_BANDS_ODB` (default `3_place.odb`) |
| `make outline` | the outline at the starting utilization from the synthesized netlist |
| `make size` | cell counts at tracker depths 24, 32 and 48 |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | the flow to GDS with the post-route ECO, the sign-off extraction, `make handoff`, the whole sign-off run into `build/signoff/alstonite_dmc`, then `make own-checks` |
| `make own-checks` | the project's own checks on `CHECK_ODB` (default `6_final.odb` of the variant `eco`): `clock-report`, `gray-report`, `lane-latency`, `scan-flush`, `reset-xcheck` and `phy-reset` |
| `make clock-report` | insertion, spread, SRAM lead and clock-pin slew of every clock at the slow, fast and typical corners |
| `make gray-report` | delay and bit-to-bit spread of the eight Gray pointer buses at the slow and fast corners |
| `make lane-latency` | register stages from each lane's pins to the read buffer, in core cycles |
| `make scan-flush` | shift through all 13 scan chains in Icarus on the netlist written from `CHECK_ODB`; `scan-flush-faults` seeds three bad chains, each of which must fail |
| `make reset-xcheck` | four-state simulation of the synthesized netlist (`RESET_NETLIST`) in which no control output may be unknown after reset |
| `make phy-reset` | no `phy_*` output register may have an asynchronous reset |
| `make handoff` | the hand-off views into `build/handoff/` from `HANDOFF_ODB` (default `6_final.odb`) and `HANDOFF_SPEF_SLOW`, `_TYP`, `_FAST` (default the sign-off run's), then `handoff-check` |
| `make handoff-check` | blocked layers, supply pins, edge pins on their tracks and antenna areas of the LEF, each port's arcs against its own clock, clock-to-output falling from slow to fast, generated headers, then the LEF, each model and the SDC read back and timed at a top of their own, TopMetal2 straps joined to the block's supply pins and a wire routed to every signal pin there; `handoff-check-faults` plants nine faults, each of which must fail |
| `make handoff-update` | copies the built views over the committed ones in `views/` and the pin table in `doc/` |

Results go to `build/`, which you can point at a cache folder with a symbolic link.

## Post-route ECO

`make eco` takes the routed database (`5_route.odb`) through rounds of repair and writes the result as `5_route.odb` and `5_route.sdc` of the flow variant `eco`. `make final` then runs the flow's finish stage and the GDS merge in that variant, so the final files are `build/flow/results/ihp-sg13g2/alstonite_dmc/eco/6_final.{odb,gds,v}`. The ECO is redone when `flow/eco.tcl`, `flow/eco_round.tcl`, `flow/eco_extract.tcl`, `flow/eco_clock.tcl`, `flow/route_layers.tcl`, `flow/layer_rc.tcl`, the functional constraints, the routed database or the variables below change.

`flow/eco.tcl` runs `flow/eco_round.tcl` once a round, each round in an OpenROAD session of its own that reads the database the round before wrote. Round 0 checks the routed database's antennas and the route stage's markers, extracts it and reports its figures. Each round hands its figures to the driver in `round_N.record` and its constraints in `round_N.sdc`.

Each round starts from the parasitics that OpenRCX extracts with the platform's rules, at nominal for the typical corner and with capacitance scaled by 1.12 and 0.88 for the slow and fast corners, as the sign-off run does. Every standard-cell output is counted and repaired `ECO_CAP_MARGIN` percent under its own Liberty capacitance limit (0.3 pF for most cells, 0.6 pF and up for the larger ones, 4.8 pF for `sg13g2_buf_16`), and the SRAM outputs keep their 0.064 pF. Until release 1.0 every pin was held to 0.285 pF, which counted clock tree drivers of `sg13g2_buf_16` as misses that no round could mend. A round then

1. takes delay buffers out of the `clk_cfg` root chain where the last round's extraction put a `clk_cfg` sink outside the `clk_core` sink range, or less than 0.05 ns inside it, at any corner (below), then splits clock drivers above the fanout limit into copies at the same depth, and buffers or upsizes the drivers (cell outputs or input ports) of the remaining slew and capacitance misses,
2. calibrates the placement estimate that the repairs use for the nets they change (below), then runs `repair_design`, then `repair_timing` for setup and hold at the slow, fast and typical corners, with the clock tree's cells held as they are,
3. legalizes only new and resized cells, removes the wires of changed nets and of the nets at the markers that the last routing left, and routes them again (incremental global route, then detailed route),
4. repairs antennas and routes again until none is left, fills, writes `round_N.odb` and extracts it.

The rounds stop when one gains nothing, when nothing is left to repair and the previous round left no antenna violation and no marker, when one leaves as many antenna violations and routing markers as the round before or more, or after `ECO_ROUNDS` rounds. A round that leaves fewer is followed by another, which routes the nets at them again (from `1a71a16`; before, any marker ended the rounds). A round that clears the markers or antennas of its input counts as a gain. The best round without either is kept, and the stage fails if every round has either.

The repairs judge the nets they change on OpenROAD's placement estimate and every other net on the extraction. Until release 1.0 that estimate gave every corner the platform's 0.173 fF/um, where the extraction gives the slow corner 1.12 times the nominal capacitance, so a changed net read about 11% light at the slow corner, and more where the incremental route lengthened it (trial `m04`: the repair's own estimate was 0.15 to 0.39 ns better than extraction after the round). Each round now scales the estimate's wire capacitance at each corner by what the extraction gives over the estimate on the routed nets that the round leaves alone, and by the gap that the last round's own changed nets showed after they were routed again (capacitance and resistance, between 1.0 and 1.5). The round log gives both: `eco: estimate at slow wire capacitance x ...` and `eco: N nets changed by the last round, slow corner: ... pF estimated, ... pF extracted (x ...)` with their routed length against the estimate's on the next line.

The tree stage balances `clk_cfg` into the `clk_core` sink range on the placement estimate, and on the extraction of run full8 `clk_core`'s latest sinks came 0.127 ns earlier and `clk_cfg`'s 0.097 ns later than estimated at the slow corner, so `clk_cfg` ended 0.086 ns after `clk_core`'s latest sink (design review R12). Each round therefore measures both ranges and the arrivals along the `clk_cfg` root chain at each corner on its own extraction, one corner a session (`flow/eco_clock.tcl`); a corner with a `clk_cfg` sink outside the range counts as a miss in the round table (column `clock`), and the next round takes out the number of root buffers, from the port on, that leaves `clk_cfg` furthest inside at the worst corner. The move is estimated from the arrivals with the first buffer's slow edge kept, since the buffer that the port then drives becomes as slow as the first was; trial `trial9` on full8's routed database took out two of nine buffers and moved `clk_cfg` 0.198 ns earlier at the slow corner (run record *Production base of release 1.1*).

The decap cells that the route stage places are locked before each round removes the fillers, since `remove_fillers` takes every unlocked cell of the fill class and the kit's decap cells are of that class.

Run full3 ran every round in one session, and its second round's detailed routing stopped with DRT-0206 on nets whose pins the round had changed while their old wires were still in place. Hence a session per round. The log (`logs/.../eco/5_4_eco.log`) ends with a table of every round. The round databases, parasitics, records and reports are under `objects/.../eco/rounds/`.

| Variable | Default | Meaning |
|---|---|---|
| `ECO_ROUNDS` | 3 | most rounds (see above) |
| `ECO_SETUP_MARGIN` | 0.2 ns | setup margin of the repair, which covers the wire that routing adds over the estimate on changed nets |
| `ECO_HOLD_MARGIN` | 0.1 ns | hold margin of the repair; in full3 the first round's hold went from +0.034 ns on its estimate to -0.030 ns extracted |
| `ECO_CAP_MARGIN` | 5 | percent under each output's Liberty capacitance limit; full3's sign-off extraction put one output at 300.2 fF that the ECO's extraction had under the limit |
| `ECO_ROUTE_ITERATIONS` | 16 | most passes of each detailed route, above the flow's 8 because the late passes of an ECO work on a few tiles and are short |

Every detailed route redoes pin access for every cell (about 10 minutes on 6 threads) and its first two passes over the whole die (about 7 minutes each), however small the change, so a round takes 40 minutes, or 70 when antennas need a second route (full5, 14 threads: 36 to 41 minutes for each of rounds 1 to 3, each with one antenna repair, and 121 minutes for the stage). Reusing the access points stored in the database (`detailed_route -no_pin_access`) is not possible, since new cells have none and the router then aborts, and a separate `pin_access` takes as long as the router's own.

## Documents

The specification, the interface specification, the integration notes and the design review table are in `doc/`. The runs and their records are in `runs/`, with the run table in `runs/runs.rst`.
