# Clock tree, routing and final views of oviedo_dss

CTS := $(BUILD)/cts
ROUTE := $(BUILD)/route
FINAL := $(BUILD)/final
STAGE_SCRIPTS := flow/scripts/corners.tcl flow/scripts/reports.tcl constraints/func.sdc

# The detailed router's result depends on its thread count, so these stages
# always run on 8 threads, whatever THREADS the rest of the flow is given.
$(CTS)/$(DESIGN).odb $(ROUTE)/$(DESIGN).odb $(FINAL)/final.gds: override THREADS := 8

# Clock trees and repair at both corners
$(CTS)/inputs.sha256: $(PLACE)/$(DESIGN).odb FORCE
	$(call stamp,$(PLACE)/$(DESIGN).odb flow/scripts/cts.tcl $(STAGE_SCRIPTS),$(DONT_USE_CELLS))

$(CTS)/$(DESIGN).odb: $(CTS)/inputs.sha256
	rm -rf $(CTS)/$(DESIGN).odb $(CTS)/reports
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(CTS)/cts.log

cts: $(CTS)/$(DESIGN).odb

# Global and detailed routing
$(ROUTE)/inputs.sha256: $(CTS)/$(DESIGN).odb FORCE
	$(call stamp,$(CTS)/$(DESIGN).odb flow/scripts/route.tcl $(STAGE_SCRIPTS),$(DONT_USE_CELLS))

$(ROUTE)/$(DESIGN).odb: $(ROUTE)/inputs.sha256
	rm -rf $(ROUTE)/*.odb $(ROUTE)/$(DESIGN).spef $(ROUTE)/route.guide $(ROUTE)/reports
	$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(ROUTE)/route.log

route: $(ROUTE)/$(DESIGN).odb

# Fill, final database, netlist and GDS
$(FINAL)/inputs.sha256: $(ROUTE)/$(DESIGN).odb FORCE
	$(call stamp,$(ROUTE)/$(DESIGN).odb flow/scripts/finish.tcl)

$(FINAL)/final.gds: $(FINAL)/inputs.sha256
	rm -f $(FINAL)/final.* $(FINAL)/$(DESIGN).v $(FINAL)/klayout.lyt
	$(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(FINAL)/finish.log

finish: $(FINAL)/final.gds

# Hand-off views: abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS, SDC
VIEWS := $(BUILD)/views
views: $(FINAL)/final.gds
	mkdir -p $(VIEWS)
	for corner in SS FF TT; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/scripts/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	ls $(VIEWS)/oviedo_dss.lef $(VIEWS)/oviedo_dss_SS.lib $(VIEWS)/oviedo_dss_TT.lib $(VIEWS)/oviedo_dss_FF.lib \
	  $(VIEWS)/oviedo_dss.v $(VIEWS)/oviedo_dss.spef $(VIEWS)/oviedo_dss.gds

# Full sign-off from a clean checkout: the command, then the project's own
# checks on the final database and netlist. Every step runs, and the target
# fails if any of them failed.
signoff: views
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) scanshift NETLIST=$(FINAL)/$(DESIGN).v SCANSHIFT=$(BUILD)/scanshift_final || status=1; \
	CHECK_ODB=$(FINAL)/final.odb $(OPENROAD) tests/check_floorplan.tcl > $(FINAL)/check_floorplan.log 2>&1 || status=1; \
	tail -1 $(FINAL)/check_floorplan.log; \
	$(MAKE) check-routing ROUTED_DEF=$(FINAL)/final.def || status=1; \
	$(MAKE) check-routing-broken ROUTED_DEF=$(FINAL)/final.def || status=1; \
	exit $$status
