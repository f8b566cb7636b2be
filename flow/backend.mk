# Clock tree, routing and final views of oviedo_dss

CTS := $(BUILD)/cts
ROUTE := $(BUILD)/route
ECO := $(BUILD)/eco
FINAL := $(BUILD)/final
STAGE_SCRIPTS := flow/scripts/paths.tcl flow/scripts/corners.tcl flow/scripts/reports.tcl flow/scripts/stage_report.tcl $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc

# The detailed router's result depends on its thread count, so these stages
# always run on 8 threads, whatever THREADS the rest of the flow is given.
$(CTS)/$(DESIGN).odb $(ROUTE)/$(DESIGN).odb $(ECO)/$(DESIGN).odb $(FINAL)/final.gds: override THREADS := 8

# Clock trees, then repair of the functional and the shift mode in turn, and
# the functional mode timed again
$(CTS)/inputs.sha256: $(PLACE)/$(DESIGN).odb FORCE
	$(call stamp,$(PLACE)/$(DESIGN).odb flow/scripts/cts.tcl flow/scripts/scan_common.tcl flow/scripts/scan_reorder.tcl flow/scripts/cts_func.tcl flow/scripts/cts_shift.tcl $(STAGE_SCRIPTS),$(DONT_USE_CELLS))

$(CTS)/$(DESIGN).odb: $(CTS)/inputs.sha256
	rm -rf $(CTS)/*.odb $(CTS)/reports
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(CTS)/cts.log
	$(OPENROAD) flow/scripts/cts_func.tcl 2>&1 | tee $(CTS)/cts_func.log
	$(OPENROAD) flow/scripts/cts_shift.tcl 2>&1 | tee $(CTS)/cts_shift.log
	STAGE_ODB=$@ STAGE_REPORTS=$(CTS)/reports/final FLOW_MODE=func \
	  $(OPENROAD) flow/scripts/stage_report.tcl > $(CTS)/report_func.log 2>&1

cts: $(CTS)/$(DESIGN).odb

# Global and detailed routing
$(ROUTE)/inputs.sha256: $(CTS)/$(DESIGN).odb FORCE
	$(call stamp,$(CTS)/$(DESIGN).odb flow/scripts/route.tcl $(STAGE_SCRIPTS),$(DONT_USE_CELLS))

$(ROUTE)/$(DESIGN).odb: $(ROUTE)/inputs.sha256
	rm -rf $(ROUTE)/*.odb $(ROUTE)/$(DESIGN).spef $(ROUTE)/route.guide $(ROUTE)/reports
	$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(ROUTE)/route.log
	STAGE_ODB=$@ STAGE_SPEF=$(ROUTE)/$(DESIGN).spef STAGE_REPORTS=$(ROUTE)/reports FLOW_MODE=shift \
	  $(OPENROAD) flow/scripts/stage_report.tcl > $(ROUTE)/report_shift.log 2>&1

route: $(ROUTE)/$(DESIGN).odb

# Repair on extracted parasitics, incremental global and detailed routing
$(ECO)/inputs.sha256: $(ROUTE)/$(DESIGN).odb FORCE
	$(call stamp,$(ROUTE)/$(DESIGN).odb flow/scripts/eco.tcl $(STAGE_SCRIPTS),$(DONT_USE_CELLS))

$(ECO)/$(DESIGN).odb: $(ECO)/inputs.sha256
	rm -rf $(ECO)/*.odb $(ECO)/*.spef $(ECO)/reports
	ECO_INPUT=$(ROUTE)/$(DESIGN).odb ECO_SPEF=$(ROUTE)/$(DESIGN).spef ECO_OUTPUT=$(ECO)/func.odb FLOW_MODE=func \
	  $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(ECO)/eco_func.log
	ECO_INPUT=$(ECO)/func.odb ECO_SPEF=$(ECO)/func.spef ECO_OUTPUT=$@ FLOW_MODE=shift \
	  $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(ECO)/eco_shift.log
	STAGE_ODB=$@ STAGE_SPEF=$(ECO)/$(DESIGN).spef STAGE_REPORTS=$(ECO)/reports/final FLOW_MODE=func \
	  $(OPENROAD) flow/scripts/stage_report.tcl > $(ECO)/report_func.log 2>&1

eco: $(ECO)/$(DESIGN).odb

# Rounds at one corner each, for a configuration whose paths read worse in
# a session of one corner, as sign-off times them, than in the ECO rounds'
# sessions of all three corners: setup at SETUP_CORNER, then hold at
# HOLD_CORNER, each repaired to its margin in ps
SETUP_CORNER :=
HOLD_CORNER :=
SETUP_MARGIN := 5
HOLD_MARGIN := 3
CORNER_ECO := $(BUILD)/corner_eco
FINISH_FROM := $(if $(HOLD_CORNER),$(CORNER_ECO),$(ECO))

$(CORNER_ECO)/inputs.sha256: $(ECO)/$(DESIGN).odb FORCE
	$(call stamp,$(ECO)/$(DESIGN).odb flow/scripts/eco_corner.tcl $(STAGE_SCRIPTS),$(DONT_USE_CELLS) $(SETUP_CORNER) $(SETUP_MARGIN) $(HOLD_CORNER) $(HOLD_MARGIN))

$(CORNER_ECO)/$(DESIGN).odb: override THREADS := 8
$(CORNER_ECO)/$(DESIGN).odb: $(CORNER_ECO)/inputs.sha256
	rm -rf $(CORNER_ECO)/*.odb $(CORNER_ECO)/*.spef $(CORNER_ECO)/reports
	ECO_CHECK=setup ECO_CORNER=$(SETUP_CORNER) ECO_MARGIN=$(SETUP_MARGIN) ECO_INPUT=$(ECO)/$(DESIGN).odb ECO_SPEF=$(ECO)/$(DESIGN).spef \
	  ECO_OUTPUT=$(CORNER_ECO)/setup.odb $(OPENROAD) flow/scripts/eco_corner.tcl 2>&1 | tee $(CORNER_ECO)/setup.log
	ECO_CHECK=hold ECO_CORNER=$(HOLD_CORNER) ECO_MARGIN=$(HOLD_MARGIN) ECO_INPUT=$(CORNER_ECO)/setup.odb ECO_SPEF=$(CORNER_ECO)/setup.spef \
	  ECO_OUTPUT=$@ $(OPENROAD) flow/scripts/eco_corner.tcl 2>&1 | tee $(CORNER_ECO)/hold.log
	STAGE_ODB=$@ STAGE_SPEF=$(CORNER_ECO)/$(DESIGN).spef STAGE_REPORTS=$(CORNER_ECO)/reports/final FLOW_MODE=func \
	  $(OPENROAD) flow/scripts/stage_report.tcl > $(CORNER_ECO)/report_func.log 2>&1

corner-eco: $(CORNER_ECO)/$(DESIGN).odb

# Fill, final database, netlist and GDS
$(FINAL)/inputs.sha256: $(FINISH_FROM)/$(DESIGN).odb FORCE
	$(call stamp,$(FINISH_FROM)/$(DESIGN).odb flow/scripts/finish.tcl)

$(FINAL)/final.gds: $(FINAL)/inputs.sha256
	rm -f $(FINAL)/final.* $(FINAL)/$(DESIGN).v $(FINAL)/klayout.lyt
	FINISH_FROM=$(FINISH_FROM) $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(FINAL)/finish.log

finish: $(FINAL)/final.gds

# Full sign-off from a clean checkout: the repaired release, built to GDS
# and views in a make of its own, then the command and the project's own
# checks, OWN_JOBS at a time, each with its log and result in
# build/signoff/own. Every check runs, and the target fails if any of them
# failed. Release 1.1 and the 1.2 ECO keep their targets (make finish,
# eco-layout, views, views-eco) but are no longer built here.
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=
OWN_JOBS ?= 8
OWN := build/signoff/own
OWN_CHECKS := fourstate scanshift floorplan routing routing-broken views views-broken csr-test csr-broken

# One own check: name, command. Its output goes to its log, and PASS or FAIL
# to its result. Under make -n the line would still run, since it calls
# $(MAKE), and a sub-make that only prints would leave a PASS: a dry run
# writes no result and says so.
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))
own_check = $(if $(dry_run),echo "dry run: own check $(1) not run; no result written", \
  mkdir -p $(OWN); rm -f $(OWN)/$(1).result; \
  if { $(2); } > $(OWN)/$(1).log 2>&1; then echo "PASS  $(1)" > $(OWN)/$(1).result; \
  else echo "FAIL  $(1)  (log in $(OWN)/$(1).log)" > $(OWN)/$(1).result; exit 1; fi)

.PHONY: signoff-checks own-checks $(addprefix own-,$(OWN_CHECKS))
VIEW_JOBS ?= 6
# The 1.28 GHz grade (oviedo_dss_1280) has passed its placement gate but has
# no full build yet, so it is left out here.
signoff:
	@echo "oviedo_dss_1280: left out, no full build yet (placement trials only: make grade-place grade-classes)"
	$(MAKE) --no-print-directory repair-finish
	$(MAKE) --no-print-directory repair-views VIEW_JOBS=$(VIEW_JOBS)
	$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	mkdir -p build/signoff
	rm -rf $(OWN)
	$(if $(dry_run),echo "dry run: sign-off and own checks not run"; exit 0;) status=0; \
	signoff run signoff/$(REPAIR).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(REPAIR) $(SIGNOFF_FLAGS) \
	  > build/signoff/$(REPAIR).log 2>&1 || status=1; \
	cat build/signoff/$(REPAIR).log; \
	$(MAKE) --no-print-directory -k -j $(OWN_JOBS) own-checks > build/signoff/own_checks.log 2>&1 || status=1; \
	echo "Own checks:"; \
	for check in $(OWN_CHECKS); do \
	  if [ -f $(OWN)/$$check.result ]; then cat $(OWN)/$$check.result; else echo "FAIL  $$check  (no result)"; status=1; fi; \
	done; \
	exit $$status

own-checks: $(addprefix own-,$(OWN_CHECKS))

own-fourstate:
	$(call own_check,fourstate,$(MAKE) repair-fourstate)
own-scanshift:
	$(call own_check,scanshift,$(MAKE) repair-scanshift-final)
own-floorplan:
	$(call own_check,floorplan,$(MAKE) repair-floorplan-final)
own-routing:
	$(call own_check,routing,$(MAKE) repair-routing)
own-routing-broken:
	$(call own_check,routing-broken,$(MAKE) repair-routing-broken)
own-views:
	$(call own_check,views,$(MAKE) repair-check-views)
own-views-broken:
	$(call own_check,views-broken,$(MAKE) repair-check-views-broken)
own-csr-test:
	$(call own_check,csr-test,$(MAKE) repair-csr-test)
own-csr-broken:
	$(call own_check,csr-broken,$(MAKE) eco-csr-broken)
