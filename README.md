# Alstonite-DMC

Alstonite-DMC is the LPDDR2 memory controller of the domain-controller SoC. It takes AXI4 requests (64-bit data, 6-bit ID) from the host, chops them into 32-byte service units and schedules them onto one x32, 8-bank LPDDR2 device at 275 MT/s. Critical requests (AxQOS[3]) carry a programmable deadline and are served oldest-critical-first with a bounded worst case. Per-bank refresh runs from a credit tracker that never lets a due critical unit miss its deadline. Four byte lanes are captured on their own PHY read clocks and merged at a trained offset. The block is hardened flat in IHP SG13G2 as `alstonite_dmc`, at a 137.5 MHz core clock with six kit SRAMs.

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the chip-integration notes in `doc/integration.rst` and the review findings with their tests in `doc/design_review.rst`.

## Status

Not signed off. See the table of targets below and `signoff/pending`.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model`, Debian's `rumur`.

## Test command

```
signoff run signoff/alstonite_dmc.toml --only lock,design,bench,mutants --out build/signoff/function
```

`.ci/run` runs this, then the flow through placement (`make ci-place`), `signoff run --early` on the placed database and the floorplan check (`make check-floorplan`).
