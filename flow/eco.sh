#!/bin/bash
set -euo pipefail
results=$1
logs=$2
export ECO_REPORT=$3
rm -f "$ECO_REPORT"

run() {
  openroad -no_init -threads "${FLOW_THREADS:-8}" -exit -log "$logs/$1.log" flow/eco.tcl > /dev/null
}

# MEASURE
# One extraction serves both modes; each mode is timed in a session of its own with its own constraints.
measure() {
  local database=$1 extract=$2
  for mode in func shift; do
    ECO_PHASE=measure ECO_EXTRACT=$extract ECO_MODE=$mode ECO_SDC=constraints/$mode.sdc ECO_INPUT=$results/$database.odb \
      ECO_SPEF=$results/$database.spef ECO_DECISION=$results/$database.$mode.decision run ${database}_${mode}_measure
    extract=0
  done
}

# REPAIR
# Each mode that misses is repaired in a session of its own on the same patch, func first, both against the
# routed block's parasitics; the patch is then placed and globally routed, and routed once. The router can stop on
# a pin left without an access point (DRT-1231), which ends its session; that pin's net then loses its wire in the
# next attempt, as many as three.
repair() {
  local mode=$1 input=$2 output=$3
  ECO_PHASE=repair ECO_MODE=$mode ECO_SDC=constraints/$mode.sdc ECO_INPUT=$results/$input.odb \
    ECO_SPEF=$results/eco_0.spef ECO_OUTPUT=$results/${output}_placed.odb run ${output}_${mode}_repair
}

route() {
  local output=$1 pins=$results/${1}_pins.txt attempt pin
  rm -f "$pins"
  for attempt in 1 2 3; do
    if ECO_PHASE=route ECO_INPUT=$results/${output}_placed.odb ECO_PINS=$pins ECO_OUTPUT=$results/$output.odb \
      run ${output}_route_$attempt; then
      return 0
    fi
    pin=$(grep -oP '^\[ERROR DRT-1231\] Pin \K\S+(?= does not have access point)' "$logs/${output}_route_$attempt.log" | head -1 || true)
    if [ -z "$pin" ] || grep -qxF "$pin" "$pins" 2>/dev/null; then
      echo "eco: routing attempt $attempt of $output failed, not on a new DRT-1231 pin; see $logs/${output}_route_$attempt.log" | tee -a "$ECO_REPORT"
      return 1
    fi
    echo "eco: routing attempt $attempt of $output stopped with DRT-1231 on $pin" | tee -a "$ECO_REPORT"
    echo "$pin" >> "$pins"
  done
  echo "eco: $output not routed in three attempts" | tee -a "$ECO_REPORT"
  return 1
}

cp "$results/5_routed.odb" "$results/eco_0.odb"
measure eco_0 1
final=eco_0

input=eco_0
for mode in func shift; do
  if grep -qx repair "$results/eco_0.$mode.decision"; then
    repair $mode $input eco_1
    input=eco_1_placed
  fi
done

if [ $input != eco_0 ]; then
  route eco_1
  measure eco_1 1
  final=eco_1
fi

cp "$results/$final.odb" "$results/5_route.odb"
echo "eco: $final.odb passed on as 5_route.odb" >> "$ECO_REPORT"
cat "$ECO_REPORT"
