#!/bin/bash
# Gray pointer bus report at both corners

set -u

odb=${1:-}
out=${2:-build/gray_report}
threads=${THREADS:-4}

if [ -z "$odb" ] || [ ! -r "$odb" ]; then
  echo "usage: scripts/gray_report.sh DATABASE [OUT]"
  echo "FAIL gray_report: cannot read database '$odb'"
  exit 1
fi
mkdir -p "$out"

status=0
for corner in slow fast; do
  # take extracted parasitics from SPEF_SLOW and SPEF_FAST when given
  spef_name=SPEF_${corner^^}
  echo "gray_report: $corner corner, log in $out/gray_$corner.log"
  rm -f "$out/gray_$corner.txt" "$out/gray_$corner.log"
  CORNER=$corner ODB=$odb SPEF=${!spef_name:-} TABLE=$out/gray_$corner.txt \
    openroad -no_splash -threads "$threads" -log "$out/gray_$corner.log" -exit scripts/gray_report.tcl >/dev/null 2>&1
  result=$?
  grep -E '^(FAIL|gray_report)' "$out/gray_$corner.log" 2>/dev/null
  # A corner without its verdict line did not finish.
  if [ $result -ne 0 ] || ! grep -q "^gray_report $corner: PASS" "$out/gray_$corner.log"; then
    status=1
  fi
  if [ ! -s "$out/gray_$corner.txt" ]; then
    echo "FAIL gray_report: $corner corner wrote no table"
    status=1
  fi
done

# join the tables
{
  echo "Gray pointer buses of $(basename "$odb")"
  echo
  head -n 1 "$out/gray_slow.txt" 2>/dev/null
  for corner in slow fast; do
    sed '1d;$d' "$out/gray_$corner.txt" 2>/dev/null
  done
  for corner in slow fast; do
    tail -n 1 "$out/gray_$corner.txt" 2>/dev/null | sed "s/^/$corner /"
  done
} > "$out/gray_report.txt"
cat "$out/gray_report.txt"

if [ $status -ne 0 ]; then
  echo "gray_report: FAIL"
  exit 1
fi
echo "gray_report: PASS"
