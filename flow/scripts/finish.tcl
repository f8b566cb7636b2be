# Fill, final database, netlist and GDS of oviedo_dss
source flow/scripts/paths.tcl
set eco [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "$flow_build/eco"}]
read_db $eco/oviedo_dss.odb

# KLayout is given whole paths, with the build link resolved, so that the
# relative LEF paths below count from the real folder.
set final [file normalize $flow_build/final]
set platform $::env(FLOW_HOME)/platforms/asap7

# Filler cells
# Plain fillers only, in both flavours, since the placer matches each gap to
# its neighbours' threshold voltage. Decap cells carry metal that can break
# spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Supplies of every cell, the fillers and the repair buffers too
global_connect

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
file copy -force $eco/oviedo_dss.spef $final/oviedo_dss.spef

# GDS
# KLayout reads the DEF with the LEFs named in a technology file made from the
# platform's template. Their paths count from the DEF's folder, and a LEF not
# found costs the signal vias with only a warning. The fakeram macros have no
# GDS in the platform, so they stay as empty cells.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_256x32.lef \
  $platform/lef/fakeram7_64x256.lef \
  $platform/lef/fakeram_256x64.lef]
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
