# Alstonite-DMC

Alstonite-DMC is the LPDDR2 memory controller of the domain-controller SoC. It takes AXI4 requests (64-bit data, 32-bit address, 6-bit ID) from the host, chops them into 32-byte units and schedules them onto one x32, 8-bank LPDDR2 device at 275 MT/s, one BL8 burst per unit. Critical requests (`AxQOS[3]`) carry a deadline and are served oldest-critical-first with a bounded worst case. Per-bank refresh runs from a credit tracker, and four byte lanes are captured on their own PHY read clocks and merged at a trained offset. The block is hardened flat in IHP SG13G2 as `alstonite_dmc`, at a 137.5 MHz core clock, with six kit SRAMs.

![Routed design](runs/route.png)

The picture is the routed GDS of run `full18` (release 1.5), Metal1 to TopMetal1. The six SRAMs lie along the north edge, on the east side and in the south-west, each with its Metal5 supply straps.

## Status

Release 1.5 (commit `c5b8fab`, run `full18`) is signed off: the sign-off's release run at that commit gave SIGNOFF PASS on run full18's final database (31 checks passed), and the own checks pass on the same database. It is the release to use. It mends three faults of release 1.4 and three that a review of those mends found (table below), each with a case that fails on the RTL before its mend and passes after, and lays the block out again with release 1.4's flow; its figures are in the Release 1.5 column of *Targets* (run record *Release 1.5: writes in a PHY reset, the order of best-effort units*). Run full18 was built from a clean clone with an empty `build/` folder and an empty `HOME`, so release 1.5's build is a clean one.

| Fault of release 1.4 | Case |
|---|---|
| a write to the unit of a read that waits for training kept its entry for the whole training, so beside 15 waiting reads no best-effort write entered and W stopped for every write | `+test=reset_phy` (`writes_past_linked_writes`) |
| of two aged best-effort heads the one that reached its ring head first was taken, and the tracker kept best-effort entries in the order they entered, so a best-effort unit accepted first could lose its turn | `+test=deadline` (`aged_heads_in_acceptance_order`, `read_placed_before_write`) |
| an aged head issued before it took the aged mark restarted no gap, so a second aged head followed within `AGE_LIMIT` cycles | `+test=deadline` (`aging_gap_after_early_issue`) |
| (review D1) a new entry's pass flags came from its previous unit for a cycle, so the later of two writes of one ID to one unit could issue first in a PHY reset | `+test=reset_phy` (`one_id_writes_beside_waiting_reads`) |
| (review D2) a write that passed a waiting read took the address's tail along, so a write after the release passed the read | `+test=reset_phy` (`write_behind_read_after_training`) |
| (review D3) an aged head's entry that left without the mark restarted the oldest entry's count | `+test=deadline` (`oldest_read_past_early_aged_write`) |

While reads wait for training, a write to the unit of a waiting read no longer waits for it, only for the writes at that address that entered before it, and the read then returns the write's data. Best-effort units take their aging turns in the order they were queued, in the rings and in the tracker. The mends take 53.8% of the core at the floorplan, against 52.2% for release 1.4 (target 52% ± 2%). The RTL changed for release 1.5 only for these faults, each named with its failing case in its commit (`a002ba4`, `8446e0a`, `0ab860f`), and release 1.4's flow, constraints and scripts are unchanged. Run full18's first two starts were stopped, one for the floorplan area and one for the review (run record *Release 1.5*).

Release 1.4 (commit `689222d`, run `full17`) was signed off: the sign-off's release run at that commit gave SIGNOFF PASS on run full17's final database (31 checks passed), and the own checks passed on the same database. It mended three faults of release 1.3 and two that a review of those mends found (table below), each with a case that failed on the RTL before its mend and passed after, and laid the block out again; its figures are in the Release 1.4 column of *Targets* (run record *Release 1.4: three mends and a new layout*).

Against release 1.3 the flow changed in these steps, which release 1.5 keeps:

- Tie cells serve up to eight loads each (`flow/ties.tcl`), grouped by place after global placement (`flow/ties_by_place.tcl`), so that no tie net spans more than 100 um. The flow's own tie repair gave each tied pin a cell, 2.1% of the core; the mends' RTL then started at 54.21% against the floorplan target of 52% ± 2%, and with shared ties at 52.2%. Run full16, which shared tie cells in order of name only, had tie nets of up to 2.8 mm, a short between two of them and slew misses at an SRAM's BIST pins.
- The post-route stage ends its rounds with a hold trim step (`flow/eco_hold_trim.tcl`), which makes hold delay cells smaller on a path that the kept round left short of setup, where hold allows. In full15 it took a path from -0.049 to +0.327 ns; in full17 no path needed it.
- The post-route stage's report counts the fanout of a port's net, and the spare clusters leave tie nets out when they look for the core reset.

