# Reset assertion bounds of oviedo_dss through the reset synchronizers
# openroad runs this file on a final database with its SPEF, for one mode SDC
# and one corner a session.
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc]]

proc fail {message} {
  puts "RESET BOUND CHECK ERROR: $message"
  puts "RESET BOUND CHECK FAIL"
  exit 2
}

# Timing session
# Parasitics, constraints with the tree built, then parasitics again for the
# output load, as in sign-off. The sign-off command leaves the clear arcs out,
# so its sessions stop every bound from a reset port at the synchronizers'
# RESETN pins. This session times through them.
if {[catch {
  read_db $::env(CHECK_DB)
  set platform $::env(FLOW_HOME)/platforms/asap7
  set liberty_dir $platform/lib/NLDM
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach sram {fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
    read_liberty $liberty_dir/$sram.lib
  }
  suppress_message STA 1010
  sta::set_preset_clr_arcs_enabled 1

  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $::env(CHECK_SPEF)
} message]} {
  fail $message
}

# Bounds
# Each reset must reach its two gated stream ports or the AHB outputs that it
# forces, and every register behind its synchronizer. A bound with no
# constrained path fails, because a missing bound or a gate taken off the path
# looks exactly like that.
set bounds {
  {core_rst_n port hit_tready}
  {core_rst_n port seed_tvalid}
  {core_rst_n registers u_core_reset.rst_out*}
  {fabric_rst_n port ahb_hreadyout}
  {fabric_rst_n port ahb_hresp}
  {fabric_rst_n registers u_fabric_reset.rst_out*}
}

# Cells on a path, counted by their output pins
proc path_cells {path} {
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  return $cells
}

# Worst path of one bound: its figures, or nothing where no path exists
proc measure {reset kind target} {
  if {$kind eq "port"} {
    set label "$reset to $target"
    set paths [find_timing_paths -from [get_ports $reset] -to [get_ports $target] -path_delay max]
  } else {
    # The tie cells of its SETN pin take the flip-flop's name too.
    set synchronizer [get_cells $target -filter "ref_name =~ DFFASRHQN*"]
    if {[llength $synchronizer] != 1} {
      error "[llength $synchronizer] cells match $target"
    }
    set output [get_pins -of_objects $synchronizer -filter "direction == output"]
    set label "$reset through [get_full_name $synchronizer]"
    set paths {}
    foreach path [find_timing_paths -from [get_ports $reset] -through $output -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {![llength [get_ports -quiet [get_full_name [get_property $path endpoint]]]]} {
        lappend paths $path
      }
    }
  }
  if {![llength $paths]} {
    return [list $label]
  }

  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set slack [get_property $worst slack]
  set arrival [get_property [lindex [get_property $worst points] end] arrival]
  return [list $label [llength $paths] $slack [get_full_name [get_property $worst endpoint]] \
    $arrival [expr {$arrival + $slack}] [path_cells $worst]]
}

set failures 0
foreach bound $bounds {
  if {[catch {measure {*}$bound} result]} {
    fail "[join $bound]: $result"
  }
  lassign $result label count slack endpoint arrival required cells
  if {$count eq ""} {
    puts "FAIL  $mode $corner $label: no path"
    incr failures
    continue
  }
  set line [format "%s %s %s: %d endpoints, worst slack %.2f ps at %s (arrival %.2f ps, required %.2f ps, %d cells)" \
    $mode $corner $label $count $slack $endpoint $arrival $required $cells]
  if {$slack < 0} {
    puts "FAIL  $line"
    incr failures
  } else {
    puts "      $line"
  }
}

if {$failures} {
  puts "RESET BOUND CHECK FAIL"
  exit 1
}
puts "RESET BOUND CHECK PASS"
