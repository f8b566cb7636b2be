# Where the hold buffers of a database sit
# Each chain of hold buffers is followed from the cell that drives it to the
# pins that it feeds. Buffers are counted by the kind of their driver and of
# the pins they feed, and by the unit that those pins belong to. Reads
# HOLD_ODB (default: the final database) and writes HOLD_OUT.
source flow/scripts/paths.tcl
set database [expr {[info exists ::env(HOLD_ODB)] ? $::env(HOLD_ODB) : "$flow_build/final/final.odb"}]
set output [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "$flow_build/records/hold_study.txt"}]
read_db $database
set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Kind of a pin that a chain feeds
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    regsub {\[.*$} $pin {} bus
    return "SRAM input $bus"
  }
  if {[string match SDF* $cell]} {
    switch -- $pin {
      D { return "flip-flop D" }
      SI { return "flip-flop SI (scan)" }
      SE { return "flip-flop SE" }
      default { return "flip-flop $pin" }
    }
  }
  if {[string match DFF* $cell]} { return "flip-flop D (no scan)" }
  if {[string match ICG* $cell]} { return "clock gate $pin" }
  return "logic input"
}

proc driver_kind {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "input port" }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "undriven" }
  set master [[$driver getInst] getMaster]
  if {[$master isBlock]} { return "SRAM output" }
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} { return "flip-flop Q" }
  return "logic output"
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} { return $unit }
  return "unnamed cell"
}

# Loads of a chain: the non-hold pins reachable through hold buffers, and the
# number of hold buffers on the way
proc chain {net} {
  set loads {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      incr buffers
      lassign [chain [[$inst findITerm Y] getNet]] sub_loads sub_buffers
      lappend loads {*}$sub_loads
      incr buffers $sub_buffers
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  return [list $loads $buffers]
}

set total 0
set by_load [dict create]
set by_driver [dict create]
set by_unit [dict create]
set by_pair [dict create]
set chains 0
set depth_hist [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set in_net [[$inst findITerm A] getNet]
  set driver [$in_net getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue
  # a chain root: count the buffers of the whole tree once
  incr chains
  set dkind [driver_kind $in_net]
  lassign [chain [[$inst findITerm Y] getNet]] loads buffers
  incr buffers
  # share the buffers of the chain among its loads' kinds
  set kinds [dict create]
  foreach load $loads {
    if {[string match *dbBTerm* $load] || ![catch {$load getIoType}] && [catch {$load getInst}]} {
      dict incr kinds "output port"
      continue
    }
    dict incr kinds [load_kind $load]
    set unit_name [unit_of [[$load getInst] getName]]
    dict set unit_load $unit_name 1
  }
  set n [llength $loads]
  if {$n == 0} { set n 1; dict incr kinds "no load" }
  dict for {kind count} $kinds {
    set share [expr {double($buffers) * $count / $n}]
    set pair "$dkind -> $kind"
    dict set by_load $kind [expr {([dict exists $by_load $kind] ? [dict get $by_load $kind] : 0.0) + $share}]
    dict set by_pair $pair [expr {([dict exists $by_pair $pair] ? [dict get $by_pair $pair] : 0.0) + $share}]
  }
  dict incr by_driver $dkind $buffers
  set first [lindex $loads 0]
  if {[catch {set unit [unit_of [[$first getInst] getName]]}]} { set unit "output port" }
  if {$unit eq "unnamed cell"} {
    set dinst [$in_net getFirstOutput]
    if {$dinst ne "NULL"} { set unit [unit_of [[$dinst getInst] getName]] }
  }
  dict incr by_unit $unit $buffers
  dict incr depth_hist $buffers
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "Hold buffers of $database: $total in $chains chains"
foreach {title table} [list "By the kind of pin fed" $by_load "By driver" $by_driver "By driver and pin fed" $by_pair "By unit of the pins fed (or of the driver)" $by_unit "Chains by buffers per chain" $depth_hist] {
  puts $channel "\n$title"
  foreach {key value} [lsort -stride 2 -index 1 -real -decreasing $table] {
    puts $channel [format "  %8.1f  %s" $value $key]
  }
}
close $channel
puts "HOLD STUDY written to $output"
