# Alstonite-DMC

Alstonite-DMC is the LPDDR2 memory controller of the domain-controller SoC. It takes AXI4 requests (64-bit data, 32-bit address, 6-bit ID) from the host, chops them into 32-byte service units and schedules them onto one x32, 8-bank LPDDR2 device at 275 MT/s, one BL8 burst per unit. Critical requests (`AxQOS[3]`) carry a programmable deadline and are served oldest-critical-first with a bounded worst case. Per-bank refresh runs from a credit tracker, and four byte lanes are captured on their own PHY read clocks and merged at a trained offset. The block is hardened flat in IHP SG13G2 as `alstonite_dmc`, at a 137.5 MHz core clock, with six kit SRAMs.

![Placed design](runs/place.png)

The picture is the placed design of run `place_aging` (commit `8f50b04`): SRAMs in slate blue, cells coloured by the unit that owns most flip-flops nearby.

## Status

Not signed off. The trial netlist is complete at full size and placed at the real clock. Clock trees, routing, GDS and a whole sign-off run have not been done yet, so every target that needs a routed database is open.

| Item | State |
|---|---|
| Specification, interface, integration notes, design review table (R1 to R14, C1 to C6) | written, in `doc/` |
| Murphi models of AXI ordering and of the pick pipeline | pass under `make model` (five runs, each under five minutes), seven seeded faults each reported; not run in CI |
| Python reference model | used by the bench through generated vectors in `tests/cases/` |
| RTL at full size, `TRACKER_DEPTH` 24 | complete, every unit of the plan |
| Testbench, twelve runs | all pass (BENCH PASS), about 24 s together |
| Mutants | 26 of 30 and 16 of 20 caught, both bars met |
| Constraints for `func` and `shift` | written; the early sign-off passes on the placed database |
| Flow through detailed placement at 7.2727 ns | placed timing within the target, hold not yet repaired |
| Floorplan and placement checks | pass in CI, each seen to fail on a bad input |
| Scan chains, clock trees, routing, GDS, hand-off views | open |
| Whole sign-off run in both modes | open, not run yet |
| Gray-bus report, read-latency check, four-state reset simulation, scan shift simulation | open, not written yet |
| Coverage in CI, RTL freeze | open |

## Known weaknesses

- The sign-off check `rtl` fails because synthesis merges equal registers (the top Gray and binary pointer bits of each lane, the three reset synchronizers of the core, and a few more) and widens `u_sched.open_row_q` from 8 words of 14 bits to 2 of 56, so that registers cannot be paired by name. A synthesis that keeps them apart (`-keepdc` on every `opt` pass, `memory -nomap -nowiden`) passed `rtl` with no difference in a trial, and was not yet taken through the layout. The lane entries of `signoff/alstonite_dmc.toml` name `rd_bin[3]` because of the merge and must change with it.
- In `dmc_lane_rx`, the head entry's lap bit (written on `rd_clkN`) feeds `empty` in the `clk_core` domain directly, and from there `rd_bin` and the returned Gray pointer. While the buffer is empty, the pointer compare masks it only through an OR, and when the writer laps onto the unread head (a fault case) nothing masks it. The crossing check accepts the structure as qualified data.
- Detailed routing stops after eight passes, and markers remain in the channels between the two read-buffer SRAMs and between the two write-buffer SRAMs. Pin access in those channels needs a layout change (wider channels, or the SRAMs of a pair facing away from each other).
- The C5 bound of the bench (120 cycles) leaves out the wait of a critical write's W data behind earlier best-effort W data of another ID on the in-order W channel, which was about 70 cycles in the run, and the specification's bound for a one-unit write does not count it either. A case with that wait and a tracker worst case would exceed the bound, so the bound must be derived again with a W term.
- A forced refresh during aging has no directed test. The forced refresh ranks above the aged entry and is exempt from every hold, and removing either rule changes the order only within a few cycles.
- Seven mutants survive (three in logic and four in control logic, among them `cmd.kind == CMD_PRE` stuck at 0 in the tracker); both bars are met, and no test has been written for them yet.
- The host front end is 21,000 cells, so the block is about 60% above the planned size.
- The kit's SRAM Liberty gives the output load limit in farads where the file's unit is picofarads. The flow reads run-time copies with the value in picofarads (`make views`).

## Targets

Figures come from run `place_aging` of runs/ on commit `8f50b04` (from a clean checkout, `.ci/run` and then `make place place-timing`), unless the row says otherwise. Timing is placed, before the clock tree, at the slow corner with scan flops, clock gates, 5% derates and 0.22 ns uncertainty.

