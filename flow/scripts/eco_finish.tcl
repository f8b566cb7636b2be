# Final database, netlist, GDS and figures of the metal-only ECO
# The database is built from the spliced DEF of the layout stage. Fill stays
# as the start placed it, since no cell moves.
set layout [expr {[info exists ::env(ECO_LAYOUT)] ? $::env(ECO_LAYOUT) : "build/oviedo_dss_eco/layout"}]
set final [file normalize [expr {[info exists ::env(ECO_FINAL)] ? $::env(ECO_FINAL) : "build/oviedo_dss_eco/final"}]]
set start_gds [expr {[info exists ::env(ECO_START_GDS)] ? $::env(ECO_START_GDS) : "build/oviedo_dss/final/final.gds"}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $final

set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_256x32.lef \
  $platform/lef/fakeram7_64x256.lef \
  $platform/lef/fakeram_256x64.lef]
foreach lef $lefs {
  read_lef $lef
}
read_def $layout/eco.def
set block [ord::get_db_block]

# The DEF carries no routing layers, so the database gets the flow's, as the
# start has them.
set_routing_layers -signal M2-M7 -clock M4-M7

# dont_touch as in the start
set channel [open $layout/dont_touch.txt]
set marked 0
while {[gets $channel line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    puts stderr "ECO FINISH ERROR: $kind $name of dont_touch.txt is not in the database"
    exit 1
  }
  $object setDoNotTouch 1
  incr marked
}
close $channel
puts "dont_touch set again on $marked objects"

check_placement -verbose
write_db $final/final.odb

# Netlist without taps and fillers
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final/oviedo_dss.v
write_def $final/final.def

# GDS
# As in the finish stage, the technology file lists the LEFs relative to the
# DEF's folder, and a LEF not found costs the signal vias with only a warning.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $final/klayout.lyt \
  --lef-files {*}$lefs \
  --reference-dir $final >@ stdout 2>@ stderr

set cell_gds [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=oviedo_dss \
  -rd in_def=$final/final.def \
  -rd in_files=[join $cell_gds] \
  -rd seal_file= \
  -rd out_file=$final/final.gds \
  -rd tech_file=$final/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Final counts
sta::redirect_file_begin $final/summary.rpt
report_design_area
report_cell_usage
sta::redirect_file_end

# Router rules around the routed nets, in the start and now
# The area of every net whose wiring changed is checked again in a session of
# its own making, and the start in the same area, because only new
# violations count against the ECO.
set area {}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set channel [open $layout/routed_nets.txt]
while {[gets $channel name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![llength $area]} {
        set area $corners
      } else {
        lassign $area left bottom right top
        set area [list [expr {min($left, [lindex $corners 0])}] [expr {min($bottom, [lindex $corners 1])}] \
          [expr {max($right, [lindex $corners 2])}] [expr {max($top, [lindex $corners 3])}]]
      }
    }
  }
}
close $channel
if {![llength $area]} {
  puts stderr "ECO FINISH ERROR: no routed net has wiring"
  exit 1
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
lassign $area left bottom right top
set area [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
drt::check_drc -box $area -output_file $final/eco_drc.rpt
exec env ECO_DRC_DEF=$layout/start.def ECO_DRC_BOX=$area ECO_DRC_REPORT=$final/start_drc.rpt \
  openroad -no_init -exit -threads [ord::thread_count] flow/scripts/eco_drc.tcl > $final/start_drc.log 2>@ stderr
if {![file exists $final/start_drc.rpt]} {
  puts stderr "ECO FINISH ERROR: the router check of the start wrote no report (see $final/start_drc.log)"
  exit 1
}

# The ASAP7 technology LEF states no antenna rules, so this count shows only
# that the check ran.
set antenna_violations [check_antennas -report_file $final/antenna.rpt]

# Start and final compared
if {![info exists ::env(PYTHON_EXE)]} {
  puts stderr "ECO FINISH ERROR: PYTHON_EXE is not set, so the GDS cannot be compared"
  exit 1
}
set status [catch {
  exec $::env(PYTHON_EXE) flow/scripts/eco_compare.py \
    --start-def $layout/start.def \
    --final-def $final/final.def \
    --changed $layout/routed_nets.txt \
    --patch-nets $layout/changed_nets.txt \
    --start-gds $start_gds \
    --final-gds $final/final.gds \
    --lyt $final/klayout.lyt \
    --route-drc $layout/reports/route_drc.rpt \
    --route-log $layout/route.log \
    --area-drc $final/eco_drc.rpt \
    --start-area-drc $final/start_drc.rpt \
    --antenna-violations $antenna_violations \
    --output $final/eco_figures.txt >@ stdout 2>@ stderr
}]
if {$status} {
  puts stderr "ECO FINISH ERROR: the figures in $final/eco_figures.txt fail"
  exit 1
}

# Parasitics for the hand-off views, extracted as in the ECO stage
# Extraction comes last because it drops the router's patches from the wires
# in memory, and every view above must see them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/oviedo_dss.spef
