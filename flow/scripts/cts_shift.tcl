# Shift-mode timing repair of oviedo_dss after the clock tree
source flow/scripts/paths.tcl
read_db $flow_build/cts/func.odb
set ::env(FLOW_MODE) shift
source flow/scripts/corners.tcl
source flow/scripts/reports.tcl

set reports $flow_build/cts/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $flow_constraints/shift.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

sta::redirect_file_begin $reports/shift_before_repair.rpt
report_corners
sta::redirect_file_end

# Hold on the scan paths
# The chains and scan_en are timed only in this mode, with the port budgets
# of the shift clock, and the functional paths again at the shift period.
# The margin is the functional mode's.
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $reports

write_db $flow_build/cts/oviedo_dss.odb
