# Scan chains reordered along the clock tree
# Stitched by location at placement, a chain stepped between registers of
# different leaf nets at two hops in three, and every such hop is a short
# path across the tree's skew: 1.0 spent about 3,100 of its 4,375 hold
# buffers on them. Once the tree is built, each chain visits the registers of
# one leaf net after another, so only the hops between leaves cross any skew.
# Chains keep their lengths and ports, and the fabric chain its registers.
set chain_count 16
set fabric_chain 15

source flow/scripts/scan_common.tcl

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Leaf groups
# A group is the registers of one clock net, in order of the group's centre
# from west to east.
proc leaf_groups {insts} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set placed {}
  dict for {net members} $groups {
    lassign [centre $members] x y
    lappend placed [list $x $y $members]
  }
  return [lsort -real -index 0 $placed]
}

# Path through a group
# Nearest neighbour from the point where the chain enters the group.
proc walk {members x y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set inst [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $inst
    lassign [$inst getLocation] x y
  }
  return $order
}

# Chain through groups
# Groups run south through the west half of the chain's span and back north
# through the east half, as at placement.
proc chain_order {groups start_x start_y} {
  set half [expr {[llength $groups] / 2}]
  set west [lsort -real -decreasing -index 1 [lrange $groups 0 [expr {$half - 1}]]]
  set east [lsort -real -index 1 [lrange $groups $half end]]
  set order {}
  set x $start_x
  set y $start_y
  foreach group [concat $west $east] {
    set path [walk [lindex $group 2] $x $y]
    lappend order {*}$path
    lassign [[lindex $path end] getLocation] x y
  }
  return $order
}

# Partition
# Core leaf groups fill the core chains in turn, west to east, and a group
# that straddles a boundary is split, so that every chain keeps its length.
set core_flops {}
set fabric_flops {}
foreach inst $flops {
  if {[dict get $domain $inst] eq "core_clk"} {
    lappend core_flops $inst
  } else {
    lappend fabric_flops $inst
  }
}
set core_chains [expr {$chain_count - 1}]
set members [dict create]
set chain 0
set filled 0
foreach group [leaf_groups $core_flops] {
  lassign $group x y insts
  foreach inst $insts {
    set limit [expr {($chain + 1) * [llength $core_flops] / $core_chains - $chain * [llength $core_flops] / $core_chains}]
    if {$filled == $limit} {
      incr chain
      set filled 0
    }
    dict lappend members $chain $inst
    incr filled
  }
}
dict set members $fabric_chain $fabric_flops

# Order and stitching
set chains [dict create]
set crossings 0
dict for {chain insts} $members {
  lassign [[$block findInst scan_in_buffer_$chain] getLocation] x y
  dict set chains $chain [chain_order [leaf_groups $insts] $x $y]
}
set chains [keep_first_stages_inside $chains]

# Scan outputs
# Placement repair may have put buffers between a flip-flop's QN and its
# successor's SI, to keep the scan load off a critical QN net. The net that
# fed the old successor stays the flip-flop's scan output.
proc scan_source {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    return $inst
  }
  if {[string match BUF* $master] && ![string match scan_in_buffer_* [$inst getName]]} {
    return [scan_source [[$inst findITerm A] getNet]]
  }
  return ""
}

set scan_output [dict create]
foreach inst $flops {
  set net [[$inst findITerm SI] getNet]
  set source [scan_source $net]
  if {$source ne ""} {
    dict set scan_output $source $net
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[[$block findInst scan_out_buffer_$chain] findITerm A] getNet]
  set source [scan_source $net]
  if {$source ne ""} {
    dict set scan_output $source $net
  }
}

dict for {chain order} $chains {
  set in_net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set out_pin [[$block findInst scan_out_buffer_$chain] findITerm A]
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  $out_pin disconnect
  set net $in_net
  set leaf ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    if {[dict exists $scan_output $inst]} {
      set net [dict get $scan_output $inst]
    } else {
      set net [[$inst findITerm QN] getNet]
    }
    set inst_leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne "" && $inst_leaf ne $leaf} {
      incr crossings
    }
    set leaf $inst_leaf
  }
  $out_pin connect $net
}

# Buffers that fed only scan inputs now drive nothing. The spare buffers,
# which are dont_touch, drive nothing by design.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    puts "Removed idle buffer [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set found 1
  }
}

file mkdir $flow_build/cts
write_chain_list $chains $flow_build/cts/scan_chains.txt
puts "Scan chains reordered by leaf net: $crossings hops between leaf nets, $removed idle buffers removed"
