# Scan chains, stitched by placed location
set chain_count 16
set fabric_chain 15

source flow/scripts/scan_common.tcl

# Chain order
# Core flip-flops are cut into vertical strips of equal count, one chain each.
# A chain runs south through the west half of its strip and back north through
# the east half, so it starts and ends under the scan pins on the north edge.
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

set chains [keep_first_stages_inside $chains]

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
# The nets are visited in name order. A freed cell's slot goes to the next
# new cell, so the order of removal decides the ids, and with them the order
# in which later stages visit the scan port buffers. Sorted as handles, the
# list followed the heap addresses, which change from run to run: two builds
# of one commit then routed differently.
set stale {}
foreach net $stale_nets {
  dict set stale [$net getName] $net
}
foreach name [lsort [dict keys $stale]] {
  set net [dict get $stale $name]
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

write_chain_list $chains $flow_build/place/scan_chains.txt
