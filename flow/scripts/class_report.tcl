# Worst setup slack by path class at SS in the functional mode
#
# CLASS_ODB: a placed or later database. CLASS_SDC: the mode SDC. With
# CLASS_SPEF the parasitics are read from it; otherwise they are estimated
# from placement, or from global route when CLASS_PARASITICS=global_route.
# CLASS_REPORT: the output table. A class that matches no path fails the
# script, so that a renamed register never reads as a met class.
source flow/scripts/platform.tcl
read_db $::env(CLASS_ODB)
set ::clock_tree_built [expr {[info exists ::env(CLASS_PROPAGATED)] && $::env(CLASS_PROPAGATED)}]
read_sdc $::env(CLASS_SDC)
# CLASS_ARRIVALS: the planned clock arrivals of a grade, applied to the ideal
# clocks of a placed database
if {[info exists ::env(CLASS_ARRIVALS)]} {
  source $::env(CLASS_ARRIVALS)
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef $::env(CLASS_SPEF)
} elseif {[info exists ::env(CLASS_PARASITICS)] && $::env(CLASS_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc regs {pattern} {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} { error "class pattern $pattern matches no pin" }
  return $pins
}

# Class name, then the arguments of find_timing_paths that select it
set classes [list \
  walker     [list -through [regs u_store.u_bank*_st*.u_macro/rd_out*] -to [regs u_enum.*/D]] \
  fshift     [list -to [regs u_features.feature_copy*.copy_q*/D]] \
  products   [list -from [regs u_features.feature_copy*.copy_q*/CLK] -to [regs u_hidden.neuron*.u_neuron.products*/D]] \
  hit_tvalid [list -from [get_ports hit_tvalid]] \
  seed_word  [list -to [regs u_extrap.word_data*/D]] \
  clear      [list -to [regs u_csr.counter*/D]] \
  sum        [list -to [regs u_hidden.neuron*.u_neuron.sum*/D]] \
  all        [list] \
]

set out [open $::env(CLASS_REPORT) w]
puts $out [format "%-11s %9s  %s" class slack_ps "worst path (start -> end)"]
foreach {name selection} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$selection]
  if {![llength $paths]} { error "class $name has no path" }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-11s %+9.1f  %s -> %s" $name $slack $start $end]
}

# Cells, SLVT share and hold buffers
set block [ord::get_db_block]
set cells 0
set slvt 0
set hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match hold* [$inst getName]]} { incr hold }
}
puts $out [format "cells %d  slvt %.1f%%  hold_buffers %d" $cells [expr {100.0 * $slvt / $cells}] $hold]
close $out
puts [read [open $::env(CLASS_REPORT)]]