Runs full15 and full16 laid out earlier forms of this change and were not released (run record *Release 1.4*, *Run full15*, *Run full16*).

| Fault of release 1.3 | Case |
|---|---|
| a configuration reset left AWREADY and WREADY high for two `clk_cfg` edges, so a register write was taken in reset and never answered | `+test=reset_cfg` |
| reads admitted before a PHY reset kept their entries and stopped best-effort writes, or every write, for the whole reset | `+test=reset_phy` |
| one wait count served both best-effort ring heads, took the head whose turn it was and restarted for the other, and stood still while reads were stopped | `+test=deadline`, `+test=reset_phy` |
| (review B1) an aged best-effort write head that could not enter stopped the critical heads for a whole PHY reset | `+test=reset_phy` |
| (review B2) a younger best-effort entry took an aged head's mark and used it up | `+test=deadline` |

Release 1.3 (commit `0b9621c`, run `full14`) was signed off: the sign-off's release run at that commit gave SIGNOFF PASS on run full14's final database (31 checks passed), and the own checks passed on the same database. It mended eleven faults of release 1.2 in the RTL and laid the block out again; its figures are in the Release 1.3 column of *Targets*.

Run full14 took run full13's placement, whose inputs hash the same, and built the tree and everything after it again (run record *Release 1.3*, *Run full14*). Against full13 the flow changed in the tree stage, in routing and in the post-route stage:

- SRAM clock pins take their taps from the ungated `clk_core` tree only. Full13 had joined the read queue's SRAM clock to the camera's gated clock, which failed `rtl`, `equiv` and the gate-level runs.
- The SRAM clock lead on the tree estimate is 0.42 ns, with repeaters 400 um apart on the SRAM branches. Full13's write queue SRAM came 0.004 ns late for R14; in full14 its branch, which crosses the write buffer SRAMs, still came late after routing, and the last step below mends it.
- Clock nets may use TopMetal1, and the Metal3 global routing adjustment is 0.3. Full14's tree database overflowed at 0.4.
- The post-route stage moves a tree driver whose loads miss the 0.45 ns clock transition limit and lie far from it onto its loads, and follows such a round with another. `clknet_8_232__leaf_clk_core_regs` reached 0.540 ns in full13 and 0.552 ns in full14, and in full14 its registers set the `clk_core` spread to 0.82 ns against 0.7 ns.
- The post-route stage ends by giving an SRAM clock pin that is still late a new driver from a tree buffer on its own side of the other SRAMs (`flow/eco_sram_clock.tcl`). Full14's kept round had the write queue's SRAM clock 0.053 to 0.063 ns after the `clk_core` mean.

Releases 1.4, 1.3, 1.2 (commit `718a4a3`, run `full10`), 1.1 (commit `85b2d2c`, run `full9`) and 1.0 (commit `797defd`, run `full7`) stay buildable (*Building each release*). From release 1.3 on, `rtl/` and `tb/` hold release 1.2's patches as the tree's own sources, and the build lays the block out from that RTL. The RTL changed for release 1.3 only for the faults below, each named with its failing case in its commit. What stays open is listed under *Known weaknesses*.

Release 1.3 mends these faults of release 1.2, each with a case that fails on release 1.2's RTL and passes on the mended RTL (run record *Release 1.3: RTL mends and a new layout*):

| Fault | Case |
|---|---|
| an illegal read overwrote the legal unit held in the read queue's enqueue register | `+test=hazard` |
| drain-marked best-effort hits starved an urgent critical row miss, and an inherited urgency ranked as a drain mark | `+test=deadline` |
| a `CTRL.RETRAIN` write failed a READ in the pick pipeline, and one written during a training was dropped | `+test=lanes`, `+test=timing_update` |
| reads that wait for training reopened their rows, filled the tracker and stalled writes, aging and the timing update, also through writes linked behind them | `+test=reset_phy` |
| best-effort units starved under a critical stream faster than the device | `+test=deadline` |
| a PHY read delay of 28 to 31 cycles never trained | `+test=lanes` |
| a lane overrun whose pointer step resolves one edge late was not flagged | `make lane-late`, `make lane-relation` |
| the register file took the configuration reset's assertion, and a write cut by it, as a mixed word | `make cfg-reset-check` |

## Targets

