# Release 1.3: release 1.2 at 1.28 GHz

GRADE := $(DESIGN)_1280
GRADE_BUILD := build/$(GRADE)
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_SYNTH = $(GRADE_BUILD)/synth
GRADE_FLOORPLAN = $(GRADE_BUILD)/floorplan
GRADE_PLACE = $(GRADE_BUILD)/place
GRADE_RTL = $(addprefix $(GRADE_SRC)/,$(RTL))
GRADE_CONSTRAINTS := constraints/$(GRADE)
GRADE_ARRIVALS := grade/arrivals.tcl
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_ENV = FLOW_BUILD=$(GRADE_BUILD) FLOW_CONSTRAINTS=$(GRADE_CONSTRAINTS) FLOW_ARRIVALS=$(GRADE_ARRIVALS)

.PHONY: grade-src grade-synth grade-floorplan grade-place grade-classes grade-check grade-fourstate grade-csr-test

# Sources
# Release 1.2's copy, with the grade's own patches on top
$(GRADE_BUILD)/src.sha256: $(ECO_BUILD)/src.done FORCE
	$(call stamp,grade/design.json flow/grade.mk $(GRADE_PATCHES) $(ECO_RTL))

$(GRADE_BUILD)/src.done: $(GRADE_BUILD)/src.sha256
	rm -rf $@ $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/. $(GRADE_SRC)/
	for grade_patch in $(GRADE_PATCHES); do \
	  patch -p1 -d $(GRADE_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $$grade_patch | tee -a $(GRADE_BUILD)/patch.log; \
	done
	@if [ -f $(GRADE_BUILD)/patch.log ] && grep -E "offset|fuzz|FAILED|reject" $(GRADE_BUILD)/patch.log; then \
	  echo "A grade patch does not apply exactly" >&2; exit 1; \
	fi
	touch $@

grade-src: $(GRADE_BUILD)/src.done

# Synthesis
$(GRADE_SYNTH)/inputs.sha256: $(GRADE_BUILD)/src.done FORCE
	$(call stamp,flow/config.mk flow/scripts/synth_keep.tcl $(GRADE_CONSTRAINTS)/func.sdc $(GRADE_RTL),$(DONT_USE_CELLS))

$(GRADE_SYNTH)/1_2_yosys.v: $(GRADE_SYNTH)/inputs.sha256
	rm -rf $(GRADE_SYNTH)/1_* $(GRADE_SYNTH)/clock_period.txt $(GRADE_SYNTH)/objects $(GRADE_SYNTH)/reports $(GRADE_SYNTH)/logs
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(GRADE_SYNTH) \
	  RESULTS_DIR=$(CURDIR)/$(GRADE_SYNTH) \
	  LOG_DIR=$(CURDIR)/$(GRADE_SYNTH)/logs \
	  REPORTS_DIR=$(CURDIR)/$(GRADE_SYNTH)/reports \
	  OBJECTS_DIR=$(CURDIR)/$(GRADE_SYNTH)/objects \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(GRADE_RTL))" \
	  SDC_FILE=$(CURDIR)/$(GRADE_CONSTRAINTS)/func.sdc \
	  ABC_CLOCK_PERIOD_IN_PS=781 \
	  $(CURDIR)/$@

grade-synth: $(GRADE_SYNTH)/1_2_yosys.v

# Floorplan, scan flip-flops and power grid
$(GRADE_FLOORPLAN)/inputs.sha256: $(GRADE_SYNTH)/1_2_yosys.v FORCE
	$(call stamp,$(GRADE_SYNTH)/1_2_yosys.v flow/scripts/platform.tcl flow/scripts/paths.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl)

