# SS, TT and FF corners for the stages after placement
# Each session times one mode, because the installed OpenSTA puts a second
# read_sdc -mode into whichever mode was read last, and a mode whose SDC is
# read before its scenes exist gets no tree-based port budgets. The mode comes
# from FLOW_MODE (func by default), and a stage repairs the modes in turn.
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set corners {SS TT FF}

source $platform/liberty_suppressions.tcl
define_corners {*}$corners

# The SRAMs have a typical view only, which serves every corner under the
# SDC's derate.
foreach process $corners {
  foreach vt {LVT SLVT} {
    read_liberty -corner $process $liberty_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $process $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $process $liberty_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $process $liberty_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $process $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
    read_liberty -corner $process $liberty_dir/$macro.lib
  }
}

# The reset bounds run through the synchronizers' clear arcs, which OpenSTA skips by default.
sta::set_preset_clr_arcs_enabled 1
