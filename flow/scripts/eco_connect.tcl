# Netlist patch of a metal-only ECO on the routed final database
# The patch is checked whole before anything changes, and a bad one is
# refused with every problem listed. The patched DEF leaves the changed nets
# unrouted, and start.def, changed_nets.txt and dont_touch.txt go beside it.
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/oviedo_dss/final/final.odb"}]
set patch [expr {[info exists ::env(ECO_NETLIST_PATCH)] ? $::env(ECO_NETLIST_PATCH) : "eco/counter_clear.eco"}]
set patched_def [expr {[info exists ::env(ECO_DEF)] ? $::env(ECO_DEF) : "build/oviedo_dss_eco/layout/patched.def"}]
set layout [file dirname $patched_def]

# Changed nets are rerouted on M2 to M6, so a net that needs a new route must
# not have wiring above M6 today.
set top_level 6

set problems {}
proc problem {line text} {
  if {$line > 0} {
    lappend ::problems "line $line: $text"
  } else {
    lappend ::problems $text
  }
}

proc refuse {} {
  foreach text $::problems {
    puts stderr "ECO PATCH ERROR: $text"
  }
  puts stderr "ECO PATCH REFUSED: [llength $::problems] problems in $::patch"
  exit 1
}

# Patch lines
if {![file readable $patch]} {
  problem 0 "cannot read the patch $patch"
  refuse
}
set lines {}
set number 0
set channel [open $patch]
while {[gets $channel text] >= 0} {
  incr number
  set text [string trim [regsub {#.*$} $text ""]]
  if {$text eq ""} continue
  # Names stay as the database writes them, backslashes included, so the
  # line is split at blanks and never read as a Tcl list.
  set words [regexp -all -inline {\S+} $text]
  lassign $words keyword first second
  set count [llength $words]
  if {$keyword in {use net reroute} && $count == 2} {
    lappend lines [list $number $keyword $first]
  } elseif {$keyword in {connect move} && $count == 3 && [string last / $first] > 0} {
    set slash [string last / $first]
    lappend lines [list $number $keyword [string range $first 0 $slash-1] [string range $first $slash+1 end] $second]
  } else {
    problem $number "expected 'use SPARE', 'net NAME', 'connect SPARE/PIN NET', 'move INSTANCE/PIN NET' or 'reroute NET', not '$text'"
  }
}
close $channel
if {![llength $lines] && ![llength $problems]} {
  problem 0 "the patch changes nothing"
}

if {![file readable $start]} {
  problem 0 "cannot read the start database $start"
  refuse
}
read_db $start
set block [ord::get_db_block]

# Spare groups
# A spare is spare_<row>_<column>_<kind>, and its group's tie cell
# spare_<row>_<column>_tie drives the tie net spare_<row>_<column>_low.
set spare_kinds {nand2 nor2 inv buf aoi21 dff}
proc spare_group {name} {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_([a-z0-9]+)$} $name -> group kind]} {
    return [list $group $kind]
  }
  return {}
}

proc signal_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $iterm
}

# Uses, new nets and reroutes first, since connect and move lines refer to them
set used {}
set new_nets {}
set reroutes {}
foreach line $lines {
  lassign $line number keyword name
  if {$keyword eq "use"} {
    set inst [$block findInst $name]
    lassign [spare_group $name] group kind
    if {$inst eq "NULL"} {
      problem $number "unknown instance $name"
    } elseif {$kind eq "tie"} {
      problem $number "$name is a group's tie cell, not a spare"
    } elseif {$kind ni $spare_kinds} {
      problem $number "$name is not a spare of any spare group"
    } elseif {[dict exists $used $name]} {
      problem $number "spare $name is used twice in the patch"
    } else {
      set low [$block findNet ${group}_low]
      set tie [$block findInst ${group}_tie]
      if {$low eq "NULL" || $tie eq "NULL" || [[$tie findITerm L] getNet] ne $low} {
        problem $number "$name is not in a spare group: no tie net ${group}_low driven by ${group}_tie"
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $net ne $low} {
          problem $number "spare $name is already used: its input $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on ${group}_low"
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
          problem $number "spare $name is already used: its output $pin drives [$net getName]"
        }
      }
      dict set used $name $low
    }
  } elseif {$keyword eq "net"} {
    if {[$block findNet $name] ne "NULL"} {
      problem $number "net $name already exists"
    } elseif {[dict exists $new_nets $name]} {
      problem $number "net $name is declared twice"
    } else {
      dict set new_nets $name {drivers {} loads {}}
    }
  } elseif {$keyword eq "reroute"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      problem $number "unknown net $name"
    } elseif {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      problem $number "reroute of the supply or special net $name"
    } elseif {[dict exists $reroutes $name]} {
      problem $number "net $name is rerouted twice"
    } else {
      dict set reroutes $name $net
    }
  }
}

