# Hand-off constraints of oviedo_dss with the clock arrivals as numbers
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set ports $::env(VIEW_HANDOFF_DIR)/${mode}_ports.sdc
set internal $::env(VIEW_HANDOFF_DIR)/${mode}_internal.sdc
file mkdir $views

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
suppress_message STA 1010

# The bound from core_rst_n reaches hit_tready and seed_tvalid only through
# the reset synchronizer's clear arc, and without it gets no numbered copy to
# them. OpenSTA times such arcs only when asked.
sta::set_preset_clr_arcs_enabled 1

# Parasitics before the constraints
# at_mean_arrival picks its register from the timing at the moment the SDC
# is read, so the parasitics go in first, as in sign-off. They are read again
# after the SDC, whose output load is timed wrongly until then.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

# Commands of an SDC file, each with the comments and blank lines above it
proc sdc_chunks {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set chunks {}
  set command ""
  foreach line $lines {
    append command $line "\n"
    if {![info complete $command]} continue
    set text [string trimright $command "\n"]
    set command ""
    set trimmed [string trim $text]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      lappend chunks [list comment $text]
    } else {
      lappend chunks [list command $text]
    }
  }
  return $chunks
}

proc global_value {word} {
  return [uplevel #0 [list subst $word]]
}

proc arrival {pin delay} {
  return [get_property $pin arrival_${delay}_rise]
}

# Port constraints
# Each command runs as read_sdc would run it, and its text is kept, changed
# or dropped for the numbered copy.
set references {}
set numbered_outputs {}
set port_chunks {}
foreach chunk [sdc_chunks $ports] {
  lassign $chunk kind text
  set trimmed [string trim $text]
  if {$kind eq "comment"} {
    lappend port_chunks $chunk
    continue
  }
  if {$trimmed eq "source /opt/signoff/sdc.tcl"} {
    uplevel #0 $text
    continue
  }
  if {[regexp {^source\s} $trimmed]} {
    error "$ports: only the sign-off command's sdc.tcl may be sourced, not '$trimmed'"
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed -> variable clock]} {
    set words [uplevel #0 $text]
    if {[lsearch -exact $words -reference_pin] < 0} {
      error "at_mean_arrival $clock gave no reference register: '$words'"
    }
    dict set references $variable [list $clock [lindex $words end]]
    lappend port_chunks [list reference $variable]
    continue
  }
  if {[regexp {mean_clock_arrival|at_mean_arrival} $trimmed]} {
    error "$ports: unexpected use of the sign-off command's procs in '$trimmed'"
  }
  if {[regexp {\{\*\}\$(\w+)} $trimmed -> variable]} {
    if {![dict exists $references $variable]} {
      error "$ports: \$$variable in '$trimmed' is not a mean arrival"
    }
    if {![regexp {^set_(input|output)_delay\s} $trimmed -> direction]} {
      error "$ports: mean arrival outside a port delay in '$trimmed'"
    }
    if {![regexp {\s-(max|min)\s+(\S+)\s+(.+?)(\s+-add_delay)?$} $trimmed -> delay value objects]} {
      error "$ports: port delay without -max or -min in '$trimmed'"
    }
    set clock [lindex [dict get $references $variable] 0]
    if {$direction eq "output" && $delay eq "max"} {
      foreach port [global_value $objects] {
        dict set numbered_outputs [get_full_name $port] $clock
      }
    }
    lappend port_chunks [list delay $text $variable $direction $delay $value [global_value $value]]
    uplevel #0 $text
    continue
  }
  lappend port_chunks $chunk
  uplevel #0 $text
}
if {![dict size $references]} {
  error "$ports calls no at_mean_arrival"
}

# Exceptions inside the block
# A bound with -ignore_clock_latency leaves out the arrival at the reference
# register of an output delay, but not the same arrival once it is a number.
# Every such bound that reaches a numbered output gets a copy to those
# outputs, shorter by the late arrival of their clock, unless a bound from the
# same start names them. A bound that names exactly such outputs is shortened
# in place.
set internal_chunks {}
set bounds {}
set named {}
foreach chunk [sdc_chunks $internal] {
  lassign $chunk kind text
  lappend internal_chunks $chunk
  if {$kind eq "comment"} continue
  set trimmed [string trim $text]
  if {[regexp {at_mean_arrival|mean_clock_arrival|^source\s} $trimmed]} {
    error "$internal: '$trimmed' is not expected here"
  }
  uplevel #0 $text
  if {![regexp {^set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+(\[[^\]]+\])(?:\s+-to\s+(\[[^\]]+\]))?$} \
    $trimmed -> bound from to]} {
    if {[regexp -- {-ignore_clock_latency} $trimmed]} {
      error "$internal: unparsed bound '$trimmed'"
    }
    continue
  }
  set index [expr {[llength $internal_chunks] - 1}]
  lappend bounds [list $index $bound $from $to]
  if {$to ne ""} {
    foreach object [global_value $to] {
      if {[get_name $object] in [dict keys $numbered_outputs]} {
        dict lappend named $from [get_name $object]
      }
    }
  }
}
read_spef $::env(VIEW_SPEF)

