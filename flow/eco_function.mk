# Release 1.2 counter clear: patched sources, their synthesis and the counter test

ECO_BUILD ?= build/oviedo_dss_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_PATCH ?= eco/counter_clear.patch
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SOURCES = $(sort $(shell find rtl tb model doc tests/cases -type f -not -path "*/__pycache__/*"))

.PHONY: eco-src eco-synth eco-csr-test eco-csr-broken

# Patched copy
# Release 1.1's nine cases must come out of the patched generator unchanged.
$(ECO_BUILD)/src.sha256: FORCE
	$(call stamp,design.json $(ECO_PATCH) flow/eco_function.mk $(ECO_SOURCES))

$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.sha256
	rm -rf $@ $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model doc design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	rm -rf $(ECO_SRC)/model/__pycache__
	patch -p1 -d $(ECO_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) | tee $(ECO_BUILD)/patch.log
	@if grep -E "offset|fuzz|FAILED|reject" $(ECO_BUILD)/patch.log; then \
	  echo "$(ECO_PATCH) does not apply exactly" >&2; exit 1; \
	fi
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SRC)/model/gen_cases.py | tee $(ECO_BUILD)/gen_cases.log
	for name in $$(ls tests/cases); do cmp tests/cases/$$name $(ECO_SRC)/tests/cases/$$name; done
	diff <(ls tests/cases) <(ls $(ECO_SRC)/tests/cases | grep -v "^counter_clear_")
	test -s $(ECO_SRC)/tests/cases/counter_clear_beats.hex
	test -s $(ECO_SRC)/tests/cases/counter_clear_words.hex
	test -s $(ECO_SRC)/tests/cases/counter_clear_script.hex
	touch $@

eco-src: $(ECO_BUILD)/src.done

# Synthesis of the patched RTL
# Settings as for release 1.1. VERILOG_FILES on ORFS's command line takes
# the place of the list that flow/config.mk reads from design.json.
$(ECO_SYNTH)/inputs.sha256: $(ECO_BUILD)/src.done FORCE
	$(call stamp,flow/config.mk flow/scripts/synth_keep.tcl constraints/func.sdc $(ECO_RTL),$(DONT_USE_CELLS))

$(ECO_SYNTH)/1_2_yosys.v: $(ECO_SYNTH)/inputs.sha256
	rm -rf $(ECO_SYNTH)/1_* $(ECO_SYNTH)/clock_period.txt $(ECO_SYNTH)/objects $(ECO_SYNTH)/reports $(ECO_SYNTH)/logs
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_SYNTH) \
	  RESULTS_DIR=$(CURDIR)/$(ECO_SYNTH) \
	  LOG_DIR=$(CURDIR)/$(ECO_SYNTH)/logs \
	  REPORTS_DIR=$(CURDIR)/$(ECO_SYNTH)/reports \
	  OBJECTS_DIR=$(CURDIR)/$(ECO_SYNTH)/objects \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL))" \
	  $(CURDIR)/$@

eco-synth: $(ECO_SYNTH)/1_2_yosys.v

# Counter clear at the ports of csr_block (Icarus)
ECO_CSR_TEST = $(ECO_BUILD)/csr_test

eco-csr-test: $(ECO_BUILD)/src.done
	mkdir -p $(ECO_CSR_TEST)
	iverilog -g2012 -o $(ECO_CSR_TEST)/csr_clear.vvp -s csr_clear_tb \
	  $(ECO_SRC)/rtl/oviedo_pkg.sv $(ECO_SRC)/rtl/clock_gate.sv $(ECO_SRC)/rtl/csr_block.sv \
	  $(ECO_SRC)/tb/models/ICGx1_ASAP7_75t_L.v tests/csr_clear_tb.sv
	vvp -n $(ECO_CSR_TEST)/csr_clear.vvp | tee $(ECO_CSR_TEST)/csr_clear.log
	grep -q "^CSR_CLEAR PASS" $(ECO_CSR_TEST)/csr_clear.log

# The test must fail on the ECO patch with the fault of
# tests/faults/counter_count_wins.patch, in which a count wins over the clear.
ECO_BROKEN = $(ECO_BUILD)/broken

eco-csr-broken:
	rm -rf $(ECO_BROKEN)
	mkdir -p $(ECO_BROKEN)/eco
	cp eco/counter_clear.patch $(ECO_BROKEN)/eco/
	patch -p1 -d $(ECO_BROKEN) --batch --fuzz=0 --no-backup-if-mismatch < tests/faults/counter_count_wins.patch
	if $(MAKE) --no-print-directory eco-csr-test ECO_BUILD=$(ECO_BROKEN)/build \
	  ECO_PATCH=$(ECO_BROKEN)/eco/counter_clear.patch > $(ECO_BROKEN)/make.log 2>&1; then \
	  echo "The counter test passed a counter in which the count wins" >&2; exit 1; \
	fi
	grep "^CSR_CLEAR FAIL (" $(ECO_BROKEN)/build/csr_test/csr_clear.log
