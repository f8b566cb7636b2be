# Slow and fast corners for the stages after placement
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM

source $platform/liberty_suppressions.tcl
define_corners slow fast

# The SRAMs have a typical view only, which serves both corners under the
# SDC's derate.
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
    read_liberty -corner $corner $liberty_dir/$macro.lib
  }
}
