#!/bin/bash
set -euo pipefail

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
# parasitics of the database measured last; the patch is then placed and globally routed, and routed once. The
# router can stop on a pin left without an access point (DRT-1231), which ends its session; that pin's net then
# loses its wire in the next attempt, as many as three.
repair() {
  local mode=$1 input=$2 output=$3 measured=$4
  ECO_PHASE=repair ECO_MODE=$mode ECO_SDC=constraints/$mode.sdc ECO_INPUT=$results/$input.odb \
    ECO_SPEF=$results/$measured.spef ECO_OUTPUT=$results/${output}_placed.odb run ${output}_${mode}_repair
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
      echo "$stage: routing attempt $attempt of $output failed, not on a new DRT-1231 pin; see $logs/${output}_route_$attempt.log" | tee -a "$ECO_REPORT"
      exit 1
    fi
    echo "$stage: routing attempt $attempt of $output stopped with DRT-1231 on $pin" | tee -a "$ECO_REPORT"
    echo "$pin" >> "$pins"
  done
  echo "$stage: $output not routed in three attempts" | tee -a "$ECO_REPORT"
  exit 1
}

# RESIZE
# A round's new buffers are sized on estimated wires, and the patch route gives their nets the real ones. When a
# round's only misses are slew and capacitance ones, their drivers take faster flavours in place and the result
# is measured again, which costs far less than another round. A miss without such a swap (exit code 2) leaves the
# round's database as it was, for a repair round.
resize() {
  local database=$1 input=$1 mode kind misses decisions status targets=()
  decisions=$(cat "$results/$database.func.decision" "$results/$database.shift.decision")
  if [[ $decisions != *repair* ]]; then
    return 0
  fi
  for mode in func shift; do
    misses=$(cat "$results/$database.$mode.misses")
    for kind in $misses; do
      case $kind in
        slew|capacitance) ;;
        *) return 0 ;;
      esac
    done
    if [ -n "$misses" ]; then
      targets+=("$mode")
    fi
  done

  for mode in "${targets[@]}"; do
    status=0
    ECO_PHASE=resize ECO_MODE=$mode ECO_SDC=constraints/$mode.sdc ECO_INPUT=$results/$input.odb \
      ECO_SPEF=$results/$database.spef ECO_OUTPUT=$results/${database}_resized.odb run ${database}_${mode}_resize || status=$?
    if [ $status -eq 2 ]; then
      echo "$stage: $database keeps its misses for a repair round; see $logs/${database}_${mode}_resize.log" | tee -a "$ECO_REPORT"
      return 0
    elif [ $status -ne 0 ]; then
      echo "$stage: resizing $database in $mode failed; see $logs/${database}_${mode}_resize.log" | tee -a "$ECO_REPORT"
      exit 1
    fi
    input=${database}_resized
  done
  measure ${database}_resized 1
  last=${database}_resized
}

# ROUNDS
# Each round starts from the last measured database with its own extraction, so repair sees the routed wires.
# Rounds stop when every mode is clean or after the round given; the modes that still miss are left in modes.
rounds() {
  local limit=$1 mode decision input output
  round=${last#eco_}
  round=${round%%_*}
  while true; do
    modes=()
    for mode in func shift; do
      decision=$(cat "$results/$last.$mode.decision")
      case $decision in
        repair) modes+=("$mode") ;;
        clean) ;;
        *) echo "$stage: $last.$mode.decision reads '$decision'" | tee -a "$ECO_REPORT"; exit 1 ;;
      esac
    done
    if [ ${#modes[@]} -eq 0 ] || [ "$round" -ge "$limit" ]; then
      return 0
    fi

    round=$((round + 1))
    output=eco_$round
    input=$last
    for mode in "${modes[@]}"; do
      repair $mode $input $output $last
      input=${output}_placed
    done
    route $output
    measure $output 1
    last=$output
    resize $output
  done
}

# STAGE
# The ECO stage runs one round from the routed block. flow/eco_round.sh sources this file for the steps above and
# runs the further rounds.
if [ "${BASH_SOURCE[0]}" != "$0" ]; then
  return 0
fi

results=$1
logs=$2
export ECO_REPORT=$3
stage=eco
rm -f "$ECO_REPORT"

cp "$results/5_routed.odb" "$results/eco_0.odb"
measure eco_0 1
last=eco_0
rounds 1

cp "$results/$last.odb" "$results/5_route.odb"
echo "eco: $last.odb passed on as 5_route.odb" >> "$ECO_REPORT"
cat "$ECO_REPORT"
