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

- `REFRESH.ref_window` is 6 bits, so the critical bound's condition that `ref_window` is at least `URGENT` holds only for `URGENT` up to 63, below the 74 that a guaranteed deadline needs for a unit alone. The field must be widened or the bound derived again.
- A full B table raises no drain, so a critical AW can wait behind best-effort writes of other IDs. Aging bounds that wait, but the critical bound does not count it.
- The C6 run does not show the read drain at work: without the drain the critical read still met the bound, which assumes row misses, while the run drains row hits.
- The C5 run has little margin (96 to 105 cycles against a bound of 120).
- The aged entry's hold on a refresh and on the other direction, and a forced refresh during aging, have no directed test.
- The host front end is 21,000 cells, so the block is about 60% above the planned size.
- Placed setup margin is small (+0.040 ns) before the clock tree, and placements of the same logic moved by up to about 0.6 ns in trial runs.
- The kit's SRAM Liberty gives the output load limit in farads where the file's unit is picofarads. The flow reads run-time copies with the value in picofarads (`make views`). How the sign-off's timing checks read the kit's files is not known yet, since they have not run.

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
