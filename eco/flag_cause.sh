#!/bin/bash
set -euo pipefail

# The measuring, routing, resizing and repair steps are the flow's ECO stage's own (flow/eco.sh), run here on the
# copy's results folder.
source flow/eco.sh

start=$1
chains=$2
patch=$3
results=$4
logs=$5
export ECO_REPORT=$6
stage=eco1
mkdir -p "$results" "$logs"
rm -f "$ECO_REPORT"
cp "$start" "$results/eco_0.odb"

# BEFORE
# Release 1.0's database is measured beside the patch, for the hold ends and slacks before the change.
measure eco_0 1 &
before=$!

# PATCH
env ECO_INPUT="$results/eco_0.odb" ECO_OUTPUT="$results/eco_1_placed.odb" ECO_CHAINS_IN="$chains" \
  ECO_CHAINS_OUT="$results/scan_chains.txt" ECO_HEALTH_CELLS="$patch/flag_cause_health.cells" \
  ECO_READ_CELLS="$patch/flag_cause_read.cells" \
  openroad -no_init -threads "${FLOW_THREADS:-8}" -exit -log "$logs/eco_1_patch.log" eco/flag_cause.tcl > /dev/null
route eco_1
wait $before
measure eco_1 1
last=eco_1
resize eco_1

# REPAIR ROUNDS
# Hold repair in a round covers every endpoint of the mode, so the old paths whose clock moved with the new leaf
# buffer are repaired with the new ones.
rounds 3
for mode in func shift; do
  decision=$(cat "$results/$last.$mode.decision")
  if [ "$decision" != clean ]; then
    echo "$stage: $last still misses in $mode after the last round" | tee -a "$ECO_REPORT"
    exit 1
  fi
done
cp "$results/$last.odb" "$results/5_route.odb"
echo "$stage: $last.odb passed on as 5_route.odb" >> "$ECO_REPORT"
cat "$ECO_REPORT"
