# OWN SIGN-OFF CHECKS
OWN_CHECKS_DIR := build/own_checks
SKEW_MODES := func shift
SKEW_CORNERS := ss tt ff

.PHONY: own-checks own-checks-bad check-four_state_reset check-four_state_reset-bad check-scan_shift check-scan_shift-bad \
    check-clock_skew check-clock_skew-bad check-slvt_share check-slvt_share-bad check-idle_power check-idle_power-bad

# Every check runs even after another has failed, and the target fails if any did.
own-checks:
	@failed=""; \
	for check in four_state_reset scan_shift clock_skew slvt_share idle_power; do \
	    $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-checks-bad:
	@failed=""; \
	for check in four_state_reset scan_shift clock_skew slvt_share idle_power; do \
	    $(MAKE) --no-print-directory check-$$check-bad || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad inputs passed by:$$failed"; exit 1; fi

check-four_state_reset:
	@scripts/four_state_reset.sh reset

check-scan_shift:
	@scripts/scan_shift.sh

check-slvt_share:
	@mkdir -p $(OWN_CHECKS_DIR)
	@$(OPENROAD) scripts/slvt_share.tcl > $(OWN_CHECKS_DIR)/slvt_share.log 2>&1; status=$$?; \
	    grep -E '^(database|tap|fill|decap|other|LVT|RVT|SLVT|FIGURE|PASS|FAIL)' $(OWN_CHECKS_DIR)/slvt_share.log; exit $$status

check-idle_power:
	@scripts/idle_power.sh

# One session for each mode and corner.
check-clock_skew:
	@mkdir -p $(OWN_CHECKS_DIR)
	@failed=0; \
	for mode in $(SKEW_MODES); do for corner in $(SKEW_CORNERS); do \
	    MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/clock_skew.tcl > $(OWN_CHECKS_DIR)/clock_skew_$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -E '^(database|ok|FAIL|FIGURE|note| +(earliest|latest))' $(OWN_CHECKS_DIR)/clock_skew_$${mode}_$$corner.log; \
	done; done; exit $$failed

# BAD INPUTS
# Each check must reject an input made to fail it.
define expect_failure
	@if $(1) > $(OWN_CHECKS_DIR)/$(2).log 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi
	@grep -q -E '$(3)' $(OWN_CHECKS_DIR)/$(2).log || { echo "$(2): the check failed without '$(3)'"; exit 1; }
	@grep -E '$(3)' $(OWN_CHECKS_DIR)/$(2).log | head -3
	@echo "$(2): rejected as expected"
endef

check-four_state_reset-bad:
	@mkdir -p $(OWN_CHECKS_DIR)
	$(call expect_failure,scripts/four_state_reset.sh lost_reset +lost_reset,four_state_reset_bad,out_valid is)

check-scan_shift-bad:
	@mkdir -p $(OWN_CHECKS_DIR)
	$(call expect_failure,CUT_CHAIN=7 scripts/scan_shift.sh,scan_shift_bad,^chain  7 +[0-9]+ flops +[0-9]+ bits checked +[1-9])

check-clock_skew-bad:
	@mkdir -p $(OWN_CHECKS_DIR)
	$(call expect_failure,MODE=func CORNER=tt WINDOW_SKEW_LIMIT_PS=1 $(OPENROAD) scripts/clock_skew.tcl,clock_skew_bad,^FAIL clk window subtree)

check-slvt_share-bad:
	@mkdir -p $(OWN_CHECKS_DIR)
	$(call expect_failure,SLVT_LIMIT=0.01 $(OPENROAD) scripts/slvt_share.tcl,slvt_share_bad,^FAIL SLVT share)

check-idle_power-bad:
	@mkdir -p $(OWN_CHECKS_DIR)
	$(call expect_failure,IDLE_RUN=workload scripts/idle_power.sh,idle_power_bad,^FAIL idle standard-cell power)

# A report, not a check: the window's clock pins by leaf, each corner
# (scripts/clock_leaves.tcl).
.PHONY: clock-leaves
clock-leaves:
	@mkdir -p $(OWN_CHECKS_DIR)
	@for corner in $(SKEW_CORNERS); do \
	    CORNER=$$corner $(OPENROAD) scripts/clock_leaves.tcl > $(OWN_CHECKS_DIR)/clock_leaves_$$corner.txt 2>&1 || exit 1; \
	    grep -E '^[0-9]+ leaves' $(OWN_CHECKS_DIR)/clock_leaves_$$corner.txt || exit 1; \
	done
