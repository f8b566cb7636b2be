# Hand-off views of oviedo_dss and their checks

VIEWS ?= $(BUILD)/views
VIEW_DB ?= $(BUILD)/final/final.odb
VIEW_DEF ?= $(BUILD)/final/final.def
VIEW_SPEF ?= $(BUILD)/final/$(DESIGN).spef
VIEW_NETLIST ?= $(BUILD)/final/$(DESIGN).v
VIEW_GDS ?= $(BUILD)/final/final.gds

# The views are written from the final database, which the finish stage
# makes. VIEW_INPUTS= takes the databases as they stand.
VIEW_INPUTS ?= $(BUILD)/final/final.gds

VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
EARLY_MODELS := $(MODELS:.lib=_early.lib)
HANDOFF_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode)_ports.sdc $(VIEWS)/$(DESIGN)_$(mode)_internal.sdc)
VIEW_ENV = VIEWS=$(VIEWS) VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF)

.PHONY: views views-commit check-views check-views-broken

views: $(VIEWS)/$(DESIGN).lef $(MODELS) $(EARLY_MODELS) $(HANDOFF_SDC) \
  $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds

# Abstract
$(VIEWS)/$(DESIGN).lef: $(VIEW_INPUTS) flow/scripts/views.tcl
	mkdir -p $(VIEWS)
	VIEW=abstract $(VIEW_ENV) $(OPENROAD) flow/scripts/views.tcl > $(VIEWS)/abstract.log 2>&1 \
	  || { tail -5 $(VIEWS)/abstract.log >&2; exit 1; }

# Timing models, late and early from one session for each mode and corner
# An early model matches both patterns. make takes the one with the shorter
# stem, so the stem is always the mode and corner.
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%_early.lib: $(VIEW_INPUTS) flow/scripts/views.tcl constraints/handoff/model_func.sdc constraints/handoff/model_shift.sdc
	mkdir -p $(VIEWS)
	VIEW=liberty VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(VIEW_ENV) \
	  $(OPENROAD) flow/scripts/views.tcl > $(VIEWS)/liberty_$*.log 2>&1 \
	  || { tail -5 $(VIEWS)/liberty_$*.log >&2; exit 1; }