set shortened {}
foreach entry $bounds {
  lassign $entry index bound from to
  set reached {}
  dict for {output clock} $numbered_outputs {
    if {$to ne ""} {
      set scope [lmap object [global_value $to] {get_name $object}]
      if {$output ni $scope && $clock ni $scope} continue
    } elseif {[dict exists $named $from] && $output in [dict get $named $from]} {
      continue
    }
    if {[llength [find_timing_paths -from [global_value $from] -to [get_ports $output] -path_delay max]]} {
      dict lappend reached $clock $output
    }
  }
  set scope [expr {$to eq "" ? {} : [lsort [lmap object [global_value $to] {get_name $object}]]}]
  dict for {clock outputs} $reached {
    set place [expr {[lsort $outputs] eq $scope ? "replace" : "add"}]
    dict lappend shortened $index [list $place $bound $from $clock [lsort $outputs]]
  }
}

# Numbered copies
# With a reference pin, OpenSTA counts a -max delay from the late arrival at
# that pin and a -min delay from the early one. Input delays add the arrival
# and output delays take it off.
set clock_offsets {}
dict for {variable reference} $references {
  lassign $reference clock pin
  dict set clock_offsets $clock [arrival $pin max]
}

set written {}
foreach chunk $port_chunks {
  switch [lindex $chunk 0] {
    comment - command {
      lappend written [lindex $chunk 1]
    }
    reference {
      lassign [dict get $references [lindex $chunk 1]] clock pin
      lappend written \
        "# Port delays on $clock count from the clock pin and contain the arrival at" \
        [format "# the register nearest the mean at %s, %.3f ps late for -max and %.3f ps" \
          $corner [arrival $pin max] [arrival $pin min]] \
        "# early for -min ([get_full_name $pin])."
    }
    delay {
      lassign $chunk kind text variable direction delay value budget
      lassign [dict get $references $variable] clock pin
      set offset [arrival $pin $delay]
      set number [expr {$direction eq "input" ? $budget + $offset : $budget - $offset}]
      set text [string map [list "{*}\$$variable" "-clock $clock"] $text]
      set text [regsub "\\s-$delay\\s+[regsub -all {\W} $value {\\&}](\\s)" $text " -$delay [format %.3f $number]\\1"]
      lappend written $text
    }
  }
}
set name oviedo_dss_${mode}_${corner}_ports.sdc
set channel [open $views/$name w]
puts $channel "# Generated by flow/scripts/sdc_numbers.tcl from $ports at corner $corner, do not edit"
puts $channel [join $written "\n"]
close $channel

set written {}
set index 0
foreach chunk $internal_chunks {
  set copies [expr {[dict exists $shortened $index] ? [dict get $shortened $index] : {}}]
  incr index
  if {[lindex $copies 0 0] ne "replace"} {
    lappend written [lindex $chunk 1]
  }
  foreach copy $copies {
    lassign $copy place bound from clock outputs
    set offset [dict get $clock_offsets $clock]
    set number [format %.3f [expr {[global_value $bound] - $offset}]]
    if {$place eq "replace"} {
      set text [lindex $chunk 1]
      set start [string first $bound $text]
      lappend written \
        [format "# The output delay holds the port's clock arrival of %.3f ps here, and the" $offset] \
        "# bound is shorter by as much." \
        [string replace $text $start [expr {$start + [string length $bound] - 1}] $number]
    } else {
      lappend written \
        [format "# As above to the %s ports, less their clock arrival of %.3f ps" $clock $offset] \
        "set_max_delay $number -ignore_clock_latency -from $from -to \[get_ports {[join $outputs]}\]"
    }
  }
}
set internal_name oviedo_dss_${mode}_${corner}_internal.sdc
set channel [open $views/$internal_name w]
puts $channel "# Generated by flow/scripts/sdc_numbers.tcl from $internal at corner $corner, do not edit"
puts $channel [join $written "\n"]
close $channel

puts "$name: [llength [lsearch -all -index 0 $port_chunks delay]] port delays written as numbers"
puts "$internal_name: [llength [concat {*}[dict values $shortened]]] bounds to numbered outputs shortened"
