# Hand-off views of oviedo_dss: abstract LEF, and Liberty for one corner
# The corner comes from VIEW_CORNER (SS, TT or FF). Each corner runs in a
# session of its own, because with several corners loaded the fast view
# takes the slow clock-to-output times.
set platform $::env(FLOW_HOME)/platforms/asap7
set process $::env(VIEW_CORNER)
set views build/oviedo_dss/views
file mkdir $views

read_db build/oviedo_dss/final/final.odb
source $platform/liberty_suppressions.tcl
set liberty_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
  read_liberty $liberty_dir/$macro.lib
}


# Clocks only: a driving cell on the clock ports would be counted into every
# arc of the model, so the functional SDC is not read here.
create_clock -name core_clk -period 833.3 [get_ports core_clk]
create_clock -name fabric_clk -period 3333 [get_ports fabric_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
read_spef build/oviedo_dss/route/oviedo_dss.spef

write_timing_model -library_name oviedo_dss_$process -cell_name oviedo_dss $views/oviedo_dss_$process.lib

if {$process eq "TT"} {
  # The reserved M7 bands carry no wiring, so the abstract leaves them open.
  write_abstract_lef $views/oviedo_dss.lef
  write_verilog $views/oviedo_dss.v
  file copy -force build/oviedo_dss/route/oviedo_dss.spef $views/oviedo_dss.spef
  file copy -force build/oviedo_dss/final/final.gds $views/oviedo_dss.gds
  foreach mode {func shift} {
    file copy -force constraints/$mode.sdc $views/oviedo_dss_$mode.sdc
  }
}
