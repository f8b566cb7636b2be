# OVIEDO-DSS implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# Configuration
# Another configuration (the repaired release) passes its own build folder,
# design file and constraints folder. The stage scripts find the first and the
# last through FLOW_BUILD and FLOW_CONSTRAINTS.
DESIGN := oviedo_dss
BUILD := build/$(DESIGN)
DESIGN_FILE := design.json
CONSTRAINTS := constraints
CONFIG := $(DESIGN)
SYNTH := $(BUILD)/synth
FLOORPLAN := $(BUILD)/floorplan
PLACE := $(BUILD)/place

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD = openroad -no_init -exit -threads $(THREADS)

# The platform sets its own list, so this one goes on ORFS's command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_BUILD := $(BUILD)
FLOW_CONSTRAINTS := $(CONSTRAINTS)
export FLOW_HOME THREADS DONT_USE_CELLS FLOW_BUILD FLOW_CONSTRAINTS

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
TOP_RTL := $(filter %$(DESIGN).sv,$(RTL))

.PHONY: all synth floorplan place check check-broken check-routing check-routing-broken early image fourstate scanshift scanshift-broken check-eco-spares check-eco-spares-broken ci cts route eco finish views signoff clean FORCE
all: place

# Content stamps
# A stage reruns when the hashes of its inputs change, not their dates. The
# stamp file is rewritten only when the hashes differ. The new stamp is
# written under the shell's process number, so that makes running side by
# side, as the own checks of make signoff do, never share a scratch file.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

# Synthesis
# Another configuration's sources and mode SDC take the place of those that
# flow/config.mk names.
SYNTH_SOURCES :=
ifneq ($(DESIGN_FILE),design.json)
SYNTH_SOURCES += VERILOG_FILES="$(addprefix $(CURDIR)/,$(RTL))"
endif
ifneq ($(CONSTRAINTS),constraints)
SYNTH_SOURCES += SDC_FILE=$(CURDIR)/$(CONSTRAINTS)/func.sdc
endif

$(SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(DESIGN_FILE) flow/config.mk flow/scripts/synth_keep.tcl $(CONSTRAINTS)/func.sdc $(RTL),$(DONT_USE_CELLS))

$(SYNTH)/1_2_yosys.v: $(SYNTH)/inputs.sha256
	rm -rf $(SYNTH)/1_* $(SYNTH)/clock_period.txt $(SYNTH)/objects $(SYNTH)/reports $(SYNTH)/logs
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(SYNTH) \
	  RESULTS_DIR=$(CURDIR)/$(SYNTH) \
	  LOG_DIR=$(CURDIR)/$(SYNTH)/logs \
	  REPORTS_DIR=$(CURDIR)/$(SYNTH)/reports \
	  OBJECTS_DIR=$(CURDIR)/$(SYNTH)/objects \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $(SYNTH_SOURCES) \
	  $(CURDIR)/$@

synth: $(SYNTH)/1_2_yosys.v

# Floorplan, scan flip-flops and power grid
$(FLOORPLAN)/inputs.sha256: $(SYNTH)/1_2_yosys.v FORCE
	$(call stamp,$(SYNTH)/1_2_yosys.v flow/scripts/platform.tcl flow/scripts/paths.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl)

