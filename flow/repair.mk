# Release 1.2 with its repairs: a new layout of 1.2's sources, patched

REPAIR := $(DESIGN)_repair
REPAIR_BUILD := build/$(REPAIR)
REPAIR_SRC := $(REPAIR_BUILD)/src
REPAIR_DESIGN_FILE := repair/design.json
REPAIR_CONSTRAINTS := constraints/$(REPAIR)
REPAIR_PATCHES := $(sort $(wildcard repair/*.patch))

# Every stage and check of release 1.1's flow, run in a make of its own on
# the repair's folder, sources and constraints
REPAIR_SETTINGS := BUILD=$(REPAIR_BUILD) DESIGN_FILE=$(REPAIR_DESIGN_FILE) CONSTRAINTS=$(REPAIR_CONSTRAINTS) CONFIG=$(REPAIR) \
  SETUP_CORNER=SS HOLD_CORNER=FF
REPAIR_MAKE = $(MAKE) --no-print-directory $(REPAIR_SETTINGS)

.PHONY: repair-src repair-synth repair-floorplan repair-place repair-cts repair-route repair-eco repair-finish \
  repair-views repair-views-commit repair-pictures repair-clock-figures repair-hold-study repair-sram-estimate \
  repair-fourstate repair-check repair-check-broken repair-scanshift repair-scanshift-broken repair-early \
  repair-csr-test repair-scanshift-final repair-floorplan-final repair-routing repair-routing-broken \
  repair-check-views repair-check-views-broken

# Sources
# Release 1.2's copy with the patches of repair/ on top, in name order. A
# patch that needs an offset or fuzz stops the build. Release 1.2's cases
# must come out of the patched generator unchanged.
$(REPAIR_BUILD)/src.sha256: $(ECO_BUILD)/src.done FORCE
	$(call stamp,$(ECO_BUILD)/src.sha256 $(REPAIR_DESIGN_FILE) flow/repair.mk $(REPAIR_PATCHES))

$(REPAIR_BUILD)/src.done: $(REPAIR_BUILD)/src.sha256
	rm -rf $@ $(REPAIR_SRC) $(REPAIR_BUILD)/patch.log
	mkdir -p $(REPAIR_SRC)
	cp -r $(ECO_SRC)/. $(REPAIR_SRC)/
	touch $(REPAIR_BUILD)/patch.log
	for repair_patch in $(REPAIR_PATCHES); do \
	  echo "$$repair_patch"; \
	  patch -p1 -d $(REPAIR_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $$repair_patch | tee -a $(REPAIR_BUILD)/patch.log; \
	done
	@if grep -E "offset|fuzz|FAILED|reject" $(REPAIR_BUILD)/patch.log; then \
	  echo "A repair patch does not apply exactly" >&2; exit 1; \
	fi
	@echo "$(words $(REPAIR_PATCHES)) repair patches applied"
	PYTHONDONTWRITEBYTECODE=1 python3 $(REPAIR_SRC)/model/gen_cases.py | tee $(REPAIR_BUILD)/gen_cases.log
	for name in $$(ls $(ECO_SRC)/tests/cases); do cmp $(ECO_SRC)/tests/cases/$$name $(REPAIR_SRC)/tests/cases/$$name; done
	diff <(ls $(ECO_SRC)/tests/cases) <(ls $(REPAIR_SRC)/tests/cases | grep -v "^event_boundary_")
	test -s $(REPAIR_SRC)/tests/cases/event_boundary_beats.hex
	touch $@

repair-src: $(REPAIR_BUILD)/src.done

# Stages
repair-synth: repair-src
	$(REPAIR_MAKE) synth

repair-floorplan: repair-src
	$(REPAIR_MAKE) floorplan

repair-place: repair-src
	$(REPAIR_MAKE) place

repair-cts: repair-src
	$(REPAIR_MAKE) cts

repair-route: repair-src
	$(REPAIR_MAKE) route

repair-eco: repair-src
	$(REPAIR_MAKE) eco

repair-finish: repair-src
	$(REPAIR_MAKE) finish

# Hand-off views, with numbered port constraints as for release 1.2
REPAIR_VIEW_SETTINGS := PORT_NUMBERS=yes COMMITTED_VIEWS=views/1.2.1

repair-views: repair-src
	$(REPAIR_MAKE) -j $(VIEW_JOBS) views $(REPAIR_VIEW_SETTINGS)

repair-views-commit: repair-src
	$(REPAIR_MAKE) views-commit $(REPAIR_VIEW_SETTINGS)

# Records
repair-pictures repair-clock-figures repair-hold-study repair-sram-estimate: repair-src
	$(REPAIR_MAKE) $(patsubst repair-%,%,$@)

# Checks through placement, as the landing check runs them
repair-fourstate: repair-src
	$(REPAIR_MAKE) fourstate

repair-check repair-check-broken repair-scanshift repair-scanshift-broken repair-early: repair-src
	$(REPAIR_MAKE) $(patsubst repair-%,%,$@)

repair-csr-test: repair-src
	$(MAKE) --no-print-directory eco-csr-test ECO_SRC=$(REPAIR_SRC) ECO_CSR_TEST=$(REPAIR_BUILD)/csr_test

# Checks on the final database and the views
repair-scanshift-final: repair-finish
	$(REPAIR_MAKE) scanshift NETLIST=$(REPAIR_BUILD)/final/$(DESIGN).v CHAIN_LIST=$(REPAIR_BUILD)/cts/scan_chains.txt \
	  SCANSHIFT=$(REPAIR_BUILD)/scanshift_final

repair-floorplan-final: repair-finish
	CHECK_ODB=$(REPAIR_BUILD)/final/final.odb CHECK_RTL=$(REPAIR_SRC)/rtl/$(DESIGN).sv FLOW_BUILD=$(REPAIR_BUILD) \
	  $(OPENROAD) tests/check_floorplan.tcl

repair-routing repair-routing-broken: repair-finish
	$(REPAIR_MAKE) $(patsubst repair-%,check-%,$@)

repair-check-views repair-check-views-broken: repair-src
	$(REPAIR_MAKE) $(patsubst repair-%,%,$@) $(REPAIR_VIEW_SETTINGS)
