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

# Constraints
# Every SDC that the views read is named here, so that another configuration
# (a speed grade) builds its views from its own files. The hand-off folder
# holds each mode's pair of the ports and the exceptions inside the block.
MODE_SDC_func ?= $(CONSTRAINTS)/func.sdc
MODE_SDC_shift ?= $(CONSTRAINTS)/shift.sdc
HANDOFF_SDC_DIR ?= $(CONSTRAINTS)/handoff
MODEL_SDC_func ?= $(HANDOFF_SDC_DIR)/model_func.sdc
MODEL_SDC_shift ?= $(HANDOFF_SDC_DIR)/model_shift.sdc
MODE_SDCS := $(foreach mode,$(VIEW_MODES),$(MODE_SDC_$(mode)))
MODEL_SDCS := $(foreach mode,$(VIEW_MODES),$(MODEL_SDC_$(mode)))
HANDOFF_SOURCES := $(wildcard $(HANDOFF_SDC_DIR)/*.sdc)

MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
EARLY_MODELS := $(MODELS:.lib=_early.lib)
HANDOFF_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode)_ports.sdc $(VIEWS)/$(DESIGN)_$(mode)_internal.sdc)
VIEW_ENV = VIEWS=$(VIEWS) VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) VIEW_HANDOFF_DIR=$(HANDOFF_SDC_DIR) \
  VIEW_MODE_SDCS="$(foreach mode,$(VIEW_MODES),$(mode) $(MODE_SDC_$(mode)))"

# With PORT_NUMBERS=yes the constraints come as a pair for each mode and
# corner, with the clock arrivals that at_mean_arrival would find written as
# numbers, so that they read without the sign-off command's sdc.tcl.
PORT_NUMBERS ?= no
NUMBERED_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner)_ports.sdc $(VIEWS)/$(DESIGN)_$(mode)_$(corner)_internal.sdc))
ifeq ($(PORT_NUMBERS),yes)
HANDOFF_SDC := $(NUMBERED_SDC)
endif

# Output loads at which check-views times the models
CHECK_LOADS := 5 20 50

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
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%_early.lib: $(VIEW_INPUTS) flow/scripts/views.tcl flow/scripts/arc_senses.tcl $(MODEL_SDCS)
	mkdir -p $(VIEWS)
	VIEW=liberty VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEW_MODEL_SDC=$(MODEL_SDC_$(word 1,$(subst _, ,$*))) $(VIEW_ENV) \
	  $(OPENROAD) flow/scripts/views.tcl > $(VIEWS)/liberty_$*.log 2>&1 \
	  || { tail -5 $(VIEWS)/liberty_$*.log >&2; exit 1; }

# Constraints, the part the top applies and the exceptions inside the block
ifneq ($(PORT_NUMBERS),yes)
$(HANDOFF_SDC) &: flow/scripts/views.tcl $(MODE_SDCS) $(HANDOFF_SOURCES)
	mkdir -p $(VIEWS)
	VIEW=constraints $(VIEW_ENV) $(OPENROAD) flow/scripts/views.tcl > $(VIEWS)/constraints.log 2>&1 \
	  || { tail -5 $(VIEWS)/constraints.log >&2; exit 1; }
	touch $(HANDOFF_SDC)
else
# The pair must still add up to the mode's own SDC, which views.tcl checks
# before the numbers are written.
$(VIEWS)/$(DESIGN)_%_ports.sdc $(VIEWS)/$(DESIGN)_%_internal.sdc: $(VIEW_INPUTS) flow/scripts/views.tcl flow/scripts/sdc_numbers.tcl \
  $(MODE_SDCS) $(HANDOFF_SOURCES)
	mkdir -p $(VIEWS)
	VIEW=constraints VIEW_PORTS=numbers $(VIEW_ENV) $(OPENROAD) flow/scripts/views.tcl > $(VIEWS)/constraints_$*.log 2>&1 \
	  || { tail -5 $(VIEWS)/constraints_$*.log >&2; exit 1; }
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(VIEW_ENV) \
	  $(OPENROAD) flow/scripts/sdc_numbers.tcl >> $(VIEWS)/constraints_$*.log 2>&1 \
	  || { tail -5 $(VIEWS)/constraints_$*.log >&2; exit 1; }
endif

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
# The abstract against the design's DEF, every late and early model against
# the flat block at its corner, and numbered constraints against the block's
# own SDC.

# Numbered pair of one mode and corner against the configuration's own SDC of
# that mode: mode, corner, ports, internal, work folder. Each side is timed in
# a session of its own.
define check_sdc_numbers
mkdir -p $(5) && \
CHECK_CORNER=$(2) CHECK_SDC=$(MODE_SDC_$(1)) CHECK_TABLE=$(5)/reference.txt $(VIEW_ENV) \
  $(OPENROAD) tests/check_sdc_numbers.tcl > $(5)/reference.log 2>&1 && \
CHECK_CORNER=$(2) CHECK_SDC="$(3) $(4)" CHECK_TABLE=$(5)/numbers.txt $(VIEW_ENV) \
  $(OPENROAD) tests/check_sdc_numbers.tcl > $(5)/numbers.log 2>&1 && \
tclsh tests/check_sdc_numbers.tcl $(5)/reference.txt $(5)/numbers.txt > $(5).log \
  || { echo "SDC NUMBERS CHECK FAIL in $(5)" >> $(5).log; false; }
endef

# One target for the abstract and one for each mode and corner, so that a
# parallel make runs them side by side. check-views fails if any of them does.
VIEW_PAIRS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
CHECK_VIEW_PAIRS := $(addprefix check-view-,$(VIEW_PAIRS))
.PHONY: check-abstract $(CHECK_VIEW_PAIRS)

check-views: check-abstract $(CHECK_VIEW_PAIRS)

check-abstract: $(VIEWS)/$(DESIGN).lef
	python3 tests/check_abstract.py $(VIEWS)/$(DESIGN).lef $(VIEW_DEF) > $(VIEWS)/check_abstract.log \
	  || { cat $(VIEWS)/check_abstract.log; exit 1; }
	cat $(VIEWS)/check_abstract.log

$(CHECK_VIEW_PAIRS): check-view-%: $(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%_early.lib \
  $(if $(filter yes,$(PORT_NUMBERS)),$(VIEWS)/$(DESIGN)_%_ports.sdc $(VIEWS)/$(DESIGN)_%_internal.sdc)
	status=0; mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LOADS="$(CHECK_LOADS)" CHECK_MODEL_SDC=$(MODEL_SDC_$(word 1,$(subst _, ,$*))) \
	  CHECK_LIBERTY=$(VIEWS)/$(DESIGN)_$*.lib CHECK_EARLY_LIBERTY=$(VIEWS)/$(DESIGN)_$*_early.lib \
	  CHECK_DIR=$(VIEWS)/check_$* $(VIEW_ENV) \
	  $(OPENROAD) tests/check_liberty.tcl > $(VIEWS)/check_liberty_$*.log 2>&1 || status=1; \
	echo "$* models:"; grep -E "^(FAIL|      |LIBERTY CHECK)" $(VIEWS)/check_liberty_$*.log | tail -8 || true; \
	if [ "$(PORT_NUMBERS)" = yes ]; then \
	  $(call check_sdc_numbers,$(word 1,$(subst _, ,$*)),$$corner,$(VIEWS)/$(DESIGN)_$*_ports.sdc,$(VIEWS)/$(DESIGN)_$*_internal.sdc,$(VIEWS)/check_sdc_$*) \
	    || status=1; \
	  echo "$* constraints:"; cat $(VIEWS)/check_sdc_$*.log; \
	fi; \
	exit $$status

# Each check must fail on a damaged copy: the abstract with an M7
# obstruction inside the first band, the functional SS late model with the
# setup of fabric_rst_n 20 ps earlier, the setup of another input 20 ps later
# and the clock-to-output of one output 20 ps earlier only above the middle
# check load, and its early model with the hold of one input and the
# clock-to-output of one output 20 ps later, and that of a second output 20 ps
# later only above the middle check load. The damaged arcs must be the only
# mismatches, each reported on the side that its move makes, those above the
# middle load at the highest load alone. fabric_rst_n's paths end in two path
# groups (its synchronizer's recovery checks and the AHB capture's data
# input), so its entry fails only a check that takes the worst of both.
# Numbered constraints must fail with one output delay 20 ps larger, and with
# the port SDC on another configuration's core period.
BROKEN_VIEWS := $(VIEWS)/broken
BROKEN_MODEL := func_SS
BROKEN_CORE_PERIOD ?= 781.25
BROKEN_SETUP_AHEAD ?= fabric_rst_n
BROKEN_LATE := $(BROKEN_VIEWS)/$(DESIGN)_$(BROKEN_MODEL).lib
BROKEN_EARLY := $(BROKEN_VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_early.lib

# Liberty check on a damaged pair: late model, early model, list of damaged
# arcs (each entry followed by its side), work folder
define check_broken_liberty
	if CHECK_MODE=$(word 1,$(subst _, ,$(BROKEN_MODEL))) CHECK_CORNER=$(word 2,$(subst _, ,$(BROKEN_MODEL))) \
	  CHECK_LOADS="$(CHECK_LOADS)" CHECK_MODEL_SDC=$(MODEL_SDC_$(word 1,$(subst _, ,$(BROKEN_MODEL)))) CHECK_LIBERTY=$(1) CHECK_EARLY_LIBERTY=$(2) CHECK_DIR=$(4) $(VIEW_ENV) \
	  $(OPENROAD) tests/check_liberty.tcl > $(4).log 2>&1; then \
	  echo "The check passed a model with a shifted arc" >&2; exit 1; \
	fi
	grep -E "^(FAIL|LIBERTY CHECK)" $(4).log
	test "$$(grep -c "^FAIL " $(4).log)" -eq "$$(wc -l < $(3))"
	while read -r line; do \
	  arc="$${line% *}"; side="$${line##* }"; \
	  grep -F " $$arc " $(4).log | grep -q " $$side$$" || { echo "The check missed $$arc ($$side)" >&2; exit 1; }; \
	done < $(3)
endef

# Numbered check on a damaged port SDC: damaged copy, file with the text that
# the misses must contain, work folder, the damage
define check_broken_sdc
if $(call check_sdc_numbers,$(word 1,$(subst _, ,$(BROKEN_MODEL))),$(word 2,$(subst _, ,$(BROKEN_MODEL))),$(1),$(VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_internal.sdc,$(3)); then \
  echo "The check passed a numbered SDC with $(4)" >&2; exit 1; \
fi; \
grep -E -m 4 "^FAIL" $(3).log; tail -2 $(3).log; \
grep -Fq " $$(cat $(2)) " $(3).log || { echo "The check missed $$(cat $(2))" >&2; exit 1; }
endef

check-views-broken: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_$(BROKEN_MODEL).lib $(VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_early.lib \
  $(if $(filter yes,$(PORT_NUMBERS)),$(VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_ports.sdc $(VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_internal.sdc)
	mkdir -p $(BROKEN_VIEWS)
	python3 tests/break_abstract.py $(VIEWS)/$(DESIGN).lef $(VIEW_DEF) $(BROKEN_VIEWS)/$(DESIGN).lef
	if python3 tests/check_abstract.py $(BROKEN_VIEWS)/$(DESIGN).lef $(VIEW_DEF) > $(BROKEN_VIEWS)/check_abstract.log; then \
	  echo "The check passed an obstruction in a reserved band" >&2; exit 1; \
	fi
	grep FAIL $(BROKEN_VIEWS)/check_abstract.log
	python3 tests/break_liberty.py $(VIEWS)/$(DESIGN)_$(BROKEN_MODEL).lib $(BROKEN_LATE) "$(CHECK_LOADS)" \
	  setup_ahead:$(BROKEN_SETUP_AHEAD) setup clock_to_output_ahead_high_load > $(BROKEN_VIEWS)/late_arcs.txt
	$(call check_broken_liberty,$(BROKEN_LATE),$(VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_early.lib,$(BROKEN_VIEWS)/late_arcs.txt,$(BROKEN_VIEWS)/check_late)
	python3 tests/break_liberty.py $(VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_early.lib $(BROKEN_EARLY) "$(CHECK_LOADS)" \
	  hold clock_to_output clock_to_output_high_load > $(BROKEN_VIEWS)/early_arcs.txt
	$(call check_broken_liberty,$(VIEWS)/$(DESIGN)_$(BROKEN_MODEL).lib,$(BROKEN_EARLY),$(BROKEN_VIEWS)/early_arcs.txt,$(BROKEN_VIEWS)/check_early)
	if [ "$(PORT_NUMBERS)" = yes ]; then \
	  python3 tests/break_sdc_numbers.py $(VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_ports.sdc $(BROKEN_VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_ports.sdc \
	    > $(BROKEN_VIEWS)/sdc_ports.txt; \
	  $(call check_broken_sdc,$(BROKEN_VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_ports.sdc,$(BROKEN_VIEWS)/sdc_ports.txt,$(BROKEN_VIEWS)/check_sdc,a moved output delay); \
	  python3 tests/break_sdc_numbers.py $(VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_ports.sdc $(BROKEN_VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_period_ports.sdc \
	    $(BROKEN_CORE_PERIOD) > $(BROKEN_VIEWS)/sdc_period.txt; \
	  $(call check_broken_sdc,$(BROKEN_VIEWS)/$(DESIGN)_$(BROKEN_MODEL)_period_ports.sdc,$(BROKEN_VIEWS)/sdc_period.txt,$(BROKEN_VIEWS)/check_sdc_period,a core period of $(BROKEN_CORE_PERIOD) ps); \
	fi

# Release 1.2 views
# They come from the counter clear ECO's final database through the same
# rules, in a make of their own, with numbered constraints. 1.1's views stay
# in views/ as committed, and 1.2's go to views/1.2/.
ECO_FINAL ?= build/$(DESIGN)_eco/final
ECO_VIEWS ?= build/$(DESIGN)_eco/views
ECO_VIEW_INPUTS ?= $(ECO_FINAL)/final.gds
COMMITTED_ECO_VIEWS ?= views/1.2
ECO_VIEW_SETTINGS = VIEWS=$(ECO_VIEWS) VIEW_DB=$(ECO_FINAL)/final.odb VIEW_DEF=$(ECO_FINAL)/final.def \
  VIEW_SPEF=$(ECO_FINAL)/$(DESIGN).spef VIEW_NETLIST=$(ECO_FINAL)/$(DESIGN).v VIEW_GDS=$(ECO_FINAL)/final.gds \
  VIEW_INPUTS="$(ECO_VIEW_INPUTS)" PORT_NUMBERS=yes COMMITTED_VIEWS=$(COMMITTED_ECO_VIEWS)

.PHONY: views-eco views-commit-eco check-views-eco check-views-eco-broken
views-eco views-commit-eco check-views-eco check-views-eco-broken:
	$(MAKE) --no-print-directory $(subst -eco,,$@) $(ECO_VIEW_SETTINGS)
