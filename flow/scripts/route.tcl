# Global and detailed routing of oviedo_dss
read_db build/oviedo_dss/cts/oviedo_dss.odb
source flow/scripts/corners.tcl
source flow/scripts/reports.tcl

set reports build/oviedo_dss/route/reports
file mkdir $reports

# Constraints and parasitics
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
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
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt

estimate_parasitics -global_routing
sta::redirect_file_begin $reports/global_route.rpt
report_corners
report_clock_tree
report_design_area
sta::redirect_file_end
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/global_route_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/global_route_hold_$corner.rpt
}
write_guides build/oviedo_dss/route/route.guide
write_db build/oviedo_dss/route/global_route.odb

# Antennas
# The ASAP7 technology LEF states no antenna rules, so the check has nothing to
# measure and the platform has no diode to repair with. It runs to show that.
check_antennas -report_file $reports/antenna.rpt

# M4 tracks on the SRAM pins
# The fakeram pins are 24 nm squares on M4 at a 48 nm pitch, and the
# floorplan's macro rows put them 15 to 27 nm off the M4 tracks. The detailed
# router then found no path to the north SRAMs' pins (DRT-0255). Each macro
# gets a track pattern of its own through the centres of its pins.
set block [ord::get_db_block]
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    $m4_tracks addGridPatternY [expr {[$box yMin] + 12}] [expr {[$box getDY] / 48}] 48
  }
}

# Detailed route
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

check_antennas -report_file $reports/antenna_routed.rpt

# The extraction below drops the router's patches, so the database is written first.
write_db build/oviedo_dss/route/oviedo_dss.odb

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/oviedo_dss/route/oviedo_dss.spef
read_spef -corner slow build/oviedo_dss/route/oviedo_dss.spef
read_spef -corner fast build/oviedo_dss/route/oviedo_dss.spef

sta::redirect_file_begin $reports/summary.rpt
report_corners
report_clock_tree
report_clock_skew -setup
report_clock_skew -hold
report_design_area
report_cell_usage
sta::redirect_file_end
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/hold_$corner.rpt
}
