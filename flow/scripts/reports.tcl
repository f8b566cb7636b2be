# Stage reports shared by the clock tree and routing stages

proc report_corners {} {
  foreach corner $::corners {
    set line [format "$::mode %-3s" $corner]
    foreach {check path_delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $path_delay -scenes $corner -sort_by_slack -group_path_count 1]
      set slack [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : "none"}]
      append line [format "  $check WNS %8.1f ps" $slack]
    }
    puts $line
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# Worst paths at every corner, setup and hold
proc report_corner_paths {reports prefix} {
  foreach name $::corners {
    report_checks -path_delay max -scenes $name -group_path_count 5 \
      -fields {slew cap fanout} -digits 1 > $reports/${prefix}setup_${::mode}_$name.rpt
    report_checks -path_delay min -scenes $name -group_path_count 5 \
      -fields {slew cap fanout} -digits 1 > $reports/${prefix}hold_${::mode}_$name.rpt
  }
}

# Registers whose data comes from or goes to a port, as a dict of instance
# names. scan_en and the resets are left out: the functional mode holds the
# first and bounds the others by set_max_delay.
proc port_registers {} {
  set inputs [get_ports {hit_tvalid hit_tdata* hit_tlast ahb_h* scan_in*} -filter "direction == input"]
  set outputs [get_ports {hit_tready seed_* ahb_h* scan_out*} -filter "direction == output"]
  set names {}
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    lappend names [get_full_name $cell]
  }
  foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
    lappend names [get_full_name $cell]
  }
  set found {}
  foreach name $names {
    dict set found $name 1
  }
  return $found
}

# Latency, skew and slew at the register clock pins, the SRAMs left out as
# signoff leaves them out, and the worst port register against the mean.
proc report_clock_tree {} {
  set at_ports [port_registers]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [list $time [sta::get_full_name $pin]]
      }
    }
    set bar [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
    dict for {corner entries} $times {
      set values [lmap entry $entries {lindex $entry 0}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set worst 0.0
      set worst_pin ""
      foreach entry $entries {
        lassign $entry time pin
        if {![dict exists $at_ports [string range $pin 0 [string last / $pin]-1]]} continue
        set off [expr {abs($time - $mean) * 1e12}]
        if {$off > $worst} {
          set worst $off
          set worst_pin $pin
        }
      }
      puts [format "%-10s %-5s %5d sinks  latency mean %6.1f min %6.1f max %6.1f  skew %5.1f ps  port registers within %5.1f of %5.1f ps (%s)" \
        $clock $corner [llength $values] [expr {$mean * 1e12}] \
        [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
        [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) * 1e12}] \
        $worst $bar $worst_pin]
    }
  }

  set worst_slew 0.0
  set slow_pins 0
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > 60.0} {
      incr slow_pins
    }
  }
  puts [format "Clock pin slew: worst %.1f ps at %s, %d pins over 60 ps (slowest corner)" $worst_slew $worst_pin $slow_pins]
}

# Stage summary of the session's mode: slack at every corner, the trees,
# area, cells, electrical misses and the worst paths
proc report_stage {reports {prefix ""}} {
  sta::redirect_file_begin $reports/${prefix}${::mode}_summary.rpt
  report_corners
  report_clock_tree
  report_clock_skew -setup
  report_clock_skew -hold
  report_design_area
  report_cell_usage
  sta::redirect_file_end
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${prefix}${::mode}_electrical.rpt
  report_corner_paths $reports $prefix
}
