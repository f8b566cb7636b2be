# Damaged copy of a final database, for the reset bound check to refuse
read_db $::env(BREAK_INPUT)
set block [ord::get_db_block]

proc signal_iterms {inst io_type} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $io_type && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Gate of a port
# Back from the port through buffers and inverters to the first cell with
# more than one input: the gate and the input pin on the port's side of it.
proc port_gate {port} {
  set sink NULL
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set output [driver $net]
    if {$output eq "NULL"} {
      error "no cell drives $port"
    }
    set inst [$output getInst]
    set inputs [signal_iterms $inst INPUT]
    if {[llength $inputs] > 1} {
      if {$sink eq "NULL"} {
        error "$port leaves the slice straight from [$inst getName]"
      }
      return [list $inst $sink]
    }
    set sink [lindex $inputs 0]
    set net [$sink getNet]
  }
}

# Whether an input of a gate comes from the core reset synchronizer through
# buffers and inverters alone
proc from_reset {iterm} {
  set net [$iterm getNet]
  while 1 {
    set output [driver $net]
    if {$output eq "NULL"} {
      return 0
    }
    set inst [$output getInst]
    if {[string match {u_core_reset.rst_out*} [$inst getName]]} {
      return 1
    }
    set inputs [signal_iterms $inst INPUT]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# odb refuses to rewire a dont_touch cell or net.
proc rewire {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  [$iterm getNet] setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
}

# hit_tready with its gate bypassed
# The stage after the gate takes the gate's other input, so that the port no
# longer sees the reset.
lassign [port_gate hit_tready] gate sink
set others {}
foreach iterm [signal_iterms $gate INPUT] {
  if {![from_reset $iterm]} {
    lappend others $iterm
  }
}
if {[llength $others] != [llength [signal_iterms $gate INPUT]] - 1} {
  error "[$gate getName] does not take the core reset on exactly one input"
}
rewire $sink [[lindex $others 0] getNet]
puts "hit_tready: [[$sink getInst] getName] bypasses [$gate getName]"

# seed_tvalid behind a chain of delay cells
# The cells sit on the stage after the gate. Their nets are not in the SPEF,
# so they are timed with pin loads alone, which is still far above the bound.
set chain_length 24
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
lassign [port_gate seed_tvalid] gate sink
lassign [[$sink getInst] getLocation] x y
set net [[lindex [signal_iterms $gate OUTPUT] 0] getNet]
$net setDoNotTouch 0
for {set index 0} {$index < $chain_length} {incr index} {
  set cell [odb::dbInst_create $block $delay_master reset_bound_delay_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block reset_bound_delay_$index]
  [$cell findITerm Y] connect $net
}
rewire $sink $net
puts "seed_tvalid: $chain_length HB4xp67 cells between [$gate getName] and [[$sink getInst] getName]"

write_db $::env(BREAK_OUTPUT)
