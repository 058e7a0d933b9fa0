#!/usr/bin/env bash
# Cell count at a tracker depth
# Usage: scripts/count_cells.sh DEPTH [OUT_DIR]
# Maps the RTL of design.json against the slow corner without ABC's buffering, so the count
# is the logic and flops that the depth gives, comparable across depths.
set -euo pipefail
depth="$1"
out="${2:-build/size}"
mkdir -p "$out"

kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
cells="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# write the script
cat > "$out/count_$depth.ys" <<YS
read_liberty -lib -ignore_miss_func $cells
read_liberty -lib -ignore_miss_func $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib -ignore_miss_func $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_slang -G TRACKER_DEPTH=$depth --top alstonite_dmc $files
hierarchy -top alstonite_dmc
synth -top alstonite_dmc -flatten
dfflibmap -liberty $cells
abc -D 7272 -liberty $cells
opt_clean -purge
tee -o $out/stat_$depth.txt stat -liberty $cells
YS

# map and count
echo "count_cells: mapping at TRACKER_DEPTH $depth"
yosys -q -l "$out/count_$depth.log" "$out/count_$depth.ys" > /dev/null
total=$(awk '$NF == "cells" && $1 ~ /^[0-9]+$/ {print $1; exit}' "$out/stat_$depth.txt")
flops=$(awk '$NF ~ /^sg13g2_s?dfrbp/ {n += $1} END {print n + 0}' "$out/stat_$depth.txt")
area=$(awk '/Chip area for module/ {print $NF}' "$out/stat_$depth.txt")
if [ -z "$total" ] || [ -z "$area" ]; then
  echo "count_cells: no cell count in $out/stat_$depth.txt"
  exit 1
fi
echo "TRACKER_DEPTH $depth: $total cells, $flops flops, $area um2 of standard cells"

# count each unit in a hierarchical mapping
sed -e 's/synth -top alstonite_dmc -flatten/synth -top alstonite_dmc/' \
    -e 's/read_slang /read_slang --best-effort-hierarchy /' \
    -e "s#stat_$depth.txt#units_$depth.txt#" "$out/count_$depth.ys" > "$out/units_$depth.ys"
echo "count_cells: mapping each unit at TRACKER_DEPTH $depth"
yosys -q -l "$out/units_$depth.log" "$out/units_$depth.ys" > /dev/null
awk '/^=== / {unit = $2} $NF == "cells" && $1 ~ /^[0-9]+$/ && unit != "" {print "  " unit ": " $1 " cells"; unit = ""}' \
  "$out/units_$depth.txt"