Release 1.0's figures come from run `full7`, release 1.1's from run `full9`, release 1.2's from run `full10`, release 1.3's from run `full14` (its release run at `0b9621c` on the final database, and the own checks on the same database), release 1.4's from run `full17` (its whole sign-off run and its release run at `689222d`, both on the final database, and the own checks on the same database) and release 1.5's from run `full18` (its whole sign-off run and its release run at `c5b8fab`, both on the final database, and the own checks on the same database, run on the hand-off's copies of the sign-off's extraction). Each is the whole sign-off run (`-j 14`) on the routed and repaired database, with parasitics extracted at each corner, and the own checks on the same database, unless the row says otherwise. Full1's figures show what the closure changed.

| Target | Limit | Release 1.0 (full7) | Release 1.1 (full9) | Release 1.2 (full10) | Release 1.3 (full14) | Release 1.4 (full17) | Release 1.5 (full18) | State |
|---|---|---|---|---|---|---|---|---|
| `clk_core` setup, slow corner | 0 ns | +0.012 ns (`u_wr_queue.crit_total[2]` to `u_axi_front.b_seq[240]`); `shift` +2.708 ns; full1: -1.058 ns | +0.211 ns (`u_tracker.g_entry[19].bank_r[0]` to `u_tracker.ent_cand_urgent[1]`); `shift` +3.356 ns | +0.211 ns, the same path; the joined cells' worst path +0.395 ns (`make eco1-paths`); `shift` +3.356 ns | +0.202 ns (`u_tracker.g_entry[4].bank_r[2]` to `u_sched.c_bank[6]`); `shift` +1.983 ns | +0.103 ns (`u_sched.issue_onehot[15]` to `u_tracker.ent_cand_urgent[10]`); `shift` +1.795 ns | +0.201 ns (`u_sched.last_bank_q[2]` to `u_sched.c_bank[0]`); `shift` +1.803 ns | met |
| hold, all corners, `func` and `shift` | 0 ns | +0.100 ns fast, +0.131 ns typical, +0.153 ns slow, the same in `shift`; full1: -0.122 ns | +0.073 ns fast, +0.133 ns typical, +0.172 ns slow, the same in `shift` | +0.073 ns fast, +0.133 ns typical, +0.172 ns slow, the same in `shift`; the joined cells at least +0.191 ns (fast) | +0.090 ns fast, +0.137 ns typical, +0.192 ns slow, the same in `shift` | +0.056 ns fast, +0.109 ns typical, +0.125 ns slow, the same in `shift` | +0.069 ns fast, +0.113 ns typical, +0.106 ns slow, the same in `shift` | met |
| data transition (specification, *Transition limits*) | 1.0 ns, and each pin's Liberty limit | no SDC limit (library default 2.507 ns); 1.85 ns on the worst setup path | 0.70 ns worst stage on the worst setup path | the same on the worst setup path; 0.656 ns worst at a joined cell (`spare_rbuf1_nor2_1`, slow) | 0.964 ns worst (`_159926_/B`, slow), under the 1.0 ns limit | 0.942 ns worst (`_237430_/A2`, slow), under the 1.0 ns limit | no pin over 1.0 ns or its Liberty limit at any corner; nearest its limit `u_rbuf.g_sram[1]` `A_DIN[3]`, 0.585 ns against 0.595 ns (slow) | met |
| slew, capacitance, fanout | Liberty's, the kit's and the constraints' limits | no miss at any corner; worst slew 0.580 ns against 0.595 ns (`u_rbuf.g_sram[1]` `A_DIN[11]`, slow), capacitance 274.2 fF against 300 fF, fanout 8 of 8; full1: 18, 54 and 5 misses | no miss at any corner; worst slew 0.532 ns against 0.595 ns (`u_rbuf.g_sram[1]` `A_DIN[3]`, slow), capacitance nearest its limit 14.1 fF against 64 fF (`u_rbuf.g_sram[0]` `A_DOUT[61]`), fanout 8 of 8 | no miss at any corner, with the same worst pins and figures as release 1.1 | no miss at any corner; worst slew 0.964 ns against 1.0 ns (slow), capacitance 14.7 fF against 64 fF (`u_rbuf.g_sram[0]` `A_DOUT[63]`), fanout 8 of 8 | no miss at any corner; worst slew 0.942 ns against 1.0 ns (slow), capacitance 14.45 fF against 64 fF (`u_rbuf.g_sram[1]` `A_DOUT[0]`), fanout 8 of 8 | no miss at any corner; worst slew 0.585 ns against 0.595 ns (`u_rbuf.g_sram[1]` `A_DIN[3]`, slow), capacitance 14.95 fF against 64 fF (`u_rbuf.g_sram[0]` `A_DOUT[63]`), fanout 8 of 8 | met |
| a buffer or pad at every digital port | every port | no port meets logic without a buffer | the same | the same | the same | the same | the same | met |
| final netlist against the RTL (`rtl`) | proved equal | passes (full1: 2,617 registers unpaired); `equiv` to the synthesized netlist passes | passes, 16 of 11,095 register next states settled by random simulation (see the weaknesses); `equiv` passes | passes against the patched RTL, 16 of 35,015 compare points settled by random simulation; `equiv` to the patched copy's synthesized netlist passes | passes, 16 of 35,285 compare points settled by random simulation (see the weaknesses); `equiv` passes | passes, 16 of 35,483 compare points settled by random simulation (see the weaknesses); `equiv` passes | passes, 12 of 35,901 compare points settled by random simulation (see the weaknesses); `equiv` passes | met |
| sustained row-hit read stream, refresh running | at most 5.0 core cycles a burst | 4.17 | 4.17 | 4.15 (patched bench) | 4.15 | 4.15 | 4.15 | met (workload run) |
| cells | about 31,000, ceiling 62,000 | 49,715 at `TRACKER_DEPTH` 24 (`make size`, before the RTL freeze); `logic_cells` 60,159 | `logic_cells` 60,159 (the synthesized netlist, spares not counted); 88,026 cells placed in the final layout without fill, decap and taps (`placed_cells`) | `logic_cells` 60,804 (the patched copy's synthesized netlist); the same 88,026 placed cells | `logic_cells` 61,349; 90,587 cells placed without fill, decap and taps (`placed_cells`) | `logic_cells` 62,187; 82,439 cells placed without fill, decap and taps (`placed_cells`) | `logic_cells` 67,052; 88,769 cells placed without fill, decap and taps (`placed_cells`); 55,266 at `TRACKER_DEPTH` 24 (`make size`) | above the plan, under the ceiling (`size` passes) |
| spare cells (specification, *Spare cells*) | about 1 to 2% of the cell area | none | 70 clusters, 1,330 cells, 1.40% | 27 joined (14 inverters, 3 flops, 3 buffers, 3 NAND2, 3 NOR2, 1 diode) in 11 clusters; no cell added, removed, moved or resized; 49 nets rerouted, no other | 70 clusters, 1,330 cells (area share not recomputed) | 70 clusters, 1,330 cells, 1.43% of the standard cell area at global placement | 70 clusters, 1,330 cells, 1.36% of the standard cell area at global placement | met |
| decap (specification, *Decoupling*) | ahead of detailed routing, DRC clean | none | 31,606 cells, 1.0 nF | the same | 31,502 cells (capacitance not recomputed) | 31,284 cells, 1.0 nF | 31,484 cells, 1.0 nF | met |
| SRAMs | six kit SRAMs placed | 6, by script, with halos | the same | the same | the same | the same | the same | met |
| starting utilization, outline | 52%, 1.3:1 | 53.1%, core 2,046.24 × 1,576.26 um (1.298:1), die 3,304,050 um², `make check-floorplan` | the same outline; 61.4% after routing | the same | the same outline; 62.4% after routing | the same outline, 52.2% at the floorplan (`make ci-place`); 60.5% after routing | the same outline, 53.8% at the floorplan (`make check-floorplan`); 62.5% after routing | met |
| layers | signals on Metal1 to TopMetal1, supply pins on the TopMetal1 straps | `routing` passes with the top layer TopMetal1 | the same | the same | the same | the same | the same | met |
| routing, antennas, DRC, LVS | no marker | all four pass; the whole sign-off run took 39 minutes in full7 (DRC 2,356 s; 12 minutes for the release run, DRC 678 s) (SRAMs as black boxes, density not checked) | all four pass; in full9's sign-off run the longest check was the DRC, 2,651 s; the release run took 13 minutes (DRC 797 s) (SRAMs as black boxes, density not checked) | all four pass; DRC 2,579 s in full10's sign-off run; the release run took 13 minutes (DRC 772 s) | all four pass; the release run took 15 minutes (DRC 888 s, the kit's extra rules left out, see the weaknesses); the whole run before the SRAM clock step ran them (2,279 s) | all four pass; DRC 2,207 s in full17's whole sign-off run, with the kit's extra rules; the release run took 11 minutes (DRC 676 s, the kit's extra rules left out) | all four pass; DRC 2,247 s in full18's whole sign-off run, with the kit's extra rules; the release run took 14 minutes (DRC 768 s, the kit's extra rules left out) | met |
| `clk_core` and `clk_cfg` insertion, combined spread (R12) | at most 2.7 ns, 0.7 ns, `clk_cfg` inside the `clk_core` range | slow: `clk_core` 1.531 to 2.073 ns, `clk_cfg` 1.975 to 2.043 ns, spread 0.542 ns; typical 0.314 ns; fast 0.238 ns | slow: `clk_core` 1.493 to 2.043 ns, `clk_cfg` 1.779 to 1.922 ns, spread 0.550 ns; typical 0.341 ns (`clk_cfg` 0.063 ns inside); fast 0.270 ns | the same figures at all three corners (`clk_cfg` 0.063 ns inside at typical) | slow: `clk_core` 1.591 to 2.120 ns, `clk_cfg` 1.678 to 2.024 ns, spread 0.529 ns; typical 0.397 ns; fast 0.323 ns | slow: `clk_core` 1.566 to 2.107 ns, `clk_cfg` 1.836 to 1.979 ns, spread 0.541 ns; typical 0.400 ns (`clk_cfg` 0.141 ns inside); fast 0.326 ns | slow: `clk_core` 1.601 to 2.108 ns, `clk_cfg` 1.868 to 2.055 ns, spread 0.507 ns; typical 0.327 ns (`clk_cfg` 0.070 ns inside); fast 0.272 ns | met at all three corners |
| clock net transition (specification, *Transition limits*) | 0.45 ns, every corner | no limit | 0.310 ns worst (slow) | 0.310 ns worst (slow) | 0.394 ns worst (slow) | 0.333 ns worst (slow) | 0.356 ns worst (slow) | met |
| each `rd_clkN` insertion and skew | at most 1.0 ns and 0.5 ns | at most 0.737 ns and 0.128 ns (slow); no tree driver above eight loads | at most 0.866 ns and 0.164 ns (slow) | the same | at most 0.797 ns and 0.169 ns (slow) | at most 0.950 ns and 0.168 ns (slow) | at most 0.944 ns and 0.148 ns (slow) | met |
| SRAM clock pins early (R14) | 0 to 0.5 ns before the `clk_core` mean | 0.141 to 0.283 ns (slow), 0.136 to 0.194 ns (typical), 0.104 to 0.140 ns (fast) | 0.092 to 0.321 ns (slow), 0.087 to 0.219 ns (typical), 0.074 to 0.157 ns (fast) | the same | 0.137 to 0.367 ns (slow), 0.093 to 0.235 ns (typical), 0.069 to 0.161 ns (fast) | 0.156 to 0.455 ns (slow), 0.138 to 0.302 ns (typical), 0.119 to 0.213 ns (fast) | 0.195 to 0.461 ns (slow), 0.171 to 0.309 ns (typical), 0.118 to 0.220 ns (fast) | met |
| clock-pin slew, typical corner | at most 0.15 ns | 0.092 ns worst (typical), 0.176 ns (slow) | 0.071 ns worst (typical), 0.118 ns (slow) | the same | 0.078 ns worst (typical), 0.108 ns (slow) | 0.067 ns worst (typical), 0.109 ns (slow) | 0.104 ns worst (typical), 0.136 ns (slow) | met |
| Gray pointer buses | at most 5.5 ns, spread at most 1.0 ns, both corners | 0.459 ns and 0.067 ns worst (slow), 0.189 ns and 0.026 ns (fast) | 0.565 ns and 0.203 ns worst (slow), 0.219 ns and 0.067 ns (fast) | the same | 0.471 ns and 0.100 ns worst (slow), 0.190 ns and 0.034 ns (fast) | 0.434 ns and 0.034 ns worst (slow), 0.179 ns and 0.012 ns (fast) | 0.462 ns and 0.045 ns worst (slow), 0.190 ns and 0.017 ns (fast) | met |
| lane pin to read buffer (R7) | at most 10 cycles, equal on all lanes | 9 cycles, 10 with a late synchronizer, on every lane | the same | the same, on the ECO's database; the fill hold adds 3 cycles from the row write to R | 9 cycles, 10 with a late synchronizer, on every lane; lane relation margin 0.936 to 1.198 ns (slow), 0.340 to 0.507 ns (fast) | 9 cycles, 10 with a late synchronizer, on every lane; lane relation margin 1.059 to 1.241 ns (slow), 0.376 to 0.495 ns (fast) | 9 cycles, 10 with a late synchronizer, on every lane; lane relation margin 0.999 to 1.194 ns (slow), 0.364 to 0.478 ns (fast) | met |
| scan | every chain shifts | 13 chains flush on the routed netlist (longest 1,268 flops, 118 s in Icarus) | 13 chains flush (longest 1,286 flops with the spare flops) | 13 chains flush on the ECO's netlist, through the three joined spare flops (146 s) | 13 chains flush (longest 1,297 flops, 145 s) | 13 chains flush (longest 1,305 flops, 137 s) | 13 chains flush (longest 1,323 flops, 147 s) | met |
| control outputs after reset | none unknown | 23 outputs known, four-state simulation of the synthesized netlist | the same | 23 outputs known (the patched copy's synthesized netlist) | 23 outputs known (four-state simulation of the synthesized netlist) | 23 outputs known (four-state simulation of the synthesized netlist) | 23 outputs known (four-state simulation of the synthesized netlist) | met |
| static IR drop | at most 3% per rail | 0.11% on VDD (1.37 mV), 0.11% on VSS (1.30 mV), 145.9 mW, fed over the TopMetal1 pins | 0.28% on VDD (3.38 mV), 0.09% on VSS (1.1 mV), 147.8 mW | 0.28% on VDD (3.38 mV), 147.9 mW | 0.17% on VDD (2.10 mV), 149.3 mW | 0.15% on VDD (1.77 mV), 149.0 mW | 0.24% on VDD (2.84 mV), 150.8 mW | met |
| mutants | 26 of 30 and 14 of 20 | 29 of 30, 17 of 20 | the same | 29 of 30, 17 of 20 (patched RTL) | 29 of 30, 17 of 20 | 28 of 30, 17 of 20 | 29 of 30, 17 of 20 | met |
| coverage | 90% of lines and branches | 99.36% and 98.61% | the same | 99.49% and 98.92% (patched RTL and bench) | 99.51% and 98.96% | 99.52% and 98.99% | 99.53% and 99.03% | met |


A later release adds its column before State.

## Building each release

To build release 1.5 again, check out `c5b8fab` (or a later commit that changes only documents) into a clean clone with `build/` linked to an empty folder and run:

```
make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record
signoff run signoff/alstonite_dmc.toml --release -j 14 --out build/signoff/release
```

`make signoff` builds the database from the RTL with the flow, extracts parasitics with the sign-off, builds the hand-off views, runs the whole sign-off and ends with the own checks on the final database. The thread count is pinned at 14. Run full18 is such a build: a clean clone at `0ab860f`, with an empty `build/` folder and an empty `HOME`, which differs from `c5b8fab` in the bench, the documents, the committed views and `runs/signoff.csv`, none of which the flow reads (run record *Release 1.5*, *Run full18*). Its whole sign-off run with `--record`, which wrote `runs/signoff.csv`, failed only `rebuilt`, because the views committed then were release 1.4's; the release run ran at `c5b8fab` on the same final database.

To build release 1.4 again, check out `689222d` (or a later commit that changes only documents) into a clean clone with `build/` linked to an empty folder and run:

```
make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record
signoff run signoff/alstonite_dmc.toml --release -j 14 --out build/signoff/release
```

`make signoff` builds the database from the RTL with the flow, extracts parasitics with the sign-off, builds the hand-off views, runs the whole sign-off and ends with the own checks on the final database. The thread count is pinned at 14; no clean repeat of release 1.4's build has been run, so that it repeats exactly is not shown for this release. Run full17 reached this database in steps: it took run full16's results up to the pin placement, whose inputs hash the same, and built global placement and everything after it at `96e275e`, which differs from `689222d` only in documents, the committed views and `runs/signoff.csv` (run record *Release 1.4*, *Run full17*). Its whole sign-off run with `--record`, which wrote `runs/signoff.csv`, failed only `rebuilt`, because the views committed then were release 1.3's; the release run ran at `689222d` on the same final database.

To build release 1.3 again, check out `0b9621c` (or a later commit that changes only documents) into a clean clone with `build/` linked to an empty folder and run:

```
make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record
signoff run signoff/alstonite_dmc.toml --release -j 14 --out build/signoff/release
```

`make signoff` builds the database from the RTL with the flow (placement, the tree, routing and the post-route stage with its SRAM clock step), extracts parasitics with the sign-off, builds the hand-off views, runs the whole sign-off and ends with the own checks on the final database. The stages repeat exactly at 14 threads. Run full14 reached this database in steps: it took run full13's results up to detailed placement, whose inputs hash the same, and its post-route stage took rounds 0 to 3 from an earlier run of the stage by their input hashes (run record *Release 1.3*, *Run full14*). Its whole sign-off run with `--record`, which wrote `runs/signoff.csv`, ran on the kept round before the SRAM clock step; the release run ran on the final database, at `0b9621c`.

To build release 1.2 again, check out `718a4a3` the same way and run:

```
make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record
signoff run signoff/alstonite_dmc_eco1.toml --release -j 14 --out build/signoff/release_eco1
```

At that commit `make signoff` builds release 1.1's database from release 1.1's RTL and scripts and signs it off, applies the patches in `eco/` to a copy and synthesizes it, runs ECO 1 on the base's final database (`make eco1`, eight threads, pinned), signs off `alstonite_dmc_eco1`, and ends with the own checks and `make eco1-paths` on the ECO's database. Release 1.2's views are in `views/eco1`. The ECO 1 scripts and patches (`eco/`, `flow/eco1.tcl`, `signoff/alstonite_dmc_eco1.toml` and the scripts they call) stay in the tree as they ran, but later commits neither build nor test them, because `rtl/` and `tb/` now hold the patches.

To build release 1.1 again, check out `85b2d2c` the same way and run:

```
make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record
signoff run signoff/alstonite_dmc.toml --release -j 14 --out build/signoff/release
```

`make signoff` ends with the own checks, and the views are those committed at that commit. Full9's `runs/signoff.csv` and the removal of the pending row for R12 came in commit `d0ae312`, which marks the release.

Release 1.0 is built in the same way from `797defd`, with `make signoff NUM_CORES=14` and the same release run, which gave SIGNOFF PASS on full7's database.

The flow user guide describes the make targets, the flow variables and hooks, the post-route stage and how to reuse a build folder.

## Tools

You need the installed `signoff` command, which is the project's sign-off, and only its SIGNOFF PASS signs the block off. You also need OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The scan flush, the reset simulation and the lane late-step check run in Icarus Verilog, and `make model` needs Debian's `rumur` and a C compiler.

## Test command

```
signoff run signoff/alstonite_dmc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
```

`.ci/run` runs this command, then the unit checks that a whole-block simulation cannot make (`make cfg-reset-check lane-late` with their fault targets, which must fail), the flow through global placement with its checks (`make ci-place`), and `signoff run --early` on the placed database. A dry run of `.ci/run` on commit `8dd0182` (clean clone, empty HOME, `NUM_CORES=3`, beside the layout run) passed its four steps in 24 minutes; the commits after it change only documents, views and the record figures.

## Known weaknesses

- Drain marks give way to critical urgency across the whole tracker, not per bank: while any critical unit is urgent, a drain gets no precedence in any bank, and the drain takes longer by that unit's service (specification, *Drain*).
- Best-effort units are ordered by counts of best-effort write units, which the tracker compares on 10 bits and a read head's on 17. A unit whose count lags by 256 counts as queued before every other unit, so two such units are ordered by their counts only while they were queued fewer than 512 write units apart, and the sweep that marks them can reverse two units queued fewer than 24 apart for up to 24 cycles. A read queued before 65,536 best-effort write units were taken, which a held PHY reset of over 262,000 cycles under a full write load would need, is ordered wrongly. No bench run reaches these limits (specification, *Aging*).
- The bench case of the age placement (`read_placed_before_write`) puts its write into tracker entry 6 by the timing of the cases before it, which the ports cannot check, so a later change of those cases can leave that entry's placement untested.
- The hold trim step of the post-route stage judges hold on the kept round's extraction with the swapped cells in place and their nets not yet routed again; only the sign-off run's extraction judges the result (flow user guide, *Rounds*).
- The tie cells that the grouping by place adds after global placement (132 in run full18) are not in the floorplan's starting utilization, which CI checks. The grouping aims at a tie net within 100 um of half-perimeter, a bound chosen here, not derived from a limit, and in run full18 two tie-high nets ended at 101.0 um.
- The Murphi models (`make model`) leave training out, so the writes that pass reads waiting for training are checked only by the bench, and the pick model covers the ordinary aged mark, not the mark that a head which entered through its count takes at once, nor the order of the best-effort rings.
- A `CTRL.RETRAIN` written while a training runs gets a training of its own after it, even when the write came before that training's MRR.
- The bench's configuration master always holds BREADY high, so the `CTRL.RETRAIN` bound counted from BVALID with a held-back response rests on a directed simulation of the register file, not on the bench.
- The lane timing relation that makes a late pointer step harmless is held by two delay cells in front of each `merge_word` bit, placed by the flow, and checked by `make lane-relation` on the routed database. No SDC constraint holds it, the delay cells carry no `dont_touch` mark, and only that check would see a repair that weakened them. The check credits the clock tree that both paths share, worked out on the worst path of each endpoint. The whole-block bench cannot make a synchronizer resolve late, so the fault is shown only by `make lane-late` with the relation broken (specification, *Read capture and merge*, *Fill hold*).
- Beats that no READ asked for are still taken as data until the buffer overruns, and an overrun during training only restarts the training (interface specification, *PHY read lanes*).
- The late-step bench case c of release 1.2 cannot fail on release 1.1, so release 1.2's `make eco1-bench-on-base` (at `718a4a3`) fails on it as a listed miss.
- Post-route hold repair takes setup slack that the setup repair bought, and its buffers can crowd the nets that cross an SRAM on TopMetal1. In full13 rounds 1 and 2 left four shorts there, and only a round that rerouted the 292 nets around them with twice the routing passes cleared them (run record *Release 1.3*, *Run full13*).
- About 150 nets cross the upper read buffer SRAM and about 120 each write buffer SRAM, because each SRAM pair has one channel with one open end (run record *SRAM crossings at placement*).
- Only the post-route stage puts `clk_cfg` inside `clk_core`'s range, by taking out root buffers that no later round can put back (run record *Production base of release 1.1*, *Trial trial9*).
- No region holds the units to their bands below the read stack, and no rule holds the camera bus to Metal5 (specification, *Macros, halos and channels*).
- OpenSTA leaves a `-clock_path` transition limit out of its slew check, so only `make clock-report` checks the 0.45 ns clock limit, and no repair works to it (flow user guide, *Own checks*).
- Spare flops exist only on `clk_core`, so a fix on a lane's `rd_clkN` side has no spare flop, and the spare diodes are unconnected. The spare flops lengthen the core reset net (specification, *Spare cells*).
- The SRAM channel mouths are near their routing capacity. With release 1.3's RTL global routing overflowed there at Metal3 adjustments of 0.5 and, on run full14's tree database, 0.4; it routes at 0.3, which leaves less room for pin access on Metal3. The global router's extra passes brought the overflow down to one gcell and then up to over 200 on that database (run record *Release 1.3*, *Run full14*).
- The tree builder puts branch buffers in the channels between SRAMs and leaves beside them, and clock nets that must cross an SRAM go round its end although TopMetal1 is open to them. The tree stage's SRAM branches run on straight lines across other SRAMs too. Only the post-route stage mends what this breaks, after routing: it moves drivers whose loads miss the clock transition limit, and gives an SRAM clock pin that comes late a new driver (flow user guide, *Post-route stage*).
- The release run leaves the kit's extra DRC rules out above 10,000 cells. For release 1.5 they ran, clean, on the same final database in run full18's whole sign-off run, at `0ab860f`, whose views were still release 1.4's.
- The SRAM clock step of the post-route stage chooses a tap by a box test and a fixed 0.20 ns stage delay, and has acted on one SRAM in one run; no round repairs timing after it, so its effect on the paths at that SRAM is judged only by the sign-off run.
- The 1.0 nF of decap follows from the free sites after placement, not from a droop budget, and no dynamic drop was analysed (integration notes, *Supply*).
- The post-route stage's routed-length report covers only the changed nets that `report_wire_length` lists, while the capacitance gap that drives the correction covers all of them (flow user guide, *The estimate of changed nets*).
- On the placement estimate `clk_cfg`'s earliest sink can come before `clk_core`'s at the fast corner, because long wires scale less than cells from slow to fast. On the routed databases the report passes.
- The write bound counts the W data of up to five earlier bursts, which `URGENT` and deadlines cannot cover, so a system that needs a short write bound must limit the burst length on W (specification, *Critical worst-case bound*).
- Four mutants survive (22, 97, 98 and 105 in the draw on the RTL here; 29 of 30 and 17 of 20 caught), because no test at the ports can tell them apart (design review table, *Mutants that no test at the ports catches*).
- The bench's aged-read refresh check fails on any PRE or REFpb to the aged entry's bank during its wait, so it could misfire on a bench change that makes a legal forced refresh there (specification, *Testbench*).
- The `rtl` check of release 1.5's final netlist settles 12 of its 35,901 compare points (`u_axi_front.cb_mask[24]` and 11 more) by 20,000 random cycles, not by proof.
- No run measures the derived row-hit bound of 4.25 cycles a burst; the bench measures 4.15 (run record *Sustained throughput trace*).
- The host front end is 21,000 cells, so the block is about 60% above the planned size (run record *Tracker depth and size*).
- The kit's SRAM Liberty gives the output load limit in farads where the unit is picofarads, so the flow reads run-time copies, and the sign-off run takes the same 64 fF (flow user guide, *Make targets*).
- The flow's Metal5 wire capacitance, 0.208 fF/um against the platform's 0.086 fF/um, is fitted on the extracted nets of run full1 alone (run record *Closure of the misses of run full1*, *Estimated against extracted parasitics*).
- The Liberty models give the summed cell area and supply pins without arcs, and `rst_phy_n` has an arc to `clk_cfg` that exists only in test mode (integration notes, *Views*).

## Documents

The specification, the interface specification, the integration notes, the design review table and the flow user guide are in `doc/`. The run table and the run records are in `runs/`.
