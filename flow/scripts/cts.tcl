# Clock trees, functional timing repair and legalization of oviedo_dss
source flow/scripts/paths.tcl
read_db $flow_build/place/oviedo_dss.odb
source flow/scripts/corners.tcl
source flow/scripts/reports.tcl

set reports $flow_build/cts/reports
file mkdir $reports

# Constraints and parasitics
read_sdc $flow_constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire RC is 51 ohm/um, a lower-layer figure. The trunks
# are routed on M4 to M7, and M5 is the typical layer among them.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the eight SRAMs a macro tree of their own and
# clock them well before the flip-flops, which costs hold buffers on every
# address and data pin. Their pins come off now and join the register tree once
# it is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# Clock trees
# Every level is BUFx10, a plain buffer. On the 1.0 placement and the
# workload's activity it took the clock network from 3.80 to 2.95 mW at TT
# against BUFx12f with BUFx16f roots, for about 15 ps more insertion at SS.
# Leaf clusters of at most 20 sinks within 40 um keep the clock pin slew near
# 50 ps at SS. A buffer every 80 um of trunk is enough on M5 and saved
# another 12 ps and some power over the builder's own spacing. LVT is the
# primary flavour and is used for every clock buffer, to keep the SLVT share
# for data paths.
#
# The builder's dummy loads would be SLVT inverters, for which it finds no
# master (CTS-0118), so it places none. Non-default rules stay off, because
# repair after the tree can stop on them (ODB-0445).
set clock_buffer BUFx10_ASAP7_75t_L

clock_tree_synthesis \
  -buf_list $clock_buffer \
  -root_buf $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers 80 \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none

# Builder's delay buffers
# The builder balances each clock gate's subtree against the register tree
# by its own delay estimate, with delay buffers in the gates' tree, in front
# of gates and in a chain in front of the register tree. On this design it
# over-pads: the chain held seven buffers, and the flow then padded every
# gate up to the registers behind it, so that the mean latency at SS stood
# about 60 ps above the latest gated group. All of them come out here, and
# the balance below pads each branch only up to the latest one.
set builder_delays {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend builder_delays [$inst getName]
  }
}
if {[llength $builder_delays]} {
  remove_buffers {*}$builder_delays
}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    error "delay buffer [$inst getName] of the builder is left"
  }
}
puts "[llength $builder_delays] delay buffers of the builder removed"

# Trunk
# The first three levels below core_clk carry every register's clock, so
# BUFx16f there takes about 11 ps off every latency for 0.04 mW. A buffer of
# those levels that drives clock gates rather than buffers stays as it is:
# the larger input would load the level above it.
proc drives_buffers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set nets [list [$block findNet core_clk]]
for {set level 1} {$level <= 3} {incr level} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[drives_buffers $inst]} {
        $inst swapMaster $trunk_buffer
      }
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  set nets $next
}

# Leaf buffers
# A leaf buffer drives at most 20 registers within 40 um, which BUFx8 does
# with the clock pin slew well under the limit, for less power than BUFx10.
# Every leaf changes alike, so the skew between leaves stays.
set leaf_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaves 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx10_ASAP7_75t_L"} continue
  set registers_only 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set registers_only 0
    }
  }
  if {$registers_only} {
    $inst swapMaster $leaf_buffer
    incr leaves
  }
}
puts "$leaves leaf buffers resized to BUFx8"

# SRAMs onto the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# net one level above the ungated leaf of the nearest register, so that the
# buffer takes the place of a leaf buffer. Hung on the leaf itself, the hit
# banks were clocked 90 ps after the walker's registers at SS, which left their
# read paths into the compare with no margin while the address paths had
# 320 ps to spare. Some SRAMs lie 30 to 45 um from any ungated register, and
# that wire on a shared leaf also broke the slew limit.
proc ungated_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets {*}[ungated_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

set leaf_sinks {}
foreach net [ungated_nets [$block findNet core_clk]] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_sinks $iterm
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found sram_x sram_y
  set nearest ""
  set best_distance inf
  foreach sink $leaf_sinks {
    lassign [$sink getAvgXY] found x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $sink
    }
  }
  set net [$nearest getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $pin connect $net
  set sram [[$pin getInst] getName]
  insert_buffer -buffer_cell $clock_buffer -net [get_nets [$net getName]] \
    -load_pins [get_pins $sram/clk] \
    -location [list [expr {double($sram_x) / $dbu}] [expr {double($sram_y) / $dbu}]] \
    -buffer_name ${sram}_clkbuf -net_name ${sram}_clk
  puts [format "%-32s on %-36s %5.1f um from %s" $sram [$net getName] \
    [expr {$best_distance / $dbu}] [[$nearest getInst] getName]]
}

