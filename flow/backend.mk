# Clock tree, routing and final views of oviedo_dss

CTS := $(BUILD)/cts
ROUTE := $(BUILD)/route
ECO := $(BUILD)/eco
FINAL := $(BUILD)/final
STAGE_SCRIPTS := flow/scripts/corners.tcl flow/scripts/reports.tcl flow/scripts/stage_report.tcl constraints/func.sdc constraints/shift.sdc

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

# Fill, final database, netlist and GDS
$(FINAL)/inputs.sha256: $(ECO)/$(DESIGN).odb FORCE
	$(call stamp,$(ECO)/$(DESIGN).odb flow/scripts/finish.tcl)

$(FINAL)/final.gds: $(FINAL)/inputs.sha256
	rm -f $(FINAL)/final.* $(FINAL)/$(DESIGN).v $(FINAL)/klayout.lyt
	$(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(FINAL)/finish.log

finish: $(FINAL)/final.gds

# Full sign-off from a clean checkout: release 1.1 and the 1.2 ECO on its
# final database, each with the command and the project's own checks. The
# views of 1.1 and the ECO are built side by side, then both configurations
# are signed off side by side, and the own checks follow one at a time.
# Every step runs, and the target fails if any of them failed.
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=

.PHONY: signoff-checks
signoff:
	$(MAKE) --no-print-directory -j 2 views views-eco eco-synth
	$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN) $(SIGNOFF_FLAGS) \
	  > build/signoff/$(DESIGN).log 2>&1 & base=$$!; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN)_eco $(SIGNOFF_FLAGS) \
	  > build/signoff/$(DESIGN)_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	cat build/signoff/$(DESIGN).log build/signoff/$(DESIGN)_eco.log; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) scanshift NETLIST=$(FINAL)/$(DESIGN).v CHAIN_LIST=$(CTS)/scan_chains.txt SCANSHIFT=$(BUILD)/scanshift_final || status=1; \
	CHECK_ODB=$(FINAL)/final.odb $(OPENROAD) tests/check_floorplan.tcl > $(FINAL)/check_floorplan.log 2>&1 || status=1; \
	tail -1 $(FINAL)/check_floorplan.log; \
	$(MAKE) check-routing ROUTED_DEF=$(FINAL)/final.def || status=1; \
	$(MAKE) check-routing-broken ROUTED_DEF=$(FINAL)/final.def || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) check-views-broken || status=1; \
	$(MAKE) fourstate RTL="$(ECO_RTL)" FOURSTATE=$(ECO_BUILD)/fourstate || status=1; \
	$(MAKE) scanshift NETLIST=$(ECO_FINAL)/$(DESIGN).v CHAIN_LIST=$(CTS)/scan_chains.txt SCANSHIFT=$(ECO_BUILD)/scanshift || status=1; \
	$(MAKE) check-eco-spares || status=1; \
	$(MAKE) check-eco-spares-broken || status=1; \
	$(MAKE) check-routing ROUTED_DEF=$(ECO_FINAL)/final.def || status=1; \
	$(MAKE) check-routing-broken ROUTED_DEF=$(ECO_FINAL)/final.def || status=1; \
	$(MAKE) eco-patch-broken || status=1; \
	$(MAKE) eco-csr-test || status=1; \
	$(MAKE) eco-csr-broken || status=1; \
	$(MAKE) check-views-eco || status=1; \
	$(MAKE) check-views-eco-broken || status=1; \
	exit $$status
