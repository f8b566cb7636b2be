# Scan chains, stitched by placed location
set block [ord::get_db_block]
set chain_count 16
set fabric_chain 15

# Clock domains
# Walk each clock pin back through clock gates to its port.
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        return [clock_port [$pin getNet]]
      }
    }
  }
  return ""
}

set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {core_clk fabric_clk}} {
    error "[$inst getName] is clocked from '$port'"
  }
  dict set domain $inst $port
  lappend flops $inst
}

# Synchronizer first stages
# A flip-flop whose D comes from the other domain or from a raw reset, through
# nothing but buffers and inverters, is a first stage and must not end a chain.
proc data_source {net domain} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $domain $inst]} {
      return [dict get $domain $inst]
    }
    set input [$inst findITerm A]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$input getNet] ne "NULL"} {
      return [data_source [$input getNet] $domain]
    }
  }
  return ""
}

set first_stages {}
foreach inst $flops {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} continue
  set source [data_source $net $domain]
  if {$source in {core_rst_n fabric_rst_n} ||
      ($source in {core_clk fabric_clk} && $source ne [dict get $domain $inst])} {
    lappend first_stages $inst
  }
}

# Chain order
# Core flip-flops are cut into vertical strips of equal count, one chain each.
# A chain runs south through the west half of its strip and back north through
# the east half, so it starts and ends under the scan pins on the north edge.
proc by_location {insts} {
  set placed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  return $placed
}

proc serpentine {placed} {
  set placed [lsort -integer -index 0 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -decreasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 1 [lrange $placed $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 2]
  }
  return $order
}

set core_flops {}
set fabric_flops {}
foreach inst $flops {
  if {[dict get $domain $inst] eq "core_clk"} {
    lappend core_flops $inst
  } else {
    lappend fabric_flops $inst
  }
}

set core_placed [lsort -integer -index 0 [by_location $core_flops]]
set core_chains [expr {$chain_count - 1}]
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_placed] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_placed] / $core_chains - 1}]
  dict set chains $chain [serpentine [lrange $core_placed $first $last]]
}
dict set chains $fabric_chain [serpentine [by_location $fabric_flops]]

# Keep first stages off the chain ends: the nearest other flip-flop moves to the end.
dict for {chain order} $chains {
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && [lindex $order $index] in $first_stages} {
    incr index -1
  }
  if {$index < 0} {
    error "Chain $chain holds first stages only"
  }
  set moved [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend order $moved
  dict set chains $chain $order
}

# Stitching
# SDFH has only QN, so the data inverts at every stage.
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

set stale_nets {}
dict for {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # scan_out is tied low in the RTL until now
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    lappend stale_nets $tie_net
  }
  $scan_out connect $net
}

# Drop the tie cells that drove nothing else
foreach net [lsort -unique $stale_nets] {
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Chain list
set chain_file [open build/oviedo_dss/place/scan_chains.txt w]
dict for {chain order} $chains {
  set first [lindex $order 0]
  puts [format "Chain %2d: %-10s %5d flip-flops" $chain [dict get $domain $first] [llength $order]]
  foreach inst $order {
    puts $chain_file "$chain [dict get $domain $inst] [$inst getName]"
  }
}
close $chain_file
puts "Synchronizer first stages kept off chain ends: [llength $first_stages]"