$(GRADE_FLOORPLAN)/3_pdn.odb: $(GRADE_FLOORPLAN)/inputs.sha256
	rm -f $(GRADE_FLOORPLAN)/*.odb
	$(GRADE_ENV) $(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(GRADE_FLOORPLAN)/1_floorplan.log
	$(GRADE_ENV) $(OPENROAD) flow/scripts/scan_swap.tcl 2>&1 | tee $(GRADE_FLOORPLAN)/2_scan_swap.log
	$(GRADE_ENV) $(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(GRADE_FLOORPLAN)/3_pdn.log

grade-floorplan: $(GRADE_FLOORPLAN)/3_pdn.odb

# Placement and scan chains, with the grade's planned clock arrivals
$(GRADE_PLACE)/inputs.sha256: $(GRADE_FLOORPLAN)/3_pdn.odb FORCE
	$(call stamp,$(GRADE_FLOORPLAN)/3_pdn.odb $(GRADE_ARRIVALS) flow/scripts/platform.tcl flow/scripts/paths.tcl flow/scripts/place.tcl flow/scripts/scan_common.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_enable_tree.tcl flow/scripts/spares.tcl $(GRADE_CONSTRAINTS)/func.sdc,$(DONT_USE_CELLS))

$(GRADE_PLACE)/$(DESIGN).odb: $(GRADE_PLACE)/inputs.sha256
	rm -rf $(GRADE_PLACE)/$(DESIGN).* $(GRADE_PLACE)/reports
	$(GRADE_ENV) $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(GRADE_PLACE)/place.log
	@if grep -E "WARNING STA-[0-9]+\] .* not found" $(GRADE_PLACE)/place.log; then \
	  echo "A constraint matches nothing" >&2; mv $@ $@.unmatched; exit 1; \
	fi

grade-place: $(GRADE_PLACE)/$(DESIGN).odb

# Worst setup by path class at placement, with the planned arrivals
grade-classes: $(GRADE_PLACE)/$(DESIGN).odb
	CLASS_ODB=$< CLASS_SDC=$(GRADE_CONSTRAINTS)/func.sdc CLASS_ARRIVALS=$(GRADE_ARRIVALS) \
	  CLASS_REPORT=$(GRADE_PLACE)/classes.txt $(OPENROAD) flow/scripts/class_report.tcl > $(GRADE_PLACE)/classes.log 2>&1 \
	  || { tail -5 $(GRADE_PLACE)/classes.log >&2; exit 1; }
	cat $(GRADE_PLACE)/classes.txt

grade-check: $(GRADE_PLACE)/$(DESIGN).odb
	CHECK_ODB=$< FLOW_BUILD=$(GRADE_BUILD) $(OPENROAD) tests/check_floorplan.tcl 2>&1 | tee $(GRADE_PLACE)/check_floorplan.log

# Own checks on the grade's sources
grade-fourstate: $(GRADE_BUILD)/src.done
	$(MAKE) --no-print-directory fourstate RTL="$(GRADE_RTL)" FOURSTATE=$(GRADE_BUILD)/fourstate

grade-csr-test: $(GRADE_BUILD)/src.done
	$(MAKE) --no-print-directory eco-csr-test ECO_SRC=$(GRADE_SRC) ECO_CSR_TEST=$(GRADE_BUILD)/csr_test

# Clock tree trial: the tree with the planned arrivals and both modes
# repaired, and the classes on it with propagated clocks
GRADE_CTS = $(GRADE_BUILD)/cts
GRADE_TREE_ARRIVALS := grade/tree_arrivals.tcl
.PHONY: grade-cts
$(GRADE_CTS)/$(DESIGN).odb: override THREADS := 8

$(GRADE_CTS)/inputs.sha256: $(GRADE_PLACE)/$(DESIGN).odb FORCE
	$(call stamp,$(GRADE_PLACE)/$(DESIGN).odb $(GRADE_TREE_ARRIVALS) flow/scripts/cts.tcl flow/scripts/scan_common.tcl flow/scripts/scan_reorder.tcl flow/scripts/cts_func.tcl flow/scripts/cts_shift.tcl flow/scripts/class_report.tcl $(STAGE_SCRIPTS) $(GRADE_CONSTRAINTS)/func.sdc $(GRADE_CONSTRAINTS)/shift.sdc,$(DONT_USE_CELLS))

$(GRADE_CTS)/$(DESIGN).odb: $(GRADE_CTS)/inputs.sha256
	rm -rf $(GRADE_CTS)/*.odb $(GRADE_CTS)/reports
	$(GRADE_ENV) FLOW_TREE_ARRIVALS=$(GRADE_TREE_ARRIVALS) $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(GRADE_CTS)/cts.log
	$(GRADE_ENV) $(OPENROAD) flow/scripts/cts_func.tcl 2>&1 | tee $(GRADE_CTS)/cts_func.log
	$(GRADE_ENV) $(OPENROAD) flow/scripts/cts_shift.tcl 2>&1 | tee $(GRADE_CTS)/cts_shift.log
	CLASS_PROPAGATED=1 CLASS_ODB=$@ CLASS_SDC=$(GRADE_CONSTRAINTS)/func.sdc CLASS_REPORT=$(GRADE_CTS)/classes.txt \
	  $(OPENROAD) flow/scripts/class_report.tcl > $(GRADE_CTS)/classes.log 2>&1 \
	  || { tail -5 $(GRADE_CTS)/classes.log >&2; exit 1; }
	cat $(GRADE_CTS)/classes.txt

grade-cts: $(GRADE_CTS)/$(DESIGN).odb

# Picture of the grade's placement
.PHONY: grade-picture
grade-picture: $(GRADE_PLACE)/$(DESIGN).odb
	LAYOUT_DEF=$(GRADE_PLACE)/$(DESIGN).def LAYOUT_IMAGE=$(GRADE_PLACE)/$(DESIGN).png LAYOUT_WIDTH=900 \
	  klayout -b -r flow/scripts/image.py > $(GRADE_PLACE)/picture.log 2>&1 || { tail -5 $(GRADE_PLACE)/picture.log >&2; exit 1; }
