# Repair at one corner on the routed oviedo_dss
# Sign-off times each corner in a session of its own. There a path can read
# a few ps worse than in the flow's sessions, which load SS, TT and FF
# together: the window table's address at FF (hold -1.8 ps against +3.0 ps)
# and the hit_tdata inputs at SS (setup -2.0 ps against +9.9 ps). With
# ECO_CHECK setup, endpoints below ECO_MARGIN (ps) at ECO_CORNER are repaired
# by threshold swaps and upsizing alone, since the resizer's other moves stop
# a session on a routed database (RSZ-0074). With ECO_CHECK hold, every
# functional endpoint below the margin gets one BUFx2 in front of its pin.
# Only new and resized cells are legalized, and only the nets on them are
# routed again.
source flow/scripts/paths.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM
set corner $::env(ECO_CORNER)
set check $::env(ECO_CHECK)
set output $::env(ECO_OUTPUT)
set output_spef [file rootname $output].spef
set reports [file dirname $output]/reports
file mkdir $reports

source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
  read_liberty $liberty_dir/$macro.lib
}
sta::set_preset_clr_arcs_enabled 1

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Parasitics before the constraints, as in sign-off
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $flow_constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set path_delay [expr {$check eq "setup" ? "max" : "min"}]
report_checks -path_delay $path_delay -group_path_count 5 -format end > $reports/${check}_${corner}_before.rpt
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
if {$check eq "setup"} {
  repair_timing -setup -setup_margin $::env(ECO_MARGIN) -sequence "vt_swap,sizeup" -verbose
} else {
  # One delay for each endpoint below the margin
  set index 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(ECO_MARGIN)] {
    set pin [get_property $path_end endpoint]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    lassign [$db_pin getAvgXY] found x y
    set inst [$db_pin getInst]
    lassign [$inst getLocation] inst_x inst_y
    # A macro's pins lie on its west edge, so the delay goes just outside it.
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set x [expr {$inst_x - 2 * $dbu}]
    }
    set name hold_fix$index
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
    puts [format "Hold at %s: %s %.1f ps, delay %s" $corner [get_full_name $pin] \
      [get_property $path_end slack] $name]
    incr index
  }
  puts "Hold at $corner: $index delays"
}

# Legalization of the new and resized cells only
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every net on a new, resized or moved cell is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/${check}_congestion.rpt
global_connect
if {[dict size $touched]} {
  detailed_route -output_drc $reports/${check}_route_drc.rpt -drc_report_iter_step 10 -verbose 1
  write_db $output
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output_spef
} else {
  write_db $output
  file copy -force $::env(ECO_SPEF) $output_spef
}

read_spef $output_spef
report_checks -path_delay $path_delay -group_path_count 5 -format end > $reports/${check}_${corner}_after.rpt
puts [format "%s at %s after the repair: worst %.1f ps" $check $corner [expr {[sta::worst_slack_cmd $path_delay] * 1e12}]]
