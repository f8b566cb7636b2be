# Layout pictures and clock tree figures of the routed oviedo_dss

RECORDS ?= $(BUILD)/records
RECORDS_DEF ?= $(BUILD)/final/final.def
RECORDS_ODB ?= $(BUILD)/final/final.odb
RECORDS_SPEF ?= $(BUILD)/final/$(DESIGN).spef

# The router writes its congestion report only when a gcell is over capacity,
# so a missing report draws no congestion map.
CONGESTION_REPORT ?= $(wildcard $(BUILD)/route/reports/congestion_after_repair.rpt)

.PHONY: pictures clock-figures hold-study sram-estimate

pictures: $(BUILD)/final/final.gds
	mkdir -p $(RECORDS)
	LAYOUT_DEF=$(RECORDS_DEF) LAYOUT_IMAGE=$(RECORDS)/layout.png \
	  klayout -b -r flow/scripts/image.py > $(RECORDS)/layout.log 2>&1 || { tail -5 $(RECORDS)/layout.log >&2; exit 1; }
	tail -1 $(RECORDS)/layout.log
	DENSITY_DEF=$(RECORDS_DEF) DENSITY_IMAGE=$(RECORDS)/density.png \
	  CONGESTION_REPORT=$(CONGESTION_REPORT) CONGESTION_IMAGE=$(RECORDS)/congestion.png \
	  python3 flow/scripts/density_map.py

# One session per corner, as for the hand-off views
clock-figures: $(BUILD)/final/final.gds
	mkdir -p $(RECORDS)
	for corner in TT SS FF; do \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(RECORDS_ODB) CLOCK_SPEF=$(RECORDS_SPEF) \
	  CLOCK_FIGURES=$(RECORDS)/clock_figures_$$corner.txt \
	  $(OPENROAD) flow/scripts/clock_figures.tcl > $(RECORDS)/clock_figures_$$corner.log 2>&1 \
	  || { tail -20 $(RECORDS)/clock_figures_$$corner.log >&2; exit 1; }; \
	  cat $(RECORDS)/clock_figures_$$corner.txt; \
	done

# Where the hold buffers of the final database sit
hold-study: $(BUILD)/final/final.gds
	mkdir -p $(RECORDS)
	HOLD_ODB=$(RECORDS_ODB) HOLD_OUT=$(RECORDS)/hold_study.txt \
	  $(OPENROAD) flow/scripts/hold_study.tcl > $(RECORDS)/hold_study.log 2>&1 \
	  || { tail -5 $(RECORDS)/hold_study.log >&2; exit 1; }
	cat $(RECORDS)/hold_study.txt

# Paths through the SRAMs with the derates that the specification founds on
# the kit's spread between corners, beside the SDC's, one corner a session
sram-estimate: $(BUILD)/final/final.gds
	mkdir -p $(RECORDS)
	rm -f $(RECORDS)/sram_estimate.txt
	for corner in SS FF; do \
	  SRAM_CORNER=$$corner SRAM_ODB=$(RECORDS_ODB) SRAM_SPEF=$(RECORDS_SPEF) SRAM_OUT=$(RECORDS)/sram_estimate.txt \
	  $(OPENROAD) flow/scripts/sram_estimate.tcl > $(RECORDS)/sram_estimate_$$corner.log 2>&1 \
	  || { tail -20 $(RECORDS)/sram_estimate_$$corner.log >&2; exit 1; }; \
	done
	cat $(RECORDS)/sram_estimate.txt