# Spread leaf nets
# Below a gate the builder skips sink clustering, and a leaf of its H-tree can
# drive 10 to 20 product registers spread over 100 um of the network array.
# Those wires alone gave 137 ps of slew. Every leaf net with a register clock
# pin over 50 ps at the slow corner is split into squares of 20 um, each with
# a buffer at the centre of its registers, so that all its registers gain the
# same level. A leaf whose driver lies more than 25 um from the centre of its
# registers is split too: the placement estimate gave one such leaf, 50 um
# from its seven registers, under 50 ps, and its routed wire 96 ps at SS.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set spread_nets {}
set far_nets 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[dict exists $spread_nets $name]} continue
  if {[get_property $pin slew_max] > 50.0} {
    dict set spread_nets $name $net
    continue
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {![llength $driver]} continue
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [pin_location $load] 0}]] / [llength $loads]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [pin_location $load] 1}]] / [llength $loads]}]
  lassign [pin_location [lindex $driver 0]] driver_x driver_y
  if {abs($driver_x - $centre_x) + abs($driver_y - $centre_y) > 25.0} {
    dict set spread_nets $name $net
    incr far_nets
  }
}

set square 20.0
set split_count 0
dict for {name net} $spread_nets {
  set groups {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set key [list [expr {int($x / $dbu / $square)}] [expr {int($y / $dbu / $square)}]]
    dict lappend groups $key [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set index 0
  dict for {key members} $groups {
    set pins [lmap member $members {lindex $member 0}]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set leaf [string map {\[ _ \] _ . _} $name]_split$index
    insert_buffer -buffer_cell $clock_buffer -net $net -load_pins $pins \
      -location [list $centre_x $centre_y] -buffer_name $leaf -net_name $leaf
    incr index
    incr split_count
  }
}
puts "Split [dict size $spread_nets] spread leaf nets, $far_nets of them far from their driver, with $split_count buffers"

# Balance
# Every branch is padded up to the latest one, which is a large gated group
# (a gate, then three buffer levels). Latencies are the slow corner's on the
# placement estimate, and a group's figure is the mean over its registers.
# First the early leaves of a crowded branch of the gates' tree move behind
# buffers of their own. Then the register tree gets a chain of clock buffers
# in front of its root, until its registers' mean is within half a buffer of
# the latest gated group. Then each leaf of the gates' tree gets BUFx2 cells
# in front of it for the delay that all its gates lack, so that they share
# it, and last each gate gets BUFx2 cells in front of its clock pin for what
# it still lacks, one for each 18 ps.
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[register_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      lappend sinks [string map {\\ {}} [$inst getName]]/CLK
    }
  }
  return $sinks
}

# Mean latency at the slow corner of the registers below each gate, and of
# the ungated registers under the key "", in seconds
proc group_means {} {
  estimate_parasitics -placement
  set latency {}
  dict for {pin pin_latency} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set latency [sta::get_full_name $pin] [dict get $pin_latency SS]
  }
  set block [ord::get_db_block]
  set means {}
  set groups [list "" [$block findNet core_clk]]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend groups [$inst getName] [[$inst findITerm GCLK] getNet]
    }
  }
  foreach {name net} $groups {
    set pins [register_sinks $net]
    if {![llength $pins]} continue
    set times [lmap pin $pins {dict get $latency $pin}]
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc latest_gate {means} {
  set latest 0
  dict for {name mean} $means {
    if {$name ne "" && $mean > $latest} {
      set latest $mean
    }
  }
  return $latest
}

proc location_of {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Gates' trunk
# Without the builder's delay buffers, each of the two branches of the gates'
# tree drives ten to fifteen leaves over up to 165 um, which took 45 ps and
# left a slow edge at the leaves. On such a branch the leaves whose gates
# are all more than 40 ps earlier than the branch's latest gated group move
# behind a clock buffer for each square of 60 um, at the centre of their
# leaves; they are padded later anyway. The leaves of the late groups stay.
set means [group_means]
set trunk_count 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![string match BUF* [[$load getMaster] getName]]} {
      set leaves {}
      break
    }
    set latest 0
    foreach gate_iterm [[[$load findITerm Y] getNet] getITerms] {
      set gate [$gate_iterm getInst]
      if {[$gate_iterm isInputSignal] && [dict exists $means [$gate getName]]} {
        set latest [expr {max($latest, [dict get $means [$gate getName]])}]
      }
    }
    if {$latest == 0} {
      set leaves {}
      break
    }
    lappend leaves [list $iterm $latest]
  }
  if {[llength $leaves] < 8} continue
  set branch_latest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
  set squares {}
  foreach leaf $leaves {
    lassign $leaf iterm latest
    if {$latest > $branch_latest - 40e-12} continue
    lassign [location_of $iterm] x y
    dict lappend squares [list [expr {int($x / 60.0)}] [expr {int($y / 60.0)}]] [list $iterm $x $y]
  }
  set index 0
  dict for {key members} $squares {
    set pins [lmap member $members {sta::find_pin [string map {\\ {}} [[[lindex $member 0] getInst] getName]]/A}]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set name [string map {\\ {} \[ _ \] _ . _} [$net getName]]_group$index
    insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list $centre_x $centre_y] -buffer_name $name -net_name $name
    incr index
    incr trunk_count
  }
  puts [format "Branch %s: %d leaves, %d behind %d buffers" [$net getName] [llength $leaves] \
    [tcl::mathop::+ 0 {*}[lmap {key members} $squares {llength $members}]] $index]
}

