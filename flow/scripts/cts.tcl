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

# Trunk
# The first three levels below core_clk carry every register's clock, so
# BUFx16f there takes about 11 ps off every latency for 0.04 mW.
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set nets [list [$block findNet core_clk]]
for {set level 1} {$level <= 3} {incr level} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      $inst swapMaster $trunk_buffer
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

# Builder's delay buffers
# The builder delays the early clock gates with delay buffers of the tree's
# cell. Each of those drives one to four gates, where a BUFx2 gives about the
# same delay for a quarter of the power, and the gated-branch step below
# evens out what is left. The chain at the root of the ungated registers
# drives the whole register tree and keeps its cells.
proc feeds_gates_only {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match delaybuf_* [$load getName]]} {
      if {![feeds_gates_only $load]} {
        return 0
      }
    } elseif {![string match ICG* [[$load getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [feeds_gates_only $inst]} {
    $inst swapMaster $delay_cell
    incr resized
  }
}
puts "$resized delay buffers of the builder resized to BUFx2"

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
# same level.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set spread_nets {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  if {[get_property $pin slew_max] > 50.0} {
    set net [get_nets -of_objects $pin]
    dict set spread_nets [get_full_name $net] $net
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
puts "Split [dict size $spread_nets] spread leaf nets with $split_count buffers"

# Gated branches
# The builder balances the clock gates as plain sinks, so a gate that drives a
# large buffered group clocks its registers up to 50 ps before a gate that
# drives a few flip-flops directly. Each gate whose registers arrive early gets
# BUFx2 cells in front of its clock pin, one for each 18 ps that its registers'
# mean lies before that of the ungated registers, at the slow corner.
estimate_parasitics -placement
set slow_latency {}
dict for {pin pin_latency} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  dict set slow_latency [sta::get_full_name $pin] [dict get $pin_latency SS]
}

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

proc mean_latency {pins} {
  set times [lmap pin $pins {dict get $::slow_latency $pin}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set ungated_sinks [register_sinks [$block findNet core_clk]]
set target [mean_latency $ungated_sinks]
set step 18e-12
set delay_count 0
foreach inst $gates {
  set sinks [register_sinks [[$inst findITerm GCLK] getNet]]
  if {![llength $sinks]} continue
  set count [expr {int(round(($target - [mean_latency $sinks]) / $step))}]
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set clock_pin [sta::find_pin [string map {\\ {}} [$inst getName]]/CLK]
  for {set index 0} {$index < $count} {incr index} {
    set delay [string map {\\ {} \[ _ \] _ . _} [$inst getName]]_delay$index
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -location $location -buffer_name $delay -net_name $delay
    incr delay_count
  }
}
puts [format "Ungated registers at %.1f ps; %d delay buffers before %d clock gates" \
  [expr {$target * 1e12}] $delay_count [llength $gates]]

# Planned arrivals of a speed grade
if {[info exists ::env(FLOW_TREE_ARRIVALS)]} {
  source $::env(FLOW_TREE_ARRIVALS)
}

source flow/scripts/scan_reorder.tcl

# Repair runs in a session of its own. After the chains are rewired here,
# repair_design stopped on a stale pin of the timing graph.
write_db $flow_build/cts/tree.odb
