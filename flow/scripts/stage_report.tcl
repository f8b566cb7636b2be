# Timing of one mode on a stage's database, for the stage records
# STAGE_ODB names the database and STAGE_REPORTS the folder. With STAGE_SPEF
# the parasitics are extracted ones, else placement estimates.
source flow/scripts/paths.tcl
read_db $::env(STAGE_ODB)
source flow/scripts/corners.tcl
source flow/scripts/reports.tcl

set reports $::env(STAGE_REPORTS)
file mkdir $reports

set ::clock_tree_built 1
read_sdc $flow_constraints/$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(STAGE_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(STAGE_SPEF)
  }
} else {
  estimate_parasitics -placement
}

report_stage $reports
