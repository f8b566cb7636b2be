# Routing of the ECO's changed nets, every other wire held
# ECO_HELD_DEF is the patched DEF in which every other net is special, with its
# wires as special wiring (eco_splice.py held). ECO_ROUTED_DEF is written.
# The session starts from the DEF rather than the final .odb, which has been
# seen to crash the router in this use.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_HELD_DEF)

set reports $::env(ECO_REPORTS)
file mkdir $reports

# Nets to route
set block [ord::get_db_block]
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend routed [$net getName]
  }
}
puts "ECO route: [llength $routed] nets to route, [expr {[llength [$block getNets]] - [llength $routed]}] held"
if {![llength $routed]} {
  puts stderr "ECO route: no net left to route in $::env(ECO_HELD_DEF)"
  exit 1
}

# Routing layers
# The changed nets stay below M7, so that the reserved M7 bands, the M7
# routing and the M8 and M9 supply mesh keep every shape.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

global_route -congestion_report_file $reports/congestion.rpt -verbose

# The router checks no corner spacing between the new wires and the held
# special wiring. The final stage checks the area again with regular nets.
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

check_antennas -report_file $reports/antenna.rpt

write_def $::env(ECO_ROUTED_DEF)
