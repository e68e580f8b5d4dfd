BUILD ?= build
STOP_SEEN_DIR := $(abspath $(BUILD))/formal_stop_seen
STOP_SEEN_TIMEOUT ?= 3600

.PHONY: formal-stop-seen formal-stop-seen-damaged formal-stop-seen-trace

# LANE 3 STOP-SEEN MUTANT
# The unbounded proof of the stuck-at-1 copy on the full model must end in PASS.
formal-stop-seen:
	@mkdir -p $(STOP_SEEN_DIR)
	formal/stop_seen/run_task.sh prove 1 pass $(STOP_SEEN_DIR) $(STOP_SEEN_TIMEOUT)

# The term stuck at 0 keeps lane 3 from ever arming. It runs in the narrow environment of the sby file (core_clk at
# every step, lane 3 the only running lane), which only removes behaviour, so a failure there is a failure of the
# full check. It must fail with a trace.
formal-stop-seen-damaged:
	@mkdir -p $(STOP_SEEN_DIR)
	formal/stop_seen/run_task.sh damaged 0 fail $(STOP_SEEN_DIR) $(STOP_SEEN_TIMEOUT)

# The stuck-at-1 copy against the lane write side as frozen before finding 20, in the narrow environment. The trace
# is the lane clock pause across the core's reset release that leaves the frozen lane stopped (design review,
# finding 20). The target passes when that difference is found again, so it shows the check seeing the fault.
formal-stop-seen-trace:
	@mkdir -p $(STOP_SEEN_DIR)
	formal/stop_seen/run_task.sh narrow 1 fail $(STOP_SEEN_DIR) $(STOP_SEEN_TIMEOUT) before_fix