# Connections and moves
set changes {}
set pins {}
set driven {}
foreach line $lines {
  lassign $line number keyword name pin net_name
  if {$keyword ni {connect move}} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    problem $number "unknown instance $name"
    continue
  }
  set iterm [signal_iterm $inst $pin]
  if {$iterm eq "NULL"} {
    problem $number "unknown pin $name/$pin ([[$inst getMaster] getName] has no such signal pin)"
    continue
  }
  if {$keyword eq "move" && [lindex [spare_group $name] 1] in [concat $spare_kinds tie]} {
    problem $number "move of $name/$pin, a pin of a spare cell (use connect)"
    continue
  }
  if {[dict exists $pins $name/$pin]} {
    problem $number "pin $name/$pin is named twice"
    continue
  }
  dict set pins $name/$pin $number
  set is_new [dict exists $new_nets $net_name]
  set net [$block findNet $net_name]
  if {!$is_new && $net eq "NULL"} {
    problem $number "unknown net $net_name"
    continue
  }

  if {$keyword eq "connect"} {
    if {![dict exists $used $name]} {
      problem $number "connect on $name, which no use line takes"
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {!$is_new} {
        problem $number "output $name/$pin must drive a new net, not the existing $net_name"
        continue
      }
      dict set driven $name 1
      dict with new_nets $net_name {lappend drivers $name/$pin}
    } elseif {$is_new} {
      dict with new_nets $net_name {lappend loads $name/$pin}
    } elseif {[$net getSigType] in {POWER GROUND}} {
      problem $number "$name/$pin cannot go onto the supply net $net_name"
      continue
    }
  } else {
    if {![$iterm isInputSignal] || [$iterm getIoType] ne "INPUT"} {
      problem $number "move of $name/$pin, which is not an input"
      continue
    }
    if {!$is_new} {
      problem $number "move onto $net_name, which no used spare drives"
      continue
    }
    dict with new_nets $net_name {lappend loads $name/$pin}
  }
  lappend changes [list $iterm $net_name]
}

# Every new net has one driver, a used spare, and at least one load.
dict for {name ends} $new_nets {
  set drivers [dict get $ends drivers]
  if {[llength $drivers] != 1} {
    problem 0 "new net $name has [llength $drivers] drivers from used spares ([join $drivers {, }]), not one"
  }
  if {![llength [dict get $ends loads]]} {
    problem 0 "new net $name drives nothing"
  }
}
dict for {name low} $used {
  if {![dict exists $driven $name]} {
    problem 0 "used spare $name drives no new net"
  }
}
if {[llength $problems]} {
  refuse
}

# Nets whose wires are rebuilt
# Every existing net that loses or gains a pin, the tie nets of the used
# spares included, is rerouted whole, and so is every net of a reroute line.
set changed [dict keys $new_nets]
set existing $reroutes
foreach change $changes {
  lassign $change iterm net_name
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} continue
  if {$old ne "NULL"} {
    dict set existing [$old getName] $old
  }
  if {![dict exists $new_nets $net_name]} {
    dict set existing $net_name [$block findNet $net_name]
  }
}
dict for {name net} $existing {
  lappend changed $name
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set high {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      dict set high [$layer getName] 1
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {[dict size $high]} {
    problem 0 "net $name must be rerouted but has wiring on [join [dict keys $high] {, }], which the reroute on M2 to M6 would change"
  }
}
if {[llength $problems]} {
  refuse
}

# Start as it is
file mkdir $layout
write_def $layout/start.def
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# dont_touch is lifted for the edit and set again after it. The DEF does not
# carry it, so the list goes to the final stage too.
set channel [open $layout/dont_touch.txt w]
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel [list instance [$inst getName]]
    lappend held_insts $inst
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $channel [list net [$net getName]]
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}
close $channel

# Edit
dict for {name ends} $new_nets {
  odb::dbNet_create $block $name
}
foreach change $changes {
  lassign $change iterm net_name
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}
dict for {name net} $existing {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# Cells as they were
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $instances $name] || [dict get $instances $name] ne $now} {
    lappend moved $name
  }
}
if {[llength [$block getInsts]] != [dict size $instances] || [llength $moved]} {
  puts stderr "ECO PATCH ERROR: instances changed: [llength [$block getInsts]] now, [dict size $instances] before, [llength $moved] differ ([join [lrange $moved 0 9] {, }])"
  exit 1
}

# Outputs
set channel [open $layout/changed_nets.txt w]
foreach name [lsort $changed] {
  set net [$block findNet $name]
  puts $channel $name
  puts [format "ECO net %-40s %3d pins%s" $name [llength [$net getITerms]] [expr {[dict exists $new_nets $name] ? " (new)" : ""}]]
}
close $channel
write_def $patched_def
if {[info exists ::env(ECO_ODB)]} {
  write_db $::env(ECO_ODB)
}
puts "ECO patch $patch applied: [dict size $used] spares used, [dict size $new_nets] new nets, [llength $changes] pins reconnected, [llength $changed] nets to route, [dict size $instances] instances unchanged"
