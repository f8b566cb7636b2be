# Functional timing repair of oviedo_dss after the clock tree
source flow/scripts/paths.tcl
read_db $flow_build/cts/tree.odb
source flow/scripts/corners.tcl
source flow/scripts/reports.tcl

set reports $flow_build/cts/reports
file mkdir $reports

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# Propagated clocks
# The SDC is read again, so that the port delays count from the registers'
# mean arrival on the built tree.
set ::clock_tree_built 1
read_sdc $flow_constraints/func.sdc
estimate_parasitics -placement

sta::redirect_file_begin $reports/tree.rpt
report_clock_tree
report_clock_skew -setup
report_clock_skew -hold
report_corners
sta::redirect_file_end

# Setup and hold at SS, TT and FF
# The shift mode is repaired next, in a session of its own. Hold is repaired
# with 5 ps over the SDC's uncertainty. A 10 ps margin took 5,969 hold buffers
# here against a 59.9 ps skew at SS, and global route and the ECO stage repair
# hold again on better parasitics.
repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Legalization
detailed_placement
check_placement -verbose

# Reports at every corner
estimate_parasitics -placement
report_stage $reports

write_db $flow_build/cts/func.odb
