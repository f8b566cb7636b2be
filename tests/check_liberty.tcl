# Timing models of oviedo_dss against the flat block, one corner and mode
# openroad runs this file on the flat block, and the same file then runs in
# sta on a wrapper that holds the late and the early model alone.
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set model $::env(CHECK_LIBERTY)
set early_model $::env(CHECK_EARLY_LIBERTY)
set work $::env(CHECK_DIR)

# Tolerance
# The model repeats the flat block's own figures, so the two agree to well
# under a picosecond when it is right. The usual faults move an arc by tens
# of picoseconds: a driving cell counted in (about 25 ps), another corner's
# clock-to-output or stale parasitics. 5 ps lies between the two and stays
# below the 8 ps hold uncertainty.
set tolerance 5.0

# Port paths
# Each port is timed against each clock in turn, with zero port delays and
# the 5 fF load of the committed SDC. The clocks are made asynchronous here,
# so a port path reaches only registers of the clock that its delay names.
# Register to output, input to output and input to register paths are timed
# apart, each entry holding the worst slack of one data edge, or none.
proc measure_paths {channel clock kind side ports ends} {
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach delay {max min} {
        set found [find_timing_paths -${edge}_$side $port {*}$ends -path_delay $delay]
        set slack none
        if {[llength $found]} {
          set slack [format %.2f [get_property [lindex $found 0] slack]]
        }
        puts $channel [list $clock $kind $name $edge $delay $slack]
      }
    }
  }
}

proc measure_ports {path} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks fabric_clk]
  set channel [open $path w]
  foreach clock {core_clk fabric_clk} {
    set_output_delay 0 -clock $clock $outputs
    measure_paths $channel $clock output to $outputs {}
    set_input_delay 0 -clock $clock $inputs
    measure_paths $channel $clock through from $inputs [list -to $outputs]
    unset_output_delay -clock $clock $outputs
    measure_paths $channel $clock input from $inputs {}
    unset_input_delay -clock $clock $inputs
  }
  close $channel
}

proc read_table {path} {
  set table {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 6} {
      error "$path: unparsed line '$line'"
    }
    dict set table [lrange $line 0 4] [lindex $line 5]
  }
  close $channel
  return $table
}

# Models in a wrapper (sta)
# Min paths and hold checks take the early model's arcs, as at the top.
if {[info commands ord::get_db] eq ""} {
  read_liberty -max $model
  read_liberty -min $early_model
  read_verilog $work/wrapper.v
  link_design oviedo_dss_wrapper
  read_sdc constraints/handoff/model_$mode.sdc
  set_load 5 [all_outputs]
  measure_ports $work/model.txt
  exit
}

# Flat block (openroad)
proc check {} {
  global corner mode model work tolerance
  file mkdir $work
  file delete -force $work/flat.txt $work/model.txt
  read_db $::env(VIEW_DB)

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

  # The load goes in before the parasitics, or it is timed without them.
  read_sdc constraints/handoff/model_$mode.sdc
  set_load 5 [all_outputs]
  if {$::env(VIEW_SPEF) eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $::env(VIEW_SPEF)
  }
  measure_ports $work/flat.txt

  # Wrapper with the block's ports, buses as vectors
  set widths {}
  set directions {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set index ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    dict set directions $name [string tolower [$bterm getIoType]]
    if {$index ne ""} {
      set width [expr {[dict exists $widths $name] ? max([dict get $widths $name], $index + 1) : $index + 1}]
      dict set widths $name $width
    }
  }
  set channel [open $work/wrapper.v w]
  puts $channel "module oviedo_dss_wrapper ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
    puts $channel "  $direction $range$name;"
  }
  set connections [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}]
  puts $channel "  oviedo_dss u_slice ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  exec sta -no_init -exit [info script] >@ stdout 2>@ stderr

  # Comparison
  set flat [read_table $work/flat.txt]
  set modelled [read_table $work/model.txt]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $modelled]]} {
    error "the flat block and the model were not timed on the same ports"
  }
  set errors {}
  set compared [dict create max 0 min 0]
  set worst [dict create max 0.0 min 0.0]
  set worst_key [dict create max "" min ""]
  dict for {key slack} $flat {
    set other [dict get $modelled $key]
    if {$slack eq "none" && $other eq "none"} continue
    if {$slack eq "none" || $other eq "none"} {
      lappend errors "[join $key] flat $slack, model $other"
      continue
    }
    set delay [lindex $key 4]
    dict incr compared $delay
    set difference [expr {abs($slack - $other)}]
    if {$difference > [dict get $worst $delay]} {
      dict set worst $delay $difference
      dict set worst_key $delay $key
    }
    if {$difference > $tolerance} {
      lappend errors [format "%s flat %.2f ps, model %.2f ps" [join $key] $slack $other]
    }
  }

  foreach {delay timing} {max late min early} {
    if {![dict get $compared $delay]} {
      error "no $delay port path was timed"
    }
    puts [format "      %s %s %s: %d port slacks compared, worst difference %.2f ps (%s), tolerance %.1f ps" \
      $mode $corner $timing [dict get $compared $delay] [dict get $worst $delay] [join [dict get $worst_key $delay]] $tolerance]
  }
  foreach error [lrange $errors 0 39] {
    puts "FAIL  $error"
  }
  return [llength $errors]
}

if {[catch {check} failures]} {
  puts "LIBERTY CHECK ERROR: $failures"
  puts "LIBERTY CHECK FAIL"
  exit 2
}
if {$failures} {
  puts "      mismatches: $failures"
  puts "LIBERTY CHECK FAIL"
  exit 1
}
puts "LIBERTY CHECK PASS"
