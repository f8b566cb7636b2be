# Timing models of oviedo_dss against the flat block, one corner and mode
# openroad runs this file on the flat block, and the same file then runs in
# sta on a wrapper that holds the late and the early model alone.
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set model $::env(CHECK_LIBERTY)
set early_model $::env(CHECK_EARLY_LIBERTY)
set work $::env(CHECK_DIR)
set loads $::env(CHECK_LOADS)

# Tolerance
# The model repeats the flat block's own figures, so the two agree to well
# under a picosecond at the 5 fF of the SDC when it is right, and to about
# 2 ps at higher loads, which fall between the index points of its tables. The usual faults move an arc by tens
# of picoseconds: a driving cell counted in (about 25 ps), another corner's
# clock-to-output or stale parasitics. 5 ps lies between the two and stays
# below the 8 ps hold uncertainty.
set tolerance 5.0

# Port paths
# Each port is timed against each clock in turn, with zero port delays. The
# clocks are made asynchronous here, so a port path reaches only registers of
# the clock that its delay names. Register to output, input to output and
# input to register paths are timed apart, each entry holding the worst slack
# of one data edge, or none.
# find_timing_paths lists its paths path group by path group, so the worst
# slack of a port whose paths end in more than one group (fabric_rst_n reaches
# the recovery checks of its synchronizer, in the asynchronous group, and the
# AHB capture's data input, in the clock's group) is first only when sorted
# by slack. The model has a single arc for each edge, the worst of all groups.
proc measure_paths {channel clock kind side ports ends load} {
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach delay {max min} {
        set found [find_timing_paths -${edge}_$side $port {*}$ends -path_delay $delay -sort_by_slack]
        set slack none
        if {[llength $found]} {
          set slack [format %.2f [get_property [lindex $found 0] slack]]
        }
        puts $channel [list $clock $kind $name $edge $delay ${load}fF $slack]
      }
    }
  }
}

# Output loads
# The output tables are timed at every load in CHECK_LOADS, the first being
# the 5 fF of the committed SDC. Input to register paths don't see the load,
# so they are timed at the first one only. On the flat block the parasitics
# are read again after each load, or the new load is timed without them.
proc measure_ports {path} {
  global loads
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks fabric_clk]
  set channel [open $path w]
  foreach load $loads {
    set_load $load $outputs
    annotate
    foreach clock {core_clk fabric_clk} {
      set_output_delay 0 -clock $clock $outputs
      measure_paths $channel $clock output to $outputs {} $load
      set_input_delay 0 -clock $clock $inputs
      measure_paths $channel $clock through from $inputs [list -to $outputs] $load
      unset_output_delay -clock $clock $outputs
      if {$load eq [lindex $loads 0]} {
        measure_paths $channel $clock input from $inputs {} $load
      }
      unset_input_delay -clock $clock $inputs
    }
  }
  close $channel
}

proc read_table {path} {
  set table {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 7} {
      error "$path: unparsed line '$line'"
    }
    dict set table [lrange $line 0 5] [lindex $line 6]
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
  read_sdc $::env(CHECK_MODEL_SDC)
  proc annotate {} {}
  measure_ports $work/model.txt
  exit
}

# Flat block (openroad)
proc check {} {
  global corner mode model work tolerance loads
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

  read_sdc $::env(CHECK_MODEL_SDC)
  if {$::env(VIEW_SPEF) eq "placement"} {
    source $platform/setRC.tcl
    proc annotate {} {
      estimate_parasitics -placement
    }
  } else {
    proc annotate {} {
      read_spef $::env(VIEW_SPEF)
    }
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
  # At every load the late model is held to the flat block on max paths and
  # the early model on min paths, in both directions. A late model faster than
  # the block or an early one slower is optimistic at the top.
  set flat [read_table $work/flat.txt]
  set modelled [read_table $work/model.txt]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $modelled]]} {
    error "the flat block and the model were not timed on the same ports"
  }
  foreach load $loads {
    dict set compared ${load}fF 0
    foreach delay {max min} {
      dict set worst ${load}fF $delay 0.0
      dict set worst_key ${load}fF $delay ""
    }
  }
  set largest 0.0
  set errors {}
  dict for {key slack} $flat {
    set other [dict get $modelled $key]
    if {$slack eq "none" && $other eq "none"} continue
    if {$slack eq "none" || $other eq "none"} {
      lappend errors "[join $key] flat $slack, model $other"
      continue
    }
    lassign $key clock kind name edge delay load

    # Model minus block, as a delay: positive where the model is slower
    set difference [expr {$delay eq "max" ? $slack - $other : $other - $slack}]
    dict incr compared $load
    set current [dict get $worst $load $delay]
    set further [expr {$delay eq "max" ? $difference < $current : $difference > $current}]
    if {$further || [dict get $worst_key $load $delay] eq ""} {
      dict set worst $load $delay $difference
      dict set worst_key $load $delay $key
    }
    set largest [expr {max($largest, abs($difference))}]
    if {abs($difference) > $tolerance} {
      set model_name [expr {$delay eq "max" ? "late" : "early"}]
      set side [expr {($difference < 0) == ($delay eq "max") ? "optimistic" : "pessimistic"}]
      lappend errors [format "%s flat %.2f ps, model %.2f ps, %s model %.2f ps %s" \
        [join $key] $slack $other $model_name [expr {abs($difference)}] $side]
    }
  }

  foreach load $loads {
    if {![dict get $compared ${load}fF]} {
      error "no port path was timed at $load fF"
    }
    puts [format "      %s %s at %s fF: %d port slacks compared, late minus block %+.2f ps (%s), early minus block %+.2f ps (%s)" \
      $mode $corner $load [dict get $compared ${load}fF] \
      [dict get $worst ${load}fF max] [join [dict get $worst_key ${load}fF max]] \
      [dict get $worst ${load}fF min] [join [dict get $worst_key ${load}fF min]]]
  }
  puts [format "      %s %s largest difference %.2f ps, tolerance %.1f ps" $mode $corner $largest $tolerance]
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
