# Metal-only ECO on the routed final database of oviedo_dss

ECO_BUILD ?= build/$(DESIGN)_eco
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_FINAL := $(ECO_BUILD)/final
ECO_START ?= $(BUILD)/final/final.odb
ECO_START_GDS ?= $(BUILD)/final/final.gds
ECO_NETLIST_PATCH ?= eco/counter_clear.eco
ECO_SCRIPTS := flow/scripts/eco_connect.tcl flow/scripts/eco_splice.py flow/scripts/eco_route.tcl
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_256x32.lef fakeram7_64x256.lef fakeram_256x64.lef)

# The detailed router's result depends on its thread count, so it runs on 8
# threads whatever THREADS is. OPENROAD is expanded when the Makefile is read,
# so a target-specific THREADS would not reach it.
ECO_ROUTER := openroad -no_init -exit -threads 8

.PHONY: eco-layout eco-patch-broken

# The start database comes with the finish stage's GDS.
$(BUILD)/final/final.odb: $(BUILD)/final/final.gds

# Patch, routing of the changed nets with every other wire held, and splice
$(ECO_LAYOUT)/inputs.sha256: $(ECO_START) $(ECO_NETLIST_PATCH) FORCE
	$(call stamp,$(ECO_START) $(ECO_NETLIST_PATCH) $(ECO_SCRIPTS))

$(ECO_LAYOUT)/eco.def: $(ECO_LAYOUT)/inputs.sha256
	rm -rf $(ECO_LAYOUT)/*.def $(ECO_LAYOUT)/*.txt $(ECO_LAYOUT)/reports
	rm -f $(addprefix $(ECO_LAYOUT)/,connect.log held.log route.log splice.log)
	ECO_START=$(ECO_START) ECO_NETLIST_PATCH=$(ECO_NETLIST_PATCH) ECO_DEF=$(ECO_LAYOUT)/patched.def \
	  $(OPENROAD) flow/scripts/eco_connect.tcl 2>&1 | tee $(ECO_LAYOUT)/connect.log
	python3 flow/scripts/eco_splice.py held $(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/changed_nets.txt \
	  $(ECO_LAYOUT)/held.def $(ECO_LEFS) 2>&1 | tee $(ECO_LAYOUT)/held.log
	ECO_HELD_DEF=$(ECO_LAYOUT)/held.def ECO_ROUTED_DEF=$(ECO_LAYOUT)/routed.def ECO_REPORTS=$(ECO_LAYOUT)/reports \
	  $(ECO_ROUTER) flow/scripts/eco_route.tcl 2>&1 | tee $(ECO_LAYOUT)/route.log
	python3 flow/scripts/eco_splice.py splice $(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/routed.def \
	  $(ECO_LAYOUT)/changed_nets.txt $@.new 2>&1 | tee $(ECO_LAYOUT)/splice.log
	mv $@.new $@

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
