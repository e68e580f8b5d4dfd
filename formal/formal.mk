BUILD ?= build
STOP_SEEN_DIR := $(abspath $(BUILD))/formal_stop_seen
STOP_SEEN_TIMEOUT ?= 3600

.PHONY: formal-stop-seen formal-stop-seen-damaged formal-stop-seen-trace formal-stop-seen-release \
  formal-stop-seen-release-before formal-stop-seen-overflow

# LANE 3 STOP-SEEN MUTANT
# The third argument of run_task.sh is the result each target expects. A time-out or an undecided run fails.

# Unbounded proof, expects PASS
# It stays in as a listed miss. It is undecided after 90 minutes, and formal-stop-seen-overflow shows a difference
# that no fix of the RTL can remove.
formal-stop-seen:
	@mkdir -p $(STOP_SEEN_DIR)
	formal/stop_seen/run_task.sh prove 1 pass $(STOP_SEEN_DIR) $(STOP_SEEN_TIMEOUT)

# Lane that never arms, expects a difference
formal-stop-seen-damaged:
	@mkdir -p $(STOP_SEEN_DIR)
	formal/stop_seen/run_task.sh damaged 0 fail $(STOP_SEEN_DIR) $(STOP_SEEN_TIMEOUT)

# Frozen copy, expects a difference
formal-stop-seen-trace:
	@mkdir -p $(STOP_SEEN_DIR)
	formal/stop_seen/run_task.sh narrow 1 fail $(STOP_SEEN_DIR) $(STOP_SEEN_TIMEOUT) before_20

# Release schedule, expects PASS
# Bounded at the depth of the release task in stop_seen.sby. On the copy before finding 21 the same run must fail:
#   formal/stop_seen/run_task.sh release 1 pass build/release_check 1800 before_21
formal-stop-seen-release:
	@mkdir -p $(STOP_SEEN_DIR)
	formal/stop_seen/run_task.sh release 1 pass $(STOP_SEEN_DIR) $(STOP_SEEN_TIMEOUT)

# Release schedule before finding 21, expects a difference
formal-stop-seen-release-before:
	@mkdir -p $(STOP_SEEN_DIR)
	formal/stop_seen/run_task.sh release 1 fail $(STOP_SEEN_DIR) $(STOP_SEEN_TIMEOUT) before_21

# Overflow schedule, expects a difference
# The copy arms again before the stop request arrives and joins the group one core cycle later. No fault of the RTL
# is needed for it, so no unbounded proof of the copy can pass.
formal-stop-seen-overflow:
	@mkdir -p $(STOP_SEEN_DIR)
	formal/stop_seen/run_task.sh overflow 1 fail $(STOP_SEEN_DIR) $(STOP_SEEN_TIMEOUT)
