# Senses of the model's arcs through the reset synchronizers
# Sourced by views.tcl on the lines of the written model. write_timing_model
# gives an input-to-output arc that passes a synchronizer's clear arc no
# timing_sense, and a reader then takes it as non-unate, so that the release
# of the reset would move the output too. Each such arc gets the sense that
# the flat block shows between its two ports. Models written without the clear
# arcs have no such arc and are left as they are.
set pin ""
set related ""
set sensed 0
set unsensed {}
set index -1
foreach line $lines {
  incr index
  switch -regexp -matchvar match -- $line {
    {^\s*pin\("(.+)"\) \{$} {
      set pin [lindex $match 1]
    }
    {^\s*timing\(\) \{$} {
      set related ""
      set sensed 0
    }
    {^\s*related_pin : "(.+)";$} {
      set related [lindex $match 1]
    }
    {^\s*timing_sense : } {
      set sensed 1
    }
    {^\s*timing_type : combinational;$} {
      if {!$sensed} {
        lappend unsensed [list $index $pin $related]
      }
    }
  }
}

set clock [lindex [all_clocks] 0]
foreach arc [lsort -integer -decreasing -index 0 $unsensed] {
  lassign $arc index pin related
  set input [get_ports $related]
  set output [get_ports $pin]
  set_input_delay 0 -clock $clock $input
  set_output_delay 0 -clock $clock $output
  set edges {}
  foreach from {rise fall} {
    foreach to {rise fall} {
      if {[llength [find_timing_paths -${from}_from $input -${to}_to $output -path_delay max]]} {
        lappend edges $from$to
      }
    }
  }
  unset_input_delay -clock $clock $input
  unset_output_delay -clock $clock $output

  if {![llength $edges]} {
    error "the model has an arc from $related to $pin that the block does not time"
  }
  set sense non_unate
  if {[llength [lsearch -all -inline -not -regexp $edges {^(riserise|fallfall)$}]] == 0} {
    set sense positive_unate
  } elseif {[llength [lsearch -all -inline -not -regexp $edges {^(risefall|fallrise)$}]] == 0} {
    set sense negative_unate
  }
  regexp {^(\s*)} [lindex $lines $index] -> indent
  set lines [linsert $lines $index "${indent}timing_sense : $sense;"]
  puts "arc $related to $pin: $sense ([join $edges {, }])"
}