| Target | Limit | Measured | State |
|---|---|---|---|
| `clk_core` setup, placed | within about 5% of 7.2727 ns (WNS no worse than -0.36 ns) | +0.040 ns, 0 failing endpoints | met at placement |
| pick path, placed | closes in one cycle | +0.206 ns | met at placement |
| hold, fast corner | 0 ns | -0.279 ns with ideal clocks | open, repaired after the clock tree |
| sustained row-hit read stream, refresh running | at most 5.0 core cycles a burst | 4.17 | met (workload run) |
| peak throughput | one burst every 4 cycles | 4.08 cycles a burst with critical row hits filling the tracker | met (deadline run) |
| cells | about 31,000, ceiling 62,000 | 49,715 at `TRACKER_DEPTH` 24 (`make size`) | above the plan, under the ceiling |
| SRAMs | six kit SRAMs placed | 6, by script, with halos | met |
| starting utilization | 52% | 53.1% at the floorplan | met (`make check-floorplan`, 52% within 2 points) |
| outline | 1.3:1, wider east-west | core 2,046.24 × 1,576.26 um (1.298:1) | met; to be fixed at RTL freeze |
| layers | Metal1 to TopMetal1, nothing on TopMetal2 | flow settings and placed database checked | met at placement, routing not run |
| mutants | 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 | met |
| `clk_core` and `clk_cfg` insertion, combined skew | at most 2.7 ns, 0.7 ns | no clock tree yet | open |
| each `rd_clkN` insertion and skew | at most 1.0 ns and 0.5 ns | no clock tree yet | open |
| Gray pointer buses | at most 5.5 ns, spread at most 1.0 ns | bounded by `set_max_delay 5.5`; the report needs routing | open |
| lane pin to read buffer | at most 10 cycles, equal on all lanes | 9 by design (10 if training saw a late synchronizer); not measured on the routed database | open |
| static IR drop | at most 3% per rail | not run | open |
| DRC, LVS, antennas, full sign-off in both modes | SIGNOFF PASS | not run | open |

## Tools

You need the installed `signoff` command, which is the project's sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The scan flush and the four-state reset simulation need Icarus Verilog. `make model` also needs Debian's `rumur` and a C compiler.

## Test command

```
signoff run signoff/alstonite_dmc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
```

`.ci/run` runs this command, then the flow through global placement with its checks (`make ci-place`), and `signoff run --early` on the placed database. It took 21 min 6 s on 8 threads from an empty build folder with the mutants (run `place_aging` of runs/).

## Make targets

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, each from the last saved database; a stage is redone when the content of its hooks or constraints changes |
| `make ci-place` | the flow through global placement, then `check-place` and `check-floorplan` |
| `make check-place` | unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, in the flow's view and in both modes |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, scan chains and routing layers |
| `make place-timing` | setup and hold on the placed database at the slow and fast corners, with the worst paths by register group |
| `make place-picture` | the layout picture above |
| `make outline` | the outline at the starting utilization from the synthesized netlist |
| `make size` | cell counts at tracker depths 24, 32 and 48 |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | the flow to GDS, the whole sign-off run into `build/signoff/alstonite_dmc`, then `make own-checks` |
| `make own-checks` | the project's own checks on `CHECK_ODB` (default `6_final.odb`): `clock-report`, `gray-report`, `lane-latency`, `scan-flush`, `reset-xcheck` and `phy-reset` |
| `make clock-report` | insertion, spread, SRAM lead and clock-pin slew of every clock at the slow, fast and typical corners |
| `make gray-report` | delay and bit-to-bit spread of the eight Gray pointer buses at the slow and fast corners |
| `make lane-latency` | register stages from each lane's pins to the read buffer, in core cycles |
| `make scan-flush` | shift through all 13 scan chains in Icarus on the netlist written from `CHECK_ODB`; `scan-flush-faults` seeds three bad chains, each of which must fail |
| `make reset-xcheck` | four-state simulation of the synthesized netlist (`RESET_NETLIST`) in which no control output may be unknown after reset |
| `make phy-reset` | no `phy_*` output register may have an asynchronous reset |

Results go to `build/`, which you can point at a cache folder with a symbolic link.

## Documents

The specification, the interface specification, the integration notes and the design review table are in `doc/`. The runs and their records are in `runs/`, with the run table in `runs/runs.rst`.