# Constraints, the part the top applies and the exceptions inside the block
$(HANDOFF_SDC) &: flow/scripts/views.tcl constraints/func.sdc constraints/shift.sdc $(wildcard constraints/handoff/*.sdc)
	mkdir -p $(VIEWS)
	VIEW=constraints $(VIEW_ENV) $(OPENROAD) flow/scripts/views.tcl > $(VIEWS)/constraints.log 2>&1 \
	  || { tail -5 $(VIEWS)/constraints.log >&2; exit 1; }
	touch $(HANDOFF_SDC)

# Netlist with scan, parasitics and layout
$(VIEWS)/$(DESIGN).v: $(VIEW_INPUTS)
	mkdir -p $(VIEWS)
	cp $(VIEW_NETLIST) $@

$(VIEWS)/$(DESIGN).spef: $(VIEW_INPUTS)
	mkdir -p $(VIEWS)
	cp $(VIEW_SPEF) $@

$(VIEWS)/$(DESIGN).gds: $(VIEW_INPUTS)
	mkdir -p $(VIEWS)
	cp $(VIEW_GDS) $@

# Committed views
# The abstract, the timing models and the hand-off constraints of a release
# are copied into the repository. Stale files go first, so that the folder
# holds exactly one build's views.
COMMITTED_VIEWS ?= views
views-commit: $(VIEWS)/$(DESIGN).lef $(MODELS) $(EARLY_MODELS) $(HANDOFF_SDC)
	mkdir -p $(COMMITTED_VIEWS)
	rm -f $(COMMITTED_VIEWS)/*.lef $(COMMITTED_VIEWS)/*.lib $(COMMITTED_VIEWS)/*.sdc
	cp $^ $(COMMITTED_VIEWS)/

# Checks
# The abstract against the design's DEF, and every late and early model
# against the flat block at its corner.
check-views: $(VIEWS)/$(DESIGN).lef $(MODELS) $(EARLY_MODELS)
	status=0; \
	python3 tests/check_abstract.py $(VIEWS)/$(DESIGN).lef $(VIEW_DEF) > $(VIEWS)/check_abstract.log || status=1; \
	cat $(VIEWS)/check_abstract.log; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBERTY=$(VIEWS)/$(DESIGN)_$${mode}_$$corner.lib \
	      CHECK_EARLY_LIBERTY=$(VIEWS)/$(DESIGN)_$${mode}_$${corner}_early.lib \
	      CHECK_DIR=$(VIEWS)/check_$${mode}_$$corner $(VIEW_ENV) \
	      $(OPENROAD) tests/check_liberty.tcl > $(VIEWS)/check_liberty_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^(FAIL|      |LIBERTY CHECK)" $(VIEWS)/check_liberty_$${mode}_$$corner.log | tail -8 || true; \
	  done; \
	done; \
	exit $$status

# Each check must fail on a damaged copy: the abstract with an M7
# obstruction inside the first band, the functional SS late model with the
# setup of one input 20 ps later, and its early model with the hold of one
# input and the clock-to-output of one output 20 ps later. The damaged arcs
# must be the only mismatches.
BROKEN_VIEWS := $(VIEWS)/broken
BROKEN_MODEL := func_SS
BROKEN_LATE := $(BROKEN_VIEWS)/$(DESIGN)_$(BROKEN_MODEL).lib
BROKEN_EARLY := $(BROKEN_VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_early.lib

# Liberty check on a damaged pair: late model, early model, list of damaged
# arcs, work folder
define check_broken_liberty
	if CHECK_MODE=$(word 1,$(subst _, ,$(BROKEN_MODEL))) CHECK_CORNER=$(word 2,$(subst _, ,$(BROKEN_MODEL))) \
	  CHECK_LIBERTY=$(1) CHECK_EARLY_LIBERTY=$(2) CHECK_DIR=$(4) $(VIEW_ENV) \
	  $(OPENROAD) tests/check_liberty.tcl > $(4).log 2>&1; then \
	  echo "The check passed a model with a shifted arc" >&2; exit 1; \
	fi
	grep -E "^(FAIL|LIBERTY CHECK)" $(4).log
	test "$$(grep -c "^FAIL " $(4).log)" -eq "$$(wc -l < $(3))"
	while read -r arc; do \
	  grep -Fq " $$arc " $(4).log || { echo "The check missed $$arc" >&2; exit 1; }; \
	done < $(3)
endef

check-views-broken: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_$(BROKEN_MODEL).lib $(VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_early.lib
	mkdir -p $(BROKEN_VIEWS)
	python3 tests/break_abstract.py $(VIEWS)/$(DESIGN).lef $(VIEW_DEF) $(BROKEN_VIEWS)/$(DESIGN).lef
	if python3 tests/check_abstract.py $(BROKEN_VIEWS)/$(DESIGN).lef $(VIEW_DEF) > $(BROKEN_VIEWS)/check_abstract.log; then \
	  echo "The check passed an obstruction in a reserved band" >&2; exit 1; \
	fi
	grep FAIL $(BROKEN_VIEWS)/check_abstract.log
	python3 tests/break_liberty.py $(VIEWS)/$(DESIGN)_$(BROKEN_MODEL).lib $(BROKEN_LATE) setup > $(BROKEN_VIEWS)/late_arcs.txt
	$(call check_broken_liberty,$(BROKEN_LATE),$(VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_early.lib,$(BROKEN_VIEWS)/late_arcs.txt,$(BROKEN_VIEWS)/check_late)
	python3 tests/break_liberty.py $(VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_early.lib $(BROKEN_EARLY) hold clock_to_output \
	  > $(BROKEN_VIEWS)/early_arcs.txt
	$(call check_broken_liberty,$(VIEWS)/$(DESIGN)_$(BROKEN_MODEL).lib,$(BROKEN_EARLY),$(BROKEN_VIEWS)/early_arcs.txt,$(BROKEN_VIEWS)/check_early)
