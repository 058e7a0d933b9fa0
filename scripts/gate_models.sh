#!/usr/bin/env bash
# Kit cell models for Icarus
# Usage: scripts/gate_models.sh OUT_DIR
# Prints the model files for the iverilog command line.
set -euo pipefail
out="$1"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
primitives="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
srams="$kit/sg13g2_sram/verilog"
for file in "$cells" "$primitives" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"; do
  if [ ! -r "$file" ]; then
    echo "FAIL gate_models: $file is missing" >&2
    exit 1
  fi
done
mkdir -p "$out"

# Drop the specify blocks, which Icarus rejects, and feed the pins straight to the
# functions in place of the timing checks' delayed copies. Then give every Q and Q_N
# 100 ps, because a zero-delay flop behind a few clock buffers otherwise samples the new
# value of a flop on the unbuffered clock.
sed -e '/^\s*specify/,/^\s*endspecify/d' \
    -e '/^\s*wire delayed_/d' \
    -e 's/delayed_//g' \
    -e 's/^\(\s*\)buf (Q\(_N\)\?, /\1buf #(0.1) (Q\2, /' \
    "$cells" > "$out/sg13g2_stdcell_sim.v"

# check the edit
flops=$(grep -c '^\s*module sg13g2_s\?df' "$cells")
delayed=$(grep -c 'buf #(0.1) (Q,' "$out/sg13g2_stdcell_sim.v")
if grep -q 'delayed_\|specify' "$out/sg13g2_stdcell_sim.v" || [ "$delayed" -lt "$flops" ]; then
  echo "FAIL gate_models: the cell models did not take the edit ($delayed delayed outputs for $flops flops)" >&2
  exit 1
fi

echo "$out/sg13g2_stdcell_sim.v $primitives $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
