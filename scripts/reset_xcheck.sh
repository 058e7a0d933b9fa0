#!/usr/bin/env bash
# Four-state reset check
# Usage: scripts/reset_xcheck.sh NETLIST [OUT_DIR]
set -euo pipefail
netlist="${1:?Usage: scripts/reset_xcheck.sh NETLIST [OUT_DIR]}"
out="${2:-build/reset_xcheck}"
started=$(date +%s)
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL reset_xcheck: $1"
  exit 1
}

[ -r "$netlist" ] || fail "$netlist is missing"
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out"

# build the simulation
models=$("$root/scripts/gate_models.sh" "$out/models") || fail "no cell models"
echo "reset_xcheck: compiling $netlist with Icarus"
# shellcheck disable=SC2086
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$out/reset_xcheck.vvp" \
  "$root/tests/reset_xcheck_tb.sv" "$netlist" $models > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "iverilog failed, see $out/compile.log"; }

# reset and run
echo "reset_xcheck: simulating"
timeout 1800 vvp -n "$out/reset_xcheck.vvp" | tee "$out/sim.log" \
  || fail "vvp failed or ran past 30 minutes"
grep -q '^FAIL' "$out/sim.log" && fail "an output is unknown after reset, see $out/sim.log"
grep -q '^RESET XCHECK PASS' "$out/sim.log" || fail "the simulation did not finish"
echo "reset_xcheck: PASS in $(( $(date +%s) - started )) s"
