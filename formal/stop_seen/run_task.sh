#!/bin/bash
# Usage: run_task.sh TASK STUCK_VALUE pass|fail FOLDER TIMEOUT [before_fix|seen_any_state]
set -u
task=$1
value=$2
expect=$3
folder=$4
limit=$5
log=$folder/$task.log

original=$PWD/rtl/lane_write.v

# VARIANTS OF THE LANE WRITE SIDE
# Each copy differs from rtl/lane_write.v in its stop-seen line alone.
stop_seen_line='stop_seen <= stopped & (stop_seen | stop_sync) & ~arm_now;'
variant() {
  original=$folder/lane_write_$1.v
  sed "s/$stop_seen_line/$2/" rtl/lane_write.v > "$original"
  if [ "$(diff rtl/lane_write.v "$original" | grep -c '^>')" != 1 ]; then
    echo "$task: the stop-seen line of rtl/lane_write.v was not found once, no copy $1"
    exit 1
  fi
}

case ${6:-} in
  # The lane write side as frozen, before design review finding 20: stop-seen stays clear while core_up is low.
  before_fix) variant before_fix 'stop_seen <= stopped \& core_up_sync \& (stop_seen | stop_sync) \& ~arm_now;' ;;
  # A stop request seen while armed or running counts as well. It has no difference on the release schedule, so
  # it shows the release target failing when the fault is absent.
  seen_any_state) variant seen_any_state 'stop_seen <= (stop_seen | stop_sync) \& ~arm_now;' ;;
esac

python3 formal/stop_seen/make_mutant.py "$original" "$folder/lane_write_stuck_$value.v" --value "$value" || exit 1

(cd formal/stop_seen && STOP_SEEN_ORIGINAL=$original STOP_SEEN_MUTANT=$folder/lane_write_stuck_$value.v \
  timeout "$limit" sby -f -d "$folder/$task" stop_seen.sby "$task" > "$log" 2>&1)
status=$?
result=$(cut -d' ' -f1 "$folder/$task/status" 2>/dev/null)
trace=$(ls "$folder/$task"/engine_0/trace*.vcd 2>/dev/null | head -n 1)

# A pass needs PASS from sby; a failure needs FAIL with a trace. Anything else, a time-out included, fails.
case $expect in
  pass)
    tail -n 4 "$log"
    if [ $status -eq 0 ] && [ "$result" = PASS ]; then
      echo "$task: PASS, the stuck-at-$value copy never differs at the sub-assembly outputs"
      exit 0
    fi ;;
  fail)
    if [ $status -eq 2 ] && [ "$result" = FAIL ] && [ -n "$trace" ]; then
      echo "$task: the stuck-at-$value copy differs, $(grep -m1 -o 'Assert failed in .*' "$log"), $(grep -m1 -oE 'step [0-9]+$' "$log"), trace $trace"
      exit 0
    fi ;;
esac
echo "$task: expected $expect, got exit $status and result '${result:-none}', see $log"
exit 1