$(FLOORPLAN)/3_pdn.odb: $(FLOORPLAN)/inputs.sha256
	rm -f $(FLOORPLAN)/*.odb
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOORPLAN)/1_floorplan.log
	$(OPENROAD) flow/scripts/scan_swap.tcl 2>&1 | tee $(FLOORPLAN)/2_scan_swap.log
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(FLOORPLAN)/3_pdn.log

floorplan: $(FLOORPLAN)/3_pdn.odb

# Placement and scan chains
$(PLACE)/inputs.sha256: $(FLOORPLAN)/3_pdn.odb FORCE
	$(call stamp,$(FLOORPLAN)/3_pdn.odb flow/scripts/platform.tcl flow/scripts/paths.tcl flow/scripts/place.tcl flow/scripts/scan_common.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_enable_tree.tcl flow/scripts/spares.tcl $(CONSTRAINTS)/func.sdc,$(DONT_USE_CELLS))

$(PLACE)/$(DESIGN).odb: $(PLACE)/inputs.sha256
	rm -rf $(PLACE)/$(DESIGN).* $(PLACE)/reports
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(PLACE)/place.log
	@if grep -E "WARNING STA-[0-9]+\] .* not found" $(PLACE)/place.log; then \
	  echo "A constraint matches nothing" >&2; mv $@ $@.unmatched; exit 1; \
	fi

place: $(PLACE)/$(DESIGN).odb

# Checks
check: $(PLACE)/$(DESIGN).odb
	CHECK_RTL=$(TOP_RTL) $(OPENROAD) tests/check_floorplan.tcl 2>&1 | tee $(PLACE)/check_floorplan.log

# The check must fail on a placed database whose window table has been moved
# 6 um from the east edge, whose first hit bank has been turned by 90 degrees,
# whose weight memory lies half a track off the M4 grid, and in which one
# spare input is left floating and one spare flip-flop is stitched into a
# chain.
check-broken: $(PLACE)/$(DESIGN).odb
	mkdir -p $(BUILD)/broken
	$(OPENROAD) tests/break_floorplan.tcl
	if CHECK_ODB=$(BUILD)/broken/$(DESIGN).odb CHECK_RTL=$(TOP_RTL) $(OPENROAD) tests/check_floorplan.tcl > $(BUILD)/broken/check.log 2>&1; then \
	  echo "The check passed a broken floorplan" >&2; exit 1; \
	fi
	grep FAIL $(BUILD)/broken/check.log

# Spares after the ECO: those that the patch takes may drive nets and leave
# their tie net, every other spare stays as laid in. The check must fail on
# a copy in which a spare outside the patch drives another spare, and a
# second one has an input off its tie net.
ECO_SPARE_PATCH ?= eco/counter_clear.eco
check-eco-spares:
	CHECK_ODB=$(ECO_FINAL)/final.odb CHECK_ECO_PATCH=$(ECO_SPARE_PATCH) \
	  $(OPENROAD) tests/check_floorplan.tcl 2>&1 | tee $(ECO_FINAL)/check_floorplan.log

check-eco-spares-broken:
	mkdir -p $(ECO_BUILD)/broken_spares
	BREAK_INPUT=$(ECO_FINAL)/final.odb BREAK_OUTPUT=$(ECO_BUILD)/broken_spares/spares.odb CHECK_ECO_PATCH=$(ECO_SPARE_PATCH) \
	  $(OPENROAD) tests/break_eco_spares.tcl
	if CHECK_ODB=$(ECO_BUILD)/broken_spares/spares.odb CHECK_ECO_PATCH=$(ECO_SPARE_PATCH) \
	  $(OPENROAD) tests/check_floorplan.tcl > $(ECO_BUILD)/broken_spares/spares.log 2>&1; then \
	  echo "The check passed a spare taken outside the patch" >&2; exit 1; \
	fi
	grep "^FAIL .*spare outputs that drive a net outside a patch" $(ECO_BUILD)/broken_spares/spares.log
	grep "^FAIL .*spare inputs not on their group's tie cell alone" $(ECO_BUILD)/broken_spares/spares.log

early: $(PLACE)/$(DESIGN).odb
	signoff run signoff/$(CONFIG).toml --early $(PLACE)/$(DESIGN).odb

image: $(PLACE)/$(DESIGN).odb
	LAYOUT_DEF=$(PLACE)/$(DESIGN).def LAYOUT_IMAGE=$(PLACE)/$(DESIGN).png klayout -b -r flow/scripts/image.py

# Four-state reset check (Icarus)
FOURSTATE := $(BUILD)/fourstate
fourstate:
	mkdir -p $(FOURSTATE)
	iverilog -g2012 -o $(FOURSTATE)/fourstate.vvp -s fourstate_tb $(RTL) \
	  tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv \
	  tb/models/ICGx1_ASAP7_75t_L.v tests/fourstate_tb.sv 2>&1 | grep -v "sorry: constant selects" || true
	vvp -n $(FOURSTATE)/fourstate.vvp | tee $(FOURSTATE)/fourstate.log
	grep -q "^FOURSTATE PASS" $(FOURSTATE)/fourstate.log

# Scan shift through every chain (Verilator)
# The cell models are written from the PDK's Liberty at run time. Only the
# clock gate and the SRAMs have models in tb/models.
NETLIST ?= $(PLACE)/$(DESIGN).v
CHAIN_LIST ?= $(PLACE)/scan_chains.txt
SCANSHIFT ?= $(BUILD)/scanshift
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY := $(foreach vt,LVT SLVT,$(addprefix $(LIBERTY_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
SIM_MODELS := tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv \
  tb/models/ICGx1_ASAP7_75t_L.v

scanshift:
	rm -rf $(SCANSHIFT)/obj $(SCANSHIFT)/scanshift.log
	mkdir -p $(SCANSHIFT)
	tclsh tests/scan_chains.tcl $(NETLIST) $(CHAIN_LIST) $(SCANSHIFT)
	yosys -q -l $(SCANSHIFT)/cells.log \
	  -p "read_liberty -ignore_miss_func $(CELL_LIBERTY); select $$(tr '\n' ' ' < $(SCANSHIFT)/cells.txt); write_verilog -noattr -selected $(SCANSHIFT)/cells.v"
	verilator --binary --timing --timescale 1ns/1ps -Wno-lint -Wno-style -j 4 \
	  --top-module scan_shift_tb --Mdir $(SCANSHIFT)/obj -o scan_shift \
	  $(SCANSHIFT)/cells.v $(SCANSHIFT)/physical_cells.v $(SIM_MODELS) $(NETLIST) tests/scan_shift_tb.sv \
	  > $(SCANSHIFT)/verilator.log 2>&1 || { tail -20 $(SCANSHIFT)/verilator.log >&2; exit 1; }
	$(SCANSHIFT)/obj/scan_shift +chains=$(SCANSHIFT)/chains.txt | tee $(SCANSHIFT)/scanshift.log
	grep -q "^SCANSHIFT PASS" $(SCANSHIFT)/scanshift.log

# The check must fail on a copy of the netlist in which chain 5 bypasses one
# flip-flop, and on that chain alone.
BROKEN_CHAIN := 5
scanshift-broken:
	mkdir -p $(SCANSHIFT)/broken
	tclsh tests/break_scan.tcl $(NETLIST) $(CHAIN_LIST) $(BROKEN_CHAIN) $(SCANSHIFT)/broken/$(DESIGN).v
	if $(MAKE) --no-print-directory scanshift NETLIST=$(SCANSHIFT)/broken/$(DESIGN).v \
	  SCANSHIFT=$(SCANSHIFT)/broken > $(SCANSHIFT)/broken/make.log 2>&1; then \
	  echo "The check passed a broken netlist" >&2; exit 1; \
	fi
	grep FAIL $(SCANSHIFT)/broken/scanshift.log
	test "$$(grep -c "FAIL" $(SCANSHIFT)/broken/scanshift.log)" -eq 2
	grep -Eq "^chain +$(BROKEN_CHAIN) .*FAIL" $(SCANSHIFT)/broken/scanshift.log

# Reserved M7 bands and supply pins on a routed layout
ROUTED_DEF ?= $(BUILD)/final/final.def
ROUTING_BROKEN ?= $(BUILD)/broken
check-routing:
	python3 tests/check_routing.py $(ROUTED_DEF)

# The check must fail on a copy with a supply stripe on M7 inside a band.
check-routing-broken:
	mkdir -p $(ROUTING_BROKEN)
	python3 tests/break_routing.py $(ROUTED_DEF) $(ROUTING_BROKEN)/routed.def
	if python3 tests/check_routing.py $(ROUTING_BROKEN)/routed.def > $(ROUTING_BROKEN)/routing.log; then \
	  echo "The check passed a stripe in a reserved band" >&2; exit 1; \
	fi
	grep FAIL $(ROUTING_BROKEN)/routing.log

# Landing check
# Release 1.1's function with coverage and mutants, the function of the
# repaired release and of the grade, then the repaired release through
# placement with its checks
ci:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) repair-src
	signoff run signoff/$(REPAIR).toml -j $(THREADS) --only lock,design,bench --out build/signoff/function_repair
	$(MAKE) grade-src
	signoff run signoff/$(GRADE).toml -j $(THREADS) --only lock,design,bench --out build/signoff/function_1280
	$(MAKE) repair-csr-test
	$(MAKE) eco-csr-broken
	$(MAKE) repair-fourstate
	$(MAKE) repair-check
	$(MAKE) repair-check-broken
	$(MAKE) repair-scanshift
	$(MAKE) repair-scanshift-broken
	$(MAKE) repair-early

# Later stages, hand-off views and records
-include flow/backend.mk
-include flow/views.mk
-include flow/records.mk
-include flow/eco_function.mk
-include flow/eco_layout.mk
-include flow/grade.mk
-include flow/repair.mk
-include flow/reset_bound.mk

clean:
	rm -rf $(BUILD)

FORCE:
