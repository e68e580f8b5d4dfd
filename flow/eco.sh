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
repair() {
  local mode=$1 input=$2 output=$3
  ECO_PHASE=repair ECO_MODE=$mode ECO_SDC=constraints/$mode.sdc ECO_INPUT=$results/$input.odb \
    ECO_SPEF=$results/$input.spef ECO_OUTPUT=$results/$output.odb run ${input}_${mode}_repair
}

cp "$results/5_routed.odb" "$results/eco_0.odb"
measure eco_0 1
final=eco_0

if grep -qx repair "$results/eco_0.func.decision"; then
  repair func eco_0 eco_1
  measure eco_1 1
  final=eco_1
fi

if grep -qx repair "$results/$final.shift.decision"; then
  repair shift $final eco_2
  measure eco_2 1
  final=eco_2
fi

cp "$results/$final.odb" "$results/5_route.odb"
echo "eco: $final.odb passed on as 5_route.odb" >> "$ECO_REPORT"
cat "$ECO_REPORT"
