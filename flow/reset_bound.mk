# Reset assertion bounds of the repaired release, through the synchronizers'
# clear arcs, which the sign-off command does not time

RESET_BOUND_BUILD ?= build/$(DESIGN)_repair
RESET_BOUND_DB ?= $(RESET_BOUND_BUILD)/final/final.odb
RESET_BOUND_SPEF ?= $(RESET_BOUND_BUILD)/final/$(DESIGN).spef
RESET_BOUND_SDCS ?= constraints/$(DESIGN)_repair/func.sdc constraints/$(DESIGN)_repair/shift.sdc
RESET_BOUND_WORK ?= $(RESET_BOUND_BUILD)/reset_bound
RESET_BOUND_CORNERS := SS FF

.PHONY: check-reset-bound check-reset-bound-broken

# One session for each mode and corner; every one of them must pass.
check-reset-bound:
	mkdir -p $(RESET_BOUND_WORK)
	status=0; \
	for sdc in $(RESET_BOUND_SDCS); do \
	  for corner in $(RESET_BOUND_CORNERS); do \
	    log=$(RESET_BOUND_WORK)/$$(basename $$sdc .sdc)_$$corner.log; \
	    CHECK_DB=$(RESET_BOUND_DB) CHECK_SPEF=$(RESET_BOUND_SPEF) CHECK_SDC=$$sdc CHECK_CORNER=$$corner \
	      $(OPENROAD) tests/check_reset_bound.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(FAIL|      |RESET BOUND CHECK)" $$log || echo "FAIL  no result in $$log"; \
	    grep -q "^RESET BOUND CHECK PASS$$" $$log || status=1; \
	  done; \
	done; \
	exit $$status

# The check must fail on a copy of the database in which hit_tready bypasses
# its reset gate and seed_tvalid sits behind a chain of delay cells, at SS in
# the functional mode, on those two bounds alone.
RESET_BOUND_BROKEN := $(RESET_BOUND_WORK)/broken
check-reset-bound-broken:
	mkdir -p $(RESET_BOUND_BROKEN)
	BREAK_INPUT=$(RESET_BOUND_DB) BREAK_OUTPUT=$(RESET_BOUND_BROKEN)/final.odb \
	  $(OPENROAD) tests/break_reset_bound.tcl > $(RESET_BOUND_BROKEN)/break.log 2>&1 \
	  || { tail -5 $(RESET_BOUND_BROKEN)/break.log >&2; exit 1; }
	if CHECK_DB=$(RESET_BOUND_BROKEN)/final.odb CHECK_SPEF=$(RESET_BOUND_SPEF) CHECK_SDC=$(firstword $(RESET_BOUND_SDCS)) \
	  CHECK_CORNER=SS $(OPENROAD) tests/check_reset_bound.tcl > $(RESET_BOUND_BROKEN)/check.log 2>&1; then \
	  echo "The check passed a reset gate bypassed and a delayed reset path" >&2; exit 1; \
	fi
	grep -E "^(FAIL|RESET BOUND CHECK)" $(RESET_BOUND_BROKEN)/check.log
	test "$$(grep -c "^FAIL " $(RESET_BOUND_BROKEN)/check.log)" -eq 2
	grep -q "^FAIL .* core_rst_n to hit_tready: no path$$" $(RESET_BOUND_BROKEN)/check.log
	grep -q "^FAIL .* core_rst_n to seed_tvalid: .* worst slack -" $(RESET_BOUND_BROKEN)/check.log
	grep -q "^RESET BOUND CHECK FAIL$$" $(RESET_BOUND_BROKEN)/check.log

# Own checks of make signoff
# Both join the list of backend.mk, whose signoff-checks runs and reports them
# with the others.
OWN_CHECKS += reset-bound reset-bound-broken
.PHONY: own-reset-bound own-reset-bound-broken
own-checks: own-reset-bound own-reset-bound-broken

own-reset-bound:
	$(call own_check,reset-bound,$(MAKE) check-reset-bound)
own-reset-bound-broken:
	$(call own_check,reset-bound-broken,$(MAKE) check-reset-bound-broken)