# Register tree root
set root_net [$block findNet core_clk_regs]
if {$root_net eq "NULL"} {
  error "the builder made no register tree (net core_clk_regs)"
}
set root_iterm [[[$root_net getFirstOutput] getInst] findITerm A]
set root_pin [sta::find_pin [[$root_iterm getInst] getName]/A]
set root_count 0
while {1} {
  set means [group_means]
  set target [latest_gate $means]
  set ungated [dict get $means ""]
  puts [format "Register tree at %.1f ps, latest gated group at %.1f ps" \
    [expr {$ungated * 1e12}] [expr {$target * 1e12}]]
  if {$ungated >= $target - 10e-12} break
  if {$root_count >= 12} {
    error "the register tree is still early after $root_count delay buffers"
  }
  set name register_root_delay$root_count
  insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects $root_pin] -load_pins $root_pin \
    -location [location_of $root_iterm] -buffer_name $name -net_name $name
  incr root_count
}
set target [dict get $means ""]

# Leaves of the gates' tree
set step 18e-12
set leaf_count 0
set leaves 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set lack inf
  set gates 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match ICG* [[$load getMaster] getName]] && [dict exists $means [$load getName]]} {
      set lack [expr {min($lack, $target - [dict get $means [$load getName]])}]
      incr gates
    } else {
      set lack -inf
    }
  }
  if {!$gates || $lack < $step} continue
  set input [$inst findITerm A]
  set pin [sta::find_pin [string map {\\ {}} [$inst getName]]/A]
  set count [expr {int($lack / $step)}]
  for {set index 0} {$index < $count} {incr index} {
    set name [string map {\\ {} \[ _ \] _ . _} [$inst getName]]_delay$index
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [location_of $input] -buffer_name $name -net_name $name
    incr leaf_count
  }
  incr leaves
}

# Gates
set means [group_means]
set gate_count 0
set gates 0
dict for {gate mean} $means {
  if {$gate eq ""} continue
  set inst [$block findInst $gate]
  set count [expr {int(round(($target - $mean) / $step))}]
  set clock_iterm [$inst findITerm CLK]
  set clock_pin [sta::find_pin [string map {\\ {}} $gate]/CLK]
  for {set index 0} {$index < $count} {incr index} {
    set name [string map {\\ {} \[ _ \] _ . _} $gate]_delay$index
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -location [location_of $clock_iterm] -buffer_name $name -net_name $name
    incr gate_count
  }
  incr gates
}
set means [group_means]
puts [format "Balanced at %.1f ps: %d buffers before the register tree, %d BUFx2 before %d leaves, %d before %d clock gates; latest gated group %.1f ps" \
  [expr {$target * 1e12}] $root_count $leaf_count $leaves $gate_count $gates [expr {[latest_gate $means] * 1e12}]]

# Planned arrivals of a speed grade
if {[info exists ::env(FLOW_TREE_ARRIVALS)]} {
  source $::env(FLOW_TREE_ARRIVALS)
}

source flow/scripts/scan_reorder.tcl

# Repair runs in a session of its own. After the chains are rewired here,
# repair_design stopped on a stale pin of the timing graph.
write_db $flow_build/cts/tree.odb
