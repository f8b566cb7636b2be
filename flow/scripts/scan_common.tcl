# Scan flip-flops, their clock domains and synchronizer first stages, and the
# chain helpers shared by stitching at placement and reordering after the tree
set block [ord::get_db_block]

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

# Chain order helpers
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

# Chain ends
# A chain must not end on a first stage: the nearest other flip-flop moves to
# the end.
proc keep_first_stages_inside {chains} {
  dict for {chain order} $chains {
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [lindex $order $index] in $::first_stages} {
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
  return $chains
}

# Chain list
proc write_chain_list {chains path} {
  set chain_file [open $path w]
  dict for {chain order} $chains {
    set first [lindex $order 0]
    puts [format "Chain %2d: %-10s %5d flip-flops" $chain [dict get $::domain $first] [llength $order]]
    foreach inst $order {
      puts $chain_file "$chain [dict get $::domain $inst] [$inst getName]"
    }
  }
  close $chain_file
  puts "Synchronizer first stages kept off chain ends: [llength $::first_stages]"
}
