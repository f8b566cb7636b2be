# Planned arrivals of the 1.28 GHz grade on the built tree
# Sourced by cts.tcl after the gated branches are balanced, with target set
# to the ungated registers' mean arrival at SS (s).

proc ss_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] core_clk SS]
}

proc delay_pin {iterm count name} {
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  for {set index 0} {$index < $count} {incr index} {
    set delay ${name}_plan$index
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name $delay -net_name $delay
  }
}

# Early groups move their feed pin up the tree, one buffer level at a time,
# then take BUFx2 delays back where a level overshoots.
proc plan_early {feed sink offset name} {
  set goal [expr {$::target + $offset}]
  estimate_parasitics -placement
  set arrival [ss_arrival $sink]
  set levels 0
  while {$arrival > $goal && $levels < 4} {
    set driver [[$feed getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set parent [[[$driver getInst] findITerm A] getNet]
    $feed disconnect
    $feed connect $parent
    incr levels
    estimate_parasitics -placement
    set arrival [ss_arrival $sink]
  }
  set count [expr {int(($goal - $arrival) / 18e-12)}]
  if {$count > 0} {
    delay_pin $feed $count $name
    estimate_parasitics -placement
    set arrival [ss_arrival $sink]
  }
  puts [format "Planned arrival %-40s %+6.1f ps against %+6.1f ps, %d levels up, %d delays" $name \
    [expr {($arrival - $::target) * 1e12}] [expr {$offset * 1e12}] $levels [expr {max($count, 0)}]]
}

proc plan_late {feed sink offset name} {
  set goal [expr {$::target + $offset}]
  estimate_parasitics -placement
  set arrival [ss_arrival $sink]
  set count [expr {int(round(($goal - $arrival) / 18e-12))}]
  if {$count > 0} {
    delay_pin $feed $count $name
    estimate_parasitics -placement
    set arrival [ss_arrival $sink]
  }
  puts [format "Planned arrival %-40s %+6.1f ps against %+6.1f ps, %d delays" $name \
    [expr {($arrival - $::target) * 1e12}] [expr {$offset * 1e12}] [expr {max($count, 0)}]]
}

# Hit banks 60 ps early
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_store\.u_bank[01]_st[0-2]\.u_macro)_clkbuf[0-9]*$} $name -> sram]} continue
  plan_early [$inst findITerm A] $sram/clk -60e-12 [string map {. _} $sram]
}

# Shift amounts 60 ps early, since OCV on the divergent branches takes back
# about a third of a planned offset
foreach gate {u_features.u_shift_gate.u_icg u_extrap.u_extrap_gate.u_icg} sink {u_features.fshift[0]$_DFF_P_/CLK u_extrap.extrap_shift[0]$_DFF_P_/CLK} {
  plan_early [[$block findInst $gate] findITerm CLK] $sink -60e-12 [string map {. _} $gate]
}

# Feature copies no later than the ungated registers
plan_early [[$block findInst u_features.u_r3_gate.u_icg] findITerm CLK] {u_features.feature_copy[3].copy_q[38]$_DFF_P_/CLK} 0 u_features_u_r3_gate_u_icg

# Seed word 10 ps late
plan_late [[$block findInst u_extrap.u_r13_gate.u_icg] findITerm CLK] {u_extrap.word_data[76]$_SDFF_PP0_/CLK} 10e-12 u_extrap_u_r13_gate_u_icg

# Neuron products 15 ps and sums 45 ps late
for {set neuron 0} {$neuron < 8} {incr neuron} {
  set gate [$block findInst "u_hidden.neuron\\\[$neuron\\\].u_neuron.u_product_gate.u_icg"]
  plan_late [$gate findITerm CLK] "u_hidden.neuron\[$neuron\].u_neuron.products\[4\]\[15\]\$_DFF_P_/CLK" 15e-12 product_gate_$neuron
  set gate [$block findInst "u_hidden.neuron\\\[$neuron\\\].u_neuron.u_sum_gate.u_icg"]
  plan_late [$gate findITerm CLK] "u_hidden.neuron\[$neuron\].u_neuron.sum\[10\]\$_DFF_P_/CLK" 45e-12 sum_gate_$neuron
}
