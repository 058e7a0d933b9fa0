# Alstonite-DMC

Alstonite-DMC is the LPDDR2 memory controller of the domain-controller SoC. It takes AXI4 requests (64-bit data, 32-bit address, 6-bit ID) from the host, chops them into 32-byte units and schedules them onto one x32, 8-bank LPDDR2 device at 275 MT/s, one BL8 burst per unit. Critical requests (`AxQOS[3]`) carry a deadline and are served oldest-critical-first with a bounded worst case. Per-bank refresh runs from a credit tracker, and four byte lanes are captured on their own PHY read clocks and merged at a trained offset. The block is hardened flat in IHP SG13G2 as `alstonite_dmc`, at a 137.5 MHz core clock, with six kit SRAMs.

![Routed design](runs/route.png)

The picture is the routed GDS of run `full9` (release 1.1), Metal1 to TopMetal1. The six SRAMs lie along the north edge, on the east side and in the south-west, each with its Metal5 supply straps. Release 1.2 changes only the wiring of 49 nets, and its run record draws the spare cells that it joined.

## Status

Release 1.2 is signed off and is the release to use. It is release 1.1's layout with ECO 1, a metal-only change that holds every read's fill notice three cycles, so that a lane overrun found late sets SLVERR before R can return OKAY with a wrong beat. It is commit `718a4a3` with the database of run `full10`, where the base's sign-off gave SIGNOFF PASS (30 passed) and `make signoff NUM_CORES=14` gave SIGNOFF PASS for `alstonite_dmc_eco1` (31 passed); the own checks and `make eco1-paths` passed on the ECO's database, and the release run of `alstonite_dmc_eco1` gave SIGNOFF PASS. The ECO joined 27 spare cells and rerouted 49 nets with every other net held: no cell was added, removed, moved or resized, and no other net and no clock net changed its wiring. Its record is *Release 1.2: metal-only ECO 1 on release 1.1*.

