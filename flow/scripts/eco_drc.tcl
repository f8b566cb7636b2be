# Router rules in one area of a DEF
# ECO_DRC_DEF is read with the platform's LEFs, and the violations within
# ECO_DRC_BOX (left bottom right top in database units) go to ECO_DRC_REPORT.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_DRC_DEF)

drt::check_drc -box $::env(ECO_DRC_BOX) -output_file $::env(ECO_DRC_REPORT)
if {![file exists $::env(ECO_DRC_REPORT)]} {
  puts stderr "ECO DRC ERROR: no report written to $::env(ECO_DRC_REPORT)"
  exit 1
}
