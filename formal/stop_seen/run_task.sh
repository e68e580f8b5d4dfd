#!/bin/bash
# Usage: run_task.sh TASK STUCK_VALUE pass|fail FOLDER TIMEOUT [before_20|before_21]
set -u
task=$1
value=$2
expect=$3
folder=$(mkdir -p "$4" && cd "$4" && pwd) || exit 1
limit=$5
run=$task${6:+_$6}
log=$folder/$run.log

original=$PWD/rtl/lane_write.v

# VARIANTS OF THE LANE WRITE SIDE
# Each copy differs from rtl/lane_write.v in its stop-seen line alone.
stop_seen_line='stop_seen <= (stop_seen | stop_sync) & ~arm_now;'
variant() {
  original=$folder/lane_write_$1.v
  sed "s/$stop_seen_line/$2/" rtl/lane_write.v > "$original"
  if [ "$(diff rtl/lane_write.v "$original" | grep -c '^>')" != 1 ]; then
    echo "$task: the stop-seen line of rtl/lane_write.v was not found once, no copy $1"
    exit 1
  fi
}

case ${6:-} in
  # As frozen, before design review finding 20: stop-seen is kept only while stopped and core_up is high.
  before_20) variant before_20 'stop_seen <= stopped \& core_up_sync \& (stop_seen | stop_sync) \& ~arm_now;' ;;
  # As fixed for finding 20, before finding 21: stop-seen is kept only while stopped.
  before_21) variant before_21 'stop_seen <= stopped \& (stop_seen | stop_sync) \& ~arm_now;' ;;
  '') ;;
  *) echo "$task: unknown copy '$6'"; exit 1 ;;
esac

mutant=$folder/lane_write_${6:-current}_stuck_$value.v
python3 formal/stop_seen/make_mutant.py "$original" "$mutant" --value "$value" || exit 1

(cd formal/stop_seen && STOP_SEEN_ORIGINAL=$original STOP_SEEN_MUTANT=$mutant \
  timeout "$limit" sby -f -d "$folder/$run" stop_seen.sby "$task" > "$log" 2>&1)
status=$?
result=$(cut -d' ' -f1 "$folder/$run/status" 2>/dev/null)
trace=$(ls "$folder/$run"/engine_0/trace*.vcd 2>/dev/null | head -n 1)
mode=$(sed -n 's/^mode //p' "$folder/$run/config.sby" 2>/dev/null)
depth=$(sed -n 's/^depth //p' "$folder/$run/config.sby" 2>/dev/null)
seconds=$(grep -m1 -oE 'Elapsed clock time .*\(([0-9]+)\)' "$log" | grep -oE '[0-9]+\)$' | tr -d ')')

# A pass needs PASS from sby, and a bounded pass also needs every frame to the depth checked. A failure needs FAIL
# with a trace. Anything else, a time-out included, fails.
case $expect in
  pass)
    tail -n 4 "$log"
    if [ $status -eq 0 ] && [ "$result" = PASS ] && [ "$mode" = prove ]; then
      echo "$task: PASS in ${seconds:-?} s, the stuck-at-$value copy never differs at the sub-assembly outputs"
      exit 0
    fi
    if [ $status -eq 0 ] && [ "$result" = PASS ] && [ "$mode" = bmc ] && [ -n "$depth" ] &&
      grep -q "No output asserted in $depth frames" "$log"; then
      echo "$task: PASS in ${seconds:-?} s, the stuck-at-$value copy does not differ at the sub-assembly outputs through step $depth"
      exit 0
    fi ;;
  fail)
    if [ $status -eq 2 ] && [ "$result" = FAIL ] && [ -n "$trace" ]; then
      # The assert line of the miter names the output that differs.
      outputs=$(grep -oE 'Assert failed in stop_seen_miter: stop_seen_miter.v:[0-9]+' "$log" | grep -oE '[0-9]+$' |
        sort -un | while read -r line; do
          sed -n "${line}s/.*assert (\([a-z_]*\)_original.*/\1/p" "$folder/$run/src/stop_seen_miter.v"
        done | paste -sd' ')
      if [ -n "$outputs" ]; then
        echo "$task: the stuck-at-$value copy differs at $(grep -m1 -oE 'step [0-9]+$' "$log") ($outputs) in ${seconds:-?} s, trace $trace"
        exit 0
      fi
    fi ;;
esac
echo "$task: expected $expect, got exit $status and result '${result:-none}', see $log"
exit 1
