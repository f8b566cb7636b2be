# Metal-only ECO on the routed final database of oviedo_dss

ECO_BUILD ?= build/$(DESIGN)_eco
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_FINAL := $(ECO_BUILD)/final
ECO_START ?= $(BUILD)/final/final.odb
ECO_START_GDS ?= $(BUILD)/final/final.gds
ECO_NETLIST_PATCH ?= eco/counter_clear.eco
ECO_SCRIPTS := flow/scripts/eco_connect.tcl flow/scripts/eco_nets.py flow/scripts/eco_route.tcl
# The detailed router's result depends on its thread count, so it runs on 8
# threads whatever THREADS is, named here once for the routing attempts. The
# patch and the final database are written on 8 threads as well.
ECO_ROUTER := openroad -no_init -exit -threads 8
$(ECO_LAYOUT)/eco.def $(ECO_FINAL)/final.gds: override THREADS := 8

.PHONY: eco-layout eco-patch-broken

# The start database comes with the finish stage's GDS.
$(BUILD)/final/final.odb: $(BUILD)/final/final.gds

# Patch and routing of the changed nets on the routed database
# eco_connect.tcl applies the patch to the start database and leaves the
# changed nets without wiring. eco_route.tcl gives them guides by an
# incremental global route on M2 to M6 and routes them with the detailed
# router among every other wire, which it checks against and moves only where
# a violation needs it. The router can stop on a pin of an untouched net that
# has lost its access points (DRT-1231): that net is then routed again too,
# in a new attempt from the patched database, up to ECO_ATTEMPTS.
# routed_nets.txt lists the changed nets and every net whose wiring differs
# from the start's.
ECO_ATTEMPTS ?= 4
$(ECO_LAYOUT)/inputs.sha256: $(ECO_START) $(ECO_NETLIST_PATCH) FORCE
	$(call stamp,$(ECO_START) $(ECO_NETLIST_PATCH) $(ECO_SCRIPTS),attempts $(ECO_ATTEMPTS))

$(ECO_LAYOUT)/eco.def: $(ECO_LAYOUT)/inputs.sha256
	rm -rf $(ECO_LAYOUT)/*.def $(ECO_LAYOUT)/*.odb $(ECO_LAYOUT)/*.txt $(ECO_LAYOUT)/reports $(ECO_LAYOUT)/*.log
	ECO_START=$(ECO_START) ECO_NETLIST_PATCH=$(ECO_NETLIST_PATCH) ECO_DEF=$(ECO_LAYOUT)/patched.def \
	  ECO_ODB=$(ECO_LAYOUT)/patched.odb $(OPENROAD) flow/scripts/eco_connect.tcl 2>&1 | tee $(ECO_LAYOUT)/connect.log
	touch $(ECO_LAYOUT)/access_nets.txt
	for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	  echo "ECO layout: attempt $$attempt, $$(wc -l < $(ECO_LAYOUT)/access_nets.txt) nets of pins without access"; \
	  if ECO_ODB=$(ECO_LAYOUT)/patched.odb ECO_CHANGED=$(ECO_LAYOUT)/changed_nets.txt \
	    ECO_ACCESS=$(ECO_LAYOUT)/access_nets.txt ECO_ROUTED_DEF=$(ECO_LAYOUT)/routed.def \
	    ECO_REPORTS=$(ECO_LAYOUT)/reports $(ECO_ROUTER) flow/scripts/eco_route.tcl > $(ECO_LAYOUT)/route.log 2>&1; then \
	    break; \
	  fi; \
	  cp $(ECO_LAYOUT)/route.log $(ECO_LAYOUT)/route_attempt_$$attempt.log; \
	  rm -f $(ECO_LAYOUT)/routed.def; \
	  python3 flow/scripts/eco_nets.py access $(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/route.log \
	    $(ECO_LAYOUT)/access_nets.txt; \
	done
	test -f $(ECO_LAYOUT)/routed.def || { echo "ECO layout: no routed DEF after $(ECO_ATTEMPTS) attempts" >&2; exit 1; }
	grep -E "DRT-0199|ECO route" $(ECO_LAYOUT)/route.log | tail -3
	python3 flow/scripts/eco_nets.py differ $(ECO_LAYOUT)/start.def $(ECO_LAYOUT)/routed.def \
	  $(ECO_LAYOUT)/changed_nets.txt > $(ECO_LAYOUT)/routed_nets.txt
	mv $(ECO_LAYOUT)/routed.def $@

# Final database, netlist, GDS and figures
# The figures come last, so a failing comparison leaves its GDS as
# final.gds.failed for a look, and the target is not taken as built.
$(ECO_FINAL)/inputs.sha256: $(ECO_LAYOUT)/eco.def FORCE
	$(call stamp,$(ECO_LAYOUT)/eco.def $(ECO_START_GDS) flow/scripts/eco_finish.tcl flow/scripts/eco_drc.tcl flow/scripts/eco_compare.py)

$(ECO_FINAL)/final.gds: $(ECO_FINAL)/inputs.sha256
	rm -f $(ECO_FINAL)/final.* $(ECO_FINAL)/$(DESIGN).v $(ECO_FINAL)/klayout.lyt $(ECO_FINAL)/*.rpt $(ECO_FINAL)/eco_figures.txt
	ECO_LAYOUT=$(ECO_LAYOUT) ECO_FINAL=$(ECO_FINAL) ECO_START_GDS=$(ECO_START_GDS) \
	  $(OPENROAD) flow/scripts/eco_finish.tcl 2>&1 | tee $(ECO_LAYOUT)/finish.log || \
	  { if [ -f $@ ]; then mv $@ $@.failed; fi; exit 1; }

eco-layout: $(ECO_FINAL)/final.gds

# eco_connect.tcl must refuse bad copies of the patch: a spare used twice or
# already used in the database, an unknown spare, cell, pin or net, an output
# moved, a move onto a net that no spare drives, a spare's pin moved and a
# connect without its use line.
eco-patch-broken: $(ECO_START)
	OPENROAD="$(OPENROAD)" bash tests/break_eco_patch.sh $(ECO_START) $(ECO_NETLIST_PATCH) $(ECO_BUILD)/broken_patch
