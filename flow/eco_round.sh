#!/bin/bash
set -euo pipefail
source "$(dirname "${BASH_SOURCE[0]}")/eco.sh"

results=$1
logs=$2
first_report=$3
export ECO_REPORT=$4
stage="eco round"
rm -f "$ECO_REPORT"

# START
last=$(sed -n 's/^eco: \(eco_[0-9]*\(_resized\)\?\)\.odb passed on as 5_route\.odb$/\1/p' "$first_report" | tail -n 1)
if [ -z "$last" ] || [ ! -f "$results/$last.odb" ] || [ ! -f "$results/$last.spef" ]; then
  echo "eco round: no measured database named in $first_report" | tee -a "$ECO_REPORT"
  exit 1
fi

# ROUNDS
rounds 3
if [ ${#modes[@]} -gt 0 ]; then
  echo "eco round: $last still misses (${modes[*]}) after round $round" | tee -a "$ECO_REPORT"
  exit 1
fi

cp "$results/$last.odb" "$results/5_route.odb"
echo "eco round: $last.odb passed on as 5_route.odb" >> "$ECO_REPORT"
cat "$ECO_REPORT"
