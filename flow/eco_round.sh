#!/bin/bash
set -euo pipefail
results=$1
logs=$2
first_report=$3
export ECO_REPORT=$4
rm -f "$ECO_REPORT"

# The ECO stage's first round can leave misses of its own: a buffer that repair_design adds is sized on estimated
# wires, and the patch route gives its net the real ones. Each further round starts from the last measured
# database with its own extraction, so repair sees the routed wires. Rounds stop when every mode is clean.
run() {
  openroad -no_init -threads "${FLOW_THREADS:-8}" -exit -log "$logs/$1.log" flow/eco.tcl > /dev/null
}

# START
last=$(sed -n 's/^eco: \(eco_[0-9]*\)\.odb passed on as 5_route\.odb$/\1/p' "$first_report" | tail -n 1)
if [ -z "$last" ] || [ ! -f "$results/$last.odb" ] || [ ! -f "$results/$last.spef" ]; then
  echo "eco round: no measured database named in $first_report" | tee -a "$ECO_REPORT"
  exit 1
fi

# ROUNDS
round=${last#eco_}
while true; do
  modes=()
  for mode in func shift; do
    decision=$(cat "$results/$last.$mode.decision")
    case $decision in
      repair) modes+=("$mode") ;;
      clean) ;;
      *) echo "eco round: $last.$mode.decision reads '$decision'" | tee -a "$ECO_REPORT"; exit 1 ;;
    esac
  done
  if [ ${#modes[@]} -eq 0 ]; then
    break
  fi
  if [ "$round" -ge 3 ]; then
    echo "eco round: $last still misses (${modes[*]}) after round $round" | tee -a "$ECO_REPORT"
    exit 1
  fi

  round=$((round + 1))
  output=eco_$round
  input=$last
  for mode in "${modes[@]}"; do
    ECO_PHASE=repair ECO_MODE=$mode ECO_SDC=constraints/$mode.sdc ECO_INPUT=$results/$input.odb \
      ECO_SPEF=$results/$last.spef ECO_OUTPUT=$results/${output}_placed.odb run ${output}_${mode}_repair
    input=${output}_placed
  done

  # Patch route, with the DRT-1231 retries of the first round
  pins=$results/${output}_pins.txt
  rm -f "$pins"
  routed=0
  for attempt in 1 2 3; do
    if ECO_PHASE=route ECO_INPUT=$results/${output}_placed.odb ECO_PINS=$pins ECO_OUTPUT=$results/$output.odb \
      run ${output}_route_$attempt; then
      routed=1
      break
    fi
    pin=$(grep -oP '^\[ERROR DRT-1231\] Pin \K\S+(?= does not have access point)' "$logs/${output}_route_$attempt.log" | head -1 || true)
    if [ -z "$pin" ] || grep -qxF "$pin" "$pins" 2>/dev/null; then
      echo "eco round: routing attempt $attempt of $output failed, not on a new DRT-1231 pin; see $logs/${output}_route_$attempt.log" | tee -a "$ECO_REPORT"
      exit 1
    fi
    echo "eco round: routing attempt $attempt of $output stopped with DRT-1231 on $pin" | tee -a "$ECO_REPORT"
    echo "$pin" >> "$pins"
  done
  if [ $routed -eq 0 ]; then
    echo "eco round: $output not routed in three attempts" | tee -a "$ECO_REPORT"
    exit 1
  fi

  extract=1
  for mode in func shift; do
    ECO_PHASE=measure ECO_EXTRACT=$extract ECO_MODE=$mode ECO_SDC=constraints/$mode.sdc ECO_INPUT=$results/$output.odb \
      ECO_SPEF=$results/$output.spef ECO_DECISION=$results/$output.$mode.decision run ${output}_${mode}_measure
    extract=0
  done
  last=$output
done

cp "$results/$last.odb" "$results/5_route.odb"
echo "eco round: $last.odb passed on as 5_route.odb" >> "$ECO_REPORT"
cat "$ECO_REPORT"
