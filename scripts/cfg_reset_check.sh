#!/usr/bin/env bash
# Configuration reset check
# Usage: scripts/cfg_reset_check.sh RTL_DIR [OUT_DIR]
set -euo pipefail
rtl="${1:?Usage: scripts/cfg_reset_check.sh RTL_DIR [OUT_DIR]}"
out="${2:-build/cfg_reset}"
started=$(date +%s)
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL cfg_reset: $1"
  exit 1
}

for file in dmc_pkg.sv dmc_sync.sv dmc_reset_sync.sv dmc_cfg.sv; do
  [ -r "$rtl/$file" ] || fail "$rtl/$file is missing"
done
command -v verilator > /dev/null || fail "verilator is not installed"
mkdir -p "$out"

# build the unit with its reset synchronizer
echo "cfg_reset: building $rtl/dmc_cfg.sv with Verilator"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/obj" --top-module cfg_reset_tb \
  -o cfg_reset "$rtl/dmc_pkg.sv" "$rtl/dmc_sync.sv" "$rtl/dmc_reset_sync.sv" "$rtl/dmc_cfg.sv" \
  "$root/tests/cfg_reset_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "verilator failed, see $out/build.log"; }

# assert the reset across one edge in two copies
echo "cfg_reset: simulating"
timeout 600 "$out/obj/cfg_reset" | tee "$out/sim.log" || fail "the simulation failed or ran past 10 minutes"
grep -q '^CFG RESET CHECK PASS' "$out/sim.log" || fail "see $out/sim.log"
echo "cfg_reset: PASS in $(( $(date +%s) - started )) s"