Run `full10` began as a clean clone of `9d67234` with an empty build folder and an empty `HOME`, whose `make signoff NUM_CORES=14` built release 1.1's database again; the clone was then moved to the ECO commits, and the base's sign-off at `68eddcf` repeated release 1.1's figures exactly. At `718a4a3` `make signoff` kept the base's stages and sign-off by their content hashes (the base's inputs are equal at both commits) and ran the ECO stage, its sign-off and the own checks. Run `full11` then repeated the whole chain in one go: `make signoff NUM_CORES=14` from a clean clone of `c34e833` (which marks the release), with an empty build folder and an empty `HOME`, exited 0 in 3 hours 43 minutes with SIGNOFF PASS for `alstonite_dmc` (31 passed, `record` within its bounds) and `alstonite_dmc_eco1` (32 passed), the same figures, the same 27 spares and 49 nets, the committed views rebuilt equal, and every own check and `make eco1-paths` passing.

Releases 1.1 (commit `85b2d2c`, run `full9`) and 1.0 (commit `797defd`, run `full7`) stay buildable. The released RTL and scripts are those of release 1.1, and release 1.2's RTL and bench changes are the patches in `eco/`, which `make` applies to a copy. The RTL has been frozen since commit `b0f3067`, with two later changes that a review finding asked for, the lane buffer overrun check (`777abda`) and `keep` marks on the synchronizer stages (`c7712cc`). What stays open is listed under *Known weaknesses*.

## Targets

Release 1.0's figures come from run `full7`, release 1.1's from run `full9` and release 1.2's from run `full10`. Each is the whole sign-off run (`-j 14`) on the routed and repaired database, with parasitics extracted at each corner, and the own checks on the same database, unless the row says otherwise. Full1's figures show what the closure changed.

| Target | Limit | Release 1.0 (full7) | Release 1.1 (full9) | Release 1.2 (full10) | State |
|---|---|---|---|---|---|
| `clk_core` setup, slow corner | 0 ns | +0.012 ns (`u_wr_queue.crit_total[2]` to `u_axi_front.b_seq[240]`); `shift` +2.708 ns; full1: -1.058 ns | +0.211 ns (`u_tracker.g_entry[19].bank_r[0]` to `u_tracker.ent_cand_urgent[1]`); `shift` +3.356 ns | +0.211 ns, the same path; the joined cells' worst path +0.395 ns (`make eco1-paths`); `shift` +3.356 ns | met |
| hold, all corners, `func` and `shift` | 0 ns | +0.100 ns fast, +0.131 ns typical, +0.153 ns slow, the same in `shift`; full1: -0.122 ns | +0.073 ns fast, +0.133 ns typical, +0.172 ns slow, the same in `shift` | +0.073 ns fast, +0.133 ns typical, +0.172 ns slow, the same in `shift`; the joined cells at least +0.191 ns (fast) | met |
| data transition (specification, *Transition limits*) | 1.0 ns, and each pin's Liberty limit | no SDC limit (library default 2.507 ns); 1.85 ns on the worst setup path | 0.70 ns worst stage on the worst setup path | the same on the worst setup path; 0.656 ns worst at a joined cell (`spare_rbuf1_nor2_1`, slow) | met |
| slew, capacitance, fanout | Liberty's, the kit's and the constraints' limits | no miss at any corner; worst slew 0.580 ns against 0.595 ns (`u_rbuf.g_sram[1]` `A_DIN[11]`, slow), capacitance 274.2 fF against 300 fF, fanout 8 of 8; full1: 18, 54 and 5 misses | no miss at any corner; worst slew 0.532 ns against 0.595 ns (`u_rbuf.g_sram[1]` `A_DIN[3]`, slow), capacitance nearest its limit 14.1 fF against 64 fF (`u_rbuf.g_sram[0]` `A_DOUT[61]`), fanout 8 of 8 | no miss at any corner, with the same worst pins and figures as release 1.1 | met |
| a buffer or pad at every digital port | every port | no port meets logic without a buffer | the same | the same | met |
| final netlist against the RTL (`rtl`) | proved equal | passes (full1: 2,617 registers unpaired); `equiv` to the synthesized netlist passes | passes, 16 of 11,095 register next states settled by random simulation (see the weaknesses); `equiv` passes | passes against the patched RTL, 16 of 35,015 compare points settled by random simulation; `equiv` to the patched copy's synthesized netlist passes | met |
| sustained row-hit read stream, refresh running | at most 5.0 core cycles a burst | 4.17 | 4.17 | 4.15 (patched bench) | met (workload run) |
| cells | about 31,000, ceiling 62,000 | 49,715 at `TRACKER_DEPTH` 24 (`make size`, before the RTL freeze); `logic_cells` 60,159 | `logic_cells` 60,159 (the synthesized netlist, spares not counted); 88,026 cells placed in the final layout without fill, decap and taps (`placed_cells`) | `logic_cells` 60,804 (the patched copy's synthesized netlist); the same 88,026 placed cells | above the plan, under the ceiling (`size` passes) |
| spare cells (specification, *Spare cells*) | about 1 to 2% of the cell area | none | 70 clusters, 1,330 cells, 1.40% | 27 joined (14 inverters, 3 flops, 3 buffers, 3 NAND2, 3 NOR2, 1 diode) in 11 clusters; no cell added, removed, moved or resized; 49 nets rerouted, no other | met |
| decap (specification, *Decoupling*) | ahead of detailed routing, DRC clean | none | 31,606 cells, 1.0 nF | the same | met |
| SRAMs | six kit SRAMs placed | 6, by script, with halos | the same | the same | met |
| starting utilization, outline | 52%, 1.3:1 | 53.1%, core 2,046.24 × 1,576.26 um (1.298:1), die 3,304,050 um², `make check-floorplan` | the same outline; 61.4% after routing | the same | met |
| layers | signals on Metal1 to TopMetal1, supply pins on the TopMetal1 straps | `routing` passes with the top layer TopMetal1 | the same | the same | met |
| routing, antennas, DRC, LVS | no marker | all four pass; the whole sign-off run took 39 minutes in full7 (DRC 2,356 s; 12 minutes for the release run, DRC 678 s) (SRAMs as black boxes, density not checked) | all four pass; in full9's sign-off run the longest check was the DRC, 2,651 s; the release run took 13 minutes (DRC 797 s) (SRAMs as black boxes, density not checked) | all four pass; DRC 2,579 s in full10's sign-off run; the release run took 13 minutes (DRC 772 s) | met |
| `clk_core` and `clk_cfg` insertion, combined spread (R12) | at most 2.7 ns, 0.7 ns, `clk_cfg` inside the `clk_core` range | slow: `clk_core` 1.531 to 2.073 ns, `clk_cfg` 1.975 to 2.043 ns, spread 0.542 ns; typical 0.314 ns; fast 0.238 ns | slow: `clk_core` 1.493 to 2.043 ns, `clk_cfg` 1.779 to 1.922 ns, spread 0.550 ns; typical 0.341 ns (`clk_cfg` 0.063 ns inside); fast 0.270 ns | the same figures at all three corners (`clk_cfg` 0.063 ns inside at typical) | met at all three corners |
| clock net transition (specification, *Transition limits*) | 0.45 ns, every corner | no limit | 0.310 ns worst (slow) | 0.310 ns worst (slow) | met |
| each `rd_clkN` insertion and skew | at most 1.0 ns and 0.5 ns | at most 0.737 ns and 0.128 ns (slow); no tree driver above eight loads | at most 0.866 ns and 0.164 ns (slow) | the same | met |
| SRAM clock pins early (R14) | 0 to 0.5 ns before the `clk_core` mean | 0.141 to 0.283 ns (slow), 0.136 to 0.194 ns (typical), 0.104 to 0.140 ns (fast) | 0.092 to 0.321 ns (slow), 0.087 to 0.219 ns (typical), 0.074 to 0.157 ns (fast) | the same | met |
| clock-pin slew, typical corner | at most 0.15 ns | 0.092 ns worst (typical), 0.176 ns (slow) | 0.071 ns worst (typical), 0.118 ns (slow) | the same | met |
| Gray pointer buses | at most 5.5 ns, spread at most 1.0 ns, both corners | 0.459 ns and 0.067 ns worst (slow), 0.189 ns and 0.026 ns (fast) | 0.565 ns and 0.203 ns worst (slow), 0.219 ns and 0.067 ns (fast) | the same | met |
| lane pin to read buffer (R7) | at most 10 cycles, equal on all lanes | 9 cycles, 10 with a late synchronizer, on every lane | the same | the same, on the ECO's database; the fill hold adds 3 cycles from the row write to R | met |
| scan | every chain shifts | 13 chains flush on the routed netlist (longest 1,268 flops, 118 s in Icarus) | 13 chains flush (longest 1,286 flops with the spare flops) | 13 chains flush on the ECO's netlist, through the three joined spare flops (146 s) | met |
| control outputs after reset | none unknown | 23 outputs known, four-state simulation of the synthesized netlist | the same | 23 outputs known (the patched copy's synthesized netlist) | met |
| static IR drop | at most 3% per rail | 0.11% on VDD (1.37 mV), 0.11% on VSS (1.30 mV), 145.9 mW, fed over the TopMetal1 pins | 0.28% on VDD (3.38 mV), 0.09% on VSS (1.1 mV), 147.8 mW | 0.28% on VDD (3.38 mV), 147.9 mW | met |
| mutants | 26 of 30 and 14 of 20 | 29 of 30, 17 of 20 | the same | 29 of 30, 17 of 20 (patched RTL) | met |
| coverage | 90% of lines and branches | 99.36% and 98.61% | the same | 99.49% and 98.92% (patched RTL and bench) | met |


A later release adds its column before State.

## Building each release

To build release 1.2 again, clone the repository, check out `718a4a3`, point `build/` at an empty folder and run:

```
make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record
signoff run signoff/alstonite_dmc_eco1.toml --release -j 14 --out build/signoff/release_eco1
```

`make signoff` builds release 1.1's database from the frozen RTL and scripts and signs it off, applies the patches in `eco/` to a copy and synthesizes it, runs ECO 1 on the base's final database (`make eco1`, eight threads, pinned), signs off `alstonite_dmc_eco1`, and ends with the own checks and `make eco1-paths` on the ECO's database. Release 1.2's views are in `views/eco1`, the base's in `views`. Full10's rows of `alstonite_dmc_eco1` in `runs/signoff.csv` came in the commit that marks the release; the base's rows are release 1.1's, which full10's base run recorded again unchanged.

To build release 1.1 again, check out `85b2d2c` the same way and run:

```
make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record
signoff run signoff/alstonite_dmc.toml --release -j 14 --out build/signoff/release
```

`make signoff` ends with the own checks, and the views are those committed at that commit. Full9's `runs/signoff.csv` and the removal of the pending row for R12 came in commit `d0ae312`, which marks the release. That row is the project's own, and the verdict does not depend on it. The stages repeat exactly at 14 threads.

Release 1.0 is built in the same way from `797defd`, with `make signoff NUM_CORES=14` and the same release run, which gave SIGNOFF PASS on full7's database. An earlier release run at `6f3d553` on full5's database also passed, and `797defd` replaces it because full5 was not one `make signoff` from a clean checkout.

The flow user guide describes the make targets, the flow variables, the post-route stage, ECO 1 and how to reuse a build folder.

## Tools

You need the installed `signoff` command, which is the project's sign-off, and only its SIGNOFF PASS signs the block off. You also need OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The scan flush and the reset simulation need Icarus Verilog, and `make model` needs Debian's `rumur` and a C compiler.

## Test command

```
signoff run signoff/alstonite_dmc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
```

`.ci/run` runs this command, then the same function checks of release 1.2 on the patched copy (`make eco1-src`, configuration `alstonite_dmc_eco1`), the flow through global placement with its checks (`make ci-place`), and `signoff run --early` on the placed database. A dry run of `.ci/run` on commit `718a4a3` (clean clone, empty HOME, `NUM_CORES=8`) passed its four steps in 14.1 minutes.

## Known weaknesses

- Post-route hold repair takes setup slack that the setup repair bought, so a second round is the rule. In full9 round 1 ended at +0.023 ns of hold at the fast corner and round 2 at +0.073 ns (run record *Production base of release 1.1*, *Run full9: release 1.1*).
- About 150 nets cross the upper read buffer SRAM and about 120 each write buffer SRAM, because each SRAM pair has one channel with one open end. Three different attempts were not kept, and the candidate for a later run, trial N, ended the tree stage at +0.010 ns of setup against +0.107 ns (run record *SRAM crossings at placement*).
- Only the post-route stage puts `clk_cfg` inside `clk_core`'s range, by taking out root buffers that no later round can put back. Full9 ends 0.063 ns inside at the typical corner, the tightest (run record *Production base of release 1.1*, *Trial trial9*).
- No region holds the units to their bands below the read stack, and no rule holds the camera bus to Metal5. In full7 one lane receiver and half of the lane merge sit just above their band, and 77.3% of the bus wire is on Metal5 (specification, *Macros, halos and channels*).
- OpenSTA leaves a `-clock_path` transition limit out of its slew check, so only `make clock-report` checks the 0.45 ns clock limit, and no repair works to it. Full9's worst clock net is at 0.310 ns (flow user guide, *Own checks*).
- Spare flops exist only on `clk_core`, so a fix on a lane's `rd_clkN` side has no spare flop, and the spare diodes are unconnected. The spare flops lengthen the core reset net, on which the first spare trial's setup repair started at -3.078 ns (specification, *Spare cells*, and run record *Production base of release 1.1*, *Spare cells and global routing*).
- The SRAM channel mouths are near their routing capacity, since spare clusters near one made global routing overflow (143) in a trial. A change that adds cells near a mouth should be judged at global routing first (run record *Production base of release 1.1*, *Spare cells and global routing*).
- The 1.0 nF of decap follows from the free sites after placement, not from a droop budget, and no dynamic drop was analysed (integration notes, *Supply*).
- The post-route stage's routed-length report covers only the changed nets that `report_wire_length` lists (506 of 697 in trial `t1`), while the capacitance gap that drives the correction covers all of them (flow user guide, *The estimate of changed nets*).
- The picture drawn from full7's GDS differs from full5's in 9,701 of 1,984,000 pixels. Full5's GDS is not kept, so whether the GDS or only the drawing differs was not settled (run record *Closure of the misses of run full1*, *Run full7*).
- On the placement estimate `clk_cfg`'s earliest sink comes before `clk_core`'s at the fast corner (0.042 ns in full3), because long wires scale less than cells from slow to fast. On the routed databases the report passes (run record *Closure of the misses of run full1*, *Run full3*).
- In release 1.1 a lane buffer overrun is found in the third core cycle after the overwritten entry is popped, or the fourth with a late pointer step, so a unit that completes earlier can return OKAY with a wrong beat. Release 1.2 mends it, at three cycles more on every read's R (specification, *Fill hold*).
- The late-step bench case c (beats 0 to 3 late) cannot fail on release 1.1, since at the pins its flag belongs to the next unit, so `make eco1-bench-on-base` fails on it as a listed miss. A flag four cycles after the pop needs a synchronizer that resolves late, which the zero-delay simulation cannot show (specification, *Testbench*).
- No functional case needs the third hold cycle. Only the exact return-time check of `+test=lanes` holds it, and the reference model has no timing (specification, *Testbench*).
- Beats that no READ asked for are still taken as data until the buffer overruns, and an overrun during training only restarts the training. The second now has a bench case in the patched bench (interface specification, *PHY read lanes*).
- The ECO names the drivers of `read_hit` and `quiet` by their instance names in the base's netlist, which `make eco1-signals` checks by simulation, and it leaves out spare clusters `merge3`, `grid50` and `merge1`, whose tie nets could not be routed again around the held wires (flow user guide, *ECO 1*).
- The write bound counts the W data of up to five earlier bursts, which `URGENT` and deadlines cannot cover, so a system that needs a short write bound must limit the burst length on W (specification, *Critical worst-case bound*).
- Four mutants survive (20, 97, 98 and 105), because no test at the ports can tell them apart (design review table, *Mutants that no test at the ports catches*).
- The bench's aged-read refresh check fails on any PRE or REFpb to the aged entry's bank during its wait, so it could misfire on a bench change that makes a legal forced refresh there (specification, *Testbench*).
- The `rtl` check settles 16 of its 35,006 compare points (`u_axi_front.cb_mask[24]` to `[26]` and 13 more) by 20,000 random cycles, not by proof (run record *Closure of the misses of run full1*, *Run full7*).
- The sustained row-hit stream runs at 4.17 cycles a burst, and 33 of its 243 lost cycles come from wait flags that outlive the drain marks by a cycle. No run measures the derived bound of 4.25 (run record *Sustained throughput trace*).
- The host front end is 21,000 cells, so the block is about 60% above the planned size (run record *Tracker depth and size*).
- The kit's SRAM Liberty gives the output load limit in farads where the unit is picofarads, so the flow reads run-time copies, and the sign-off run takes the same 64 fF (flow user guide, *Make targets*).
- The flow's Metal5 wire capacitance, 0.208 fF/um against the platform's 0.086 fF/um, is fitted on the extracted nets of run full1 alone (run record *Closure of the misses of run full1*, *Estimated against extracted parasitics*).
- The Liberty models give the summed cell area and supply pins without arcs, and `rst_phy_n` has an arc to `clk_cfg` that exists only in test mode (integration notes, *Views*, and run record *Hand-off views of run full1*).

## Documents

The specification, the interface specification, the integration notes, the design review table and the flow user guide are in `doc/`. The run table and the run records are in `runs/`.
