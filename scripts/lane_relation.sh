#!/bin/bash
# Lane entry and Gray pointer relation at both corners

set -u

odb=${1:-}
out=${2:-build/lane_relation}
threads=${THREADS:-4}

if [ -z "$odb" ] || [ ! -r "$odb" ]; then
  echo "usage: scripts/lane_relation.sh DATABASE [OUT]"
  echo "FAIL lane_relation: cannot read database '$odb'"
  echo "LANE RELATION FAIL"
  exit 1
fi
mkdir -p "$out"

status=0
for corner in slow fast; do
  # take extracted parasitics from SPEF_SLOW and SPEF_FAST when given
  spef_name=SPEF_${corner^^}
  echo "lane_relation: $corner corner, log in $out/relation_$corner.log"
  rm -f "$out/relation_$corner.txt" "$out/relation_$corner.log"
  CORNER=$corner ODB=$odb SPEF=${!spef_name:-} TABLE=$out/relation_$corner.txt \
    openroad -no_splash -threads "$threads" -log "$out/relation_$corner.log" -exit scripts/lane_relation.tcl >/dev/null 2>&1
  result=$?
  grep -E '^(FAIL|lane_relation|  lane)' "$out/relation_$corner.log" 2>/dev/null
  # A corner without its verdict line did not finish.
  if [ $result -ne 0 ] || ! grep -q "^lane_relation $corner: PASS" "$out/relation_$corner.log"; then
    status=1
  fi
  if [ ! -s "$out/relation_$corner.txt" ]; then
    echo "FAIL lane_relation: $corner corner wrote no table"
    status=1
  fi
done

# join the tables
{
  echo "Lane relation of $(basename "$odb")"
  echo
  head -n 1 "$out/relation_slow.txt" 2>/dev/null
  for corner in slow fast; do
    sed '1d;$d' "$out/relation_$corner.txt" 2>/dev/null
  done
  for corner in slow fast; do
    tail -n 1 "$out/relation_$corner.txt" 2>/dev/null | sed "s/^/$corner: /"
  done
} > "$out/lane_relation.txt"
cat "$out/lane_relation.txt"

if [ $status -ne 0 ]; then
  echo "LANE RELATION FAIL"
  exit 1
fi
echo "LANE RELATION PASS"
