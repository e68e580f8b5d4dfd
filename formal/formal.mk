BUILD ?= build
STOP_SEEN_DIR := $(abspath $(BUILD))/formal_stop_seen
STOP_SEEN_TIMEOUT ?= 3600

.PHONY: formal-stop-seen formal-stop-seen-damaged formal-stop-seen-trace formal-stop-seen-release \
  formal-stop-seen-overflow

# LANE 3 STOP-SEEN MUTANT
# The unbounded proof that the stuck-at-1 copy never differs on the full model. It stays in as a listed miss:
# it is undecided after 90 minutes, and formal-stop-seen-overflow shows a difference that no fix can remove.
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

# The stuck-at-1 copy against the current lane write side, on the release schedule of the miter: a release that lane
# 3 samples once, a realign and an 18-cycle pause of its clock leave the lane stopped while read control holds it as
# the reference. It is a fault of the RTL that the mutant mends. The target passes when the difference is found. The
# same run against a copy that counts the stop request in every state must fail:
#   mkdir -p build/release_check && formal/stop_seen/run_task.sh release 1 fail $PWD/build/release_check 1800 seen_any_state
formal-stop-seen-release:
	@mkdir -p $(STOP_SEEN_DIR)
	formal/stop_seen/run_task.sh release 1 fail $(STOP_SEEN_DIR) $(STOP_SEEN_TIMEOUT)

# The stuck-at-1 copy against the current lane write side, on the overflow schedule: after its overflow the copy arms
# again before the stop request arrives, acknowledges one lane cycle later and becomes the reference one core cycle
# later. This difference needs no fault of the RTL, so no unbounded proof of the copy can pass.
formal-stop-seen-overflow:
	@mkdir -p $(STOP_SEEN_DIR)
	formal/stop_seen/run_task.sh overflow 1 fail $(STOP_SEEN_DIR) $(STOP_SEEN_TIMEOUT)
