# ASAP7 views for the openroad stages
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/scripts/paths.tcl
set vt_tags {L SL}
set macros {fakeram7_256x32 fakeram7_64x256 fakeram_256x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Slow corner only until the clock tree stage
source $platform/liberty_suppressions.tcl
foreach tag $vt_tags {
  set vt ${tag}VT
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# The reset bounds run through the synchronizers' clear arcs, which OpenSTA skips by default.
sta::set_preset_clr_arcs_enabled 1
