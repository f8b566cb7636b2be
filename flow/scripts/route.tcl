# Global and detailed routing of oviedo_dss
source flow/scripts/paths.tcl
read_db $flow_build/cts/oviedo_dss.odb
source flow/scripts/corners.tcl
source flow/scripts/reports.tcl

set reports $flow_build/route/reports
file mkdir $reports

# Constraints and parasitics
# The functional mode is repaired here. The shift mode is timed after
# routing and repaired in the ECO stage.
set ::clock_tree_built 1
read_sdc $flow_constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# Routing layers
# Signals stay on M2 to M7, with M1 for pin access only. M8 and M9 carry the
# supply mesh alone. The reserved M7 bands are routing obstructions from the
# floorplan, which both routers keep clear.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
# Without -allow_congestion the router stops with GRT-0116 on any overflow,
# so nothing goes on to detailed routing unless the overflow is zero.
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
sta::redirect_file_begin $reports/global_route_before_repair.rpt
report_corners
sta::redirect_file_end

global_route -start_incremental
# A slew margin here, because extraction put 27 pins on placement's
# high-fanout nets up to 6 ps over the 320 ps limit that this estimate passed.
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt

estimate_parasitics -global_routing
report_stage $reports global_route_
write_guides $flow_build/route/route.guide
write_db $flow_build/route/global_route.odb

# Antennas
# The ASAP7 technology LEF states no antenna rules, so the check has nothing to
# measure and the platform has no diode to repair with. It runs to show that.
check_antennas -report_file $reports/antenna.rpt

# Detailed route
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

check_antennas -report_file $reports/antenna_routed.rpt

# The extraction below drops the router's patches, so the database is written first.
write_db $flow_build/route/oviedo_dss.odb

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/route/oviedo_dss.spef
foreach corner $corners {
  read_spef -corner $corner $flow_build/route/oviedo_dss.spef
}

report_stage $reports
