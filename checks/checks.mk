# Project checks beside signoff
# Each prints one line "CHECK name PASS|FAIL figure limit" and exits non-zero
# on a miss or when it cannot run. Each bad target must see its check fail on
# the case in tests/cases.

CHECKS := four_state power gated_flops macro_idle peak_activity vt_mix utilization flat_timing scan_shift
CHECKS_OUT ?= build/checks
BAD_OUT := $(CHECKS_OUT)/bad
PLACED := build/rce_bank/4_place.odb build/rce_top/4_place.odb
CHAINS := build/rce_bank/chains.txt build/rce_top/chains.txt

# The checks build a missing database but never rebuild one: the stage
# stamps name the thread count, and make's default differs from the build's.
PLACED_MISSING := $(filter-out $(wildcard $(PLACED)),$(PLACED))
CHAINS_MISSING := $(filter-out $(wildcard $(CHAINS)),$(CHAINS))
export CHECKS_OUT

.PHONY: checks checks-bad $(addprefix check-,$(CHECKS)) $(addsuffix -bad,$(addprefix check-,$(CHECKS)))

# All checks, every one run even after a miss
checks: $(PLACED_MISSING) $(CHAINS_MISSING)
	status=0; \
	for name in $(CHECKS); do \
	  checks/$$name.sh || status=1; \
	done; \
	exit $$status

checks-bad: $(addsuffix -bad,$(addprefix check-,$(CHECKS)))

# Simulations of the RTL
check-four_state check-macro_idle check-peak_activity:
	checks/$(@:check-%=%).sh

# Layout and netlist checks
check-power check-gated_flops check-vt_mix check-utilization: $(PLACED_MISSING)
	checks/$(@:check-%=%).sh

check-flat_timing:
	checks/flat_timing.sh

check-scan_shift: $(CHAINS_MISSING)
	checks/scan_shift.sh

# Bad cases
check-four_state-bad:
	@mkdir -p $(BAD_OUT)
	! CHECKS_OUT=$(BAD_OUT) CHECK_CASE=tests/cases/four_state_bad_reset_sync.sv checks/four_state.sh \
		| tee $(BAD_OUT)/four_state.log
	grep -q '^CHECK four_state FAIL [0-9]' $(BAD_OUT)/four_state.log

check-macro_idle-bad:
	@mkdir -p $(BAD_OUT)
	! CHECKS_OUT=$(BAD_OUT) CHECK_CASE=tests/cases/macro_idle_bad_sram.sv checks/macro_idle.sh \
		| tee $(BAD_OUT)/macro_idle.log
	grep -q '^CHECK macro_idle FAIL [0-9]' $(BAD_OUT)/macro_idle.log

check-peak_activity-bad:
	@mkdir -p $(BAD_OUT)
	! CHECKS_OUT=$(BAD_OUT) CHECK_CASE=tests/cases/peak_activity_random_delay.sv checks/peak_activity.sh \
		| tee $(BAD_OUT)/peak_activity.log
	grep -q '^CHECK peak_activity FAIL [0-9]' $(BAD_OUT)/peak_activity.log

check-power-bad: $(PLACED_MISSING)
	@mkdir -p $(BAD_OUT)
	! CHECKS_OUT=$(BAD_OUT) CHECK_CASE=tests/cases/power_root_gates_open.sv checks/power.sh \
		| tee $(BAD_OUT)/power.log
	grep -q '^CHECK power FAIL idle=' $(BAD_OUT)/power.log

check-gated_flops-bad: $(PLACED_MISSING)
	@mkdir -p $(BAD_OUT)
	! CHECKS_OUT=$(BAD_OUT) CHECK_CASE=tests/cases/gated_flops_bad.tcl checks/gated_flops.sh \
		| tee $(BAD_OUT)/gated_flops.log
	grep -q '^CHECK gated_flops FAIL bank=' $(BAD_OUT)/gated_flops.log

check-vt_mix-bad: $(PLACED_MISSING)
	@mkdir -p $(BAD_OUT)
	! CHECKS_OUT=$(BAD_OUT) CHECK_CASE=tests/cases/vt_mix_bad.tcl checks/vt_mix.sh \
		| tee $(BAD_OUT)/vt_mix.log
	grep -q '^CHECK vt_mix FAIL bank=' $(BAD_OUT)/vt_mix.log

check-utilization-bad: $(PLACED_MISSING)
	@mkdir -p $(BAD_OUT)
	! CHECKS_OUT=$(BAD_OUT) CHECK_CASE=tests/cases/utilization_bad.tcl checks/utilization.sh \
		| tee $(BAD_OUT)/utilization.log
	grep -q '^CHECK utilization FAIL bank=' $(BAD_OUT)/utilization.log

# Until the levels are routed, this runs as a trial on the placed netlists,
# and the skew that the case adds must show in the figure.
check-flat_timing-bad:
	@mkdir -p $(BAD_OUT)
	! CHECKS_OUT=$(BAD_OUT) CHECK_CASE=tests/cases/flat_timing_bad.tcl FLAT_TIMING_TRIAL=1 checks/flat_timing.sh \
		| tee $(BAD_OUT)/flat_timing.log
	grep -Eq '^CHECK flat_timing FAIL .*skew=[0-9]{3,}\.' $(BAD_OUT)/flat_timing.log

check-scan_shift-bad: $(CHAINS_MISSING)
	@mkdir -p $(BAD_OUT)
	! CHECKS_OUT=$(BAD_OUT) CHECK_CASE=tests/cases/scan_shift_bad.tcl checks/scan_shift.sh \
		| tee $(BAD_OUT)/scan_shift.log
	grep -q '^CHECK scan_shift FAIL [0-9]' $(BAD_OUT)/scan_shift.log
