# Floorplan and scan targets of the placed oviedo_dss
source flow/scripts/paths.tcl
set odb_file $flow_build/place/oviedo_dss.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
read_db $odb_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc um {value} { return [expr {double($value) / $::dbu}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Outline
# The starting utilization is the synthesized area (cells and macros) over the core.
set stat [open $flow_build/synth/reports/synth_stat.txt]
regexp {Chip area for module '\\oviedo_dss': ([0-9.]+)} [read $stat] -> synth_area
close $stat
set starting [expr {100.0 * $synth_area / ($core_width * $core_height)}]
result [expr {abs($starting - 52.0) <= 1.0}] [format "starting utilization %.1f%% (52 +- 1)" $starting]

set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - 1.5) <= 0.05}] [format "core %.2f x %.2f um, aspect %.3f (1.5 +- 0.05)" $core_width $core_height $aspect]

# Fill cells are left out of both figures, so that the check also reads a
# routed and filled database.
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {100.0 * $placed_area / ($core_width * $core_height)}]
result [expr {$placed <= 70.0}] [format "placed utilization %.1f%% (at most 70)" $placed]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(S?L)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
result [expr {$slvt_share <= 32.0}] [format "SLVT %d of %d cells, %.1f%% (at most 32)" $slvt $cells $slvt_share]

# Macros
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set bottom [um [$box yMin]]
  set right [um [$box xMax]]
  set top [um [$box yMax]]
  lappend boxes [list $name $left $bottom $right $top]

  result [expr {$orient in {R0 MY}}] "$name orientation $orient (R0 or MY)"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"

  # Flush with each core edge, or at least 14 um from it
  # Flush allows less than a site or a row, where no cell fits, because the
  # SRAMs are moved by up to 47 nm to put their pins on the M4 tracks.
  set gaps [list \
    west [expr {$left - $core_left}] east [expr {$core_right - $right}] \
    south [expr {$bottom - $core_bottom}] north [expr {$core_top - $top}]]
  set keepout 1
  foreach {edge gap} $gaps {
    set flush [expr {$edge in {west east} ? 0.054 : 0.27}]
    if {$gap < -0.001 || ($gap >= $flush && $gap < 14.0)} {
      set keepout 0
    }
  }
  result $keepout [format "$name edge gaps %s (flush or >= 14 um)" [join [lmap {edge gap} $gaps {format "%s %.3f" $edge $gap}] ", "]]

  # Signal pins on the M4 tracks, which run 12 nm above each multiple of 48 nm
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2 - round(0.012 * $dbu)}]
    if {$centre % round(0.048 * $dbu) != 0} {
      incr off_track
    }
  }
  result [expr {$off_track == 0}] "$name signal pins on M4 tracks ($off_track off)"

  # The M4 pins are on the master's west edge, so they face east in MY
  set pin_side [expr {$orient eq "MY" ? "east" : "west"}]
  set pin_gap [dict get $gaps $pin_side]
  result [expr {$pin_gap >= 14.0}] [format "$name pins face %s, %.2f um of logic area before the core edge" $pin_side $pin_gap]

  if {[regexp {u_bank([01])_st([012])} $name -> bank station]} {
    set west_third [expr {$core_left + $core_width / 3}]
    result [expr {$right <= $west_third}] [format "$name in the west third (ends at %.2f of %.2f um)" $right $west_third]
    set south [expr {$bottom - $core_bottom < $core_top - $top}]
    result [expr {$south == ($bank == 0)}] "$name in the [expr {$bank == 0 ? "south" : "north"}] row of bank set $bank"
  } elseif {[string match *u_weight_mem* $name]} {
    result [expr {$core_top - $top >= 0 && $core_top - $top < 0.27}] "$name against the north edge"
  } elseif {[string match *u_table* $name]} {
    result [expr {$left >= $core_left + 2 * $core_width / 3}] "$name in the east third"
  }
}
result [expr {[llength $boxes] == 8}] "[llength $boxes] macros (8)"

foreach first $boxes {
  foreach second $boxes {
    if {[lindex $first 0] >= [lindex $second 0]} continue
    lassign $first name_a left_a bottom_a right_a top_a
    lassign $second name_b left_b bottom_b right_b top_b
    set apart [expr {$right_a <= $left_b || $right_b <= $left_a || $top_a <= $bottom_b || $top_b <= $bottom_a}]
    if {!$apart} {
      result 0 "$name_a overlaps $name_b"
    }
  }
}

# Pin edges
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match hit_* $name]} {
    set want west
  } elseif {[string match seed_* $name]} {
    set want east
  } else {
    set want north
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge south
  }
  dict incr edges "$want $edge"
}
dict for {key count} $edges {
  lassign $key want edge
  result [expr {$want eq $edge}] "$count pins meant for the $want edge are on the $edge edge"
}

# Routing layers
set tech [ord::get_db_tech]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
result [expr {$top_layer eq "M7"}] "signal routing $bottom_layer to $top_layer (up to M7)"

# Reserved M7 bands
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
result [expr {[llength $bands] >= 3}] "[llength $bands] reserved M7 bands"

set full_height 1
foreach band $bands {
  if {[lindex $band 2] > [$die yMin] || [lindex $band 3] < [$die yMax]} {
    set full_height 0
  }
}
result $full_height "every band spans the block from south to north"

set pitches {}
for {set index 1} {$index < [llength $bands]} {incr index} {
  lappend pitches [expr {[lindex $bands $index 0] - [lindex $bands $index-1 0]}]
}
if {[llength $pitches]} {
  set spread [um [expr {[tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches]}]]
  result [expr {$spread <= 0.13}] [format "bands evenly spaced (pitch varies by %.3f um)" $spread]
}

set tracks [[$block findTrackGrid $m7] getGridX]
set reserved 0
foreach x $tracks {
  foreach band $bands {
    if {$x > [lindex $band 0] && $x < [lindex $band 1]} {
      incr reserved
      break
    }
  }
}
set share [expr {double($reserved) / [llength $tracks]}]
result [expr {abs($share - 1.0 / 3) <= 0.02}] [format "%d of %d M7 tracks reserved (%.3f, a third +- 0.02)" $reserved [llength $tracks] $share]

# Nothing of the grid may sit on M7 or its vias inside a band
proc in_band {box} {
  foreach band $::bands {
    if {[$box xMax] > [lindex $band 0] && [$box xMin] < [lindex $band 1]} {
      return 1
    }
  }
  return 0
}

set intruders 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set on_m7 [expr {"M7" in $layers}]
      } else {
        set on_m7 [expr {[$shape getTechLayer] eq $m7}]
      }
      if {$on_m7 && [in_band $shape]} {
        incr intruders
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7 && [in_band $box]} {
        incr intruders
      }
    }
  }
}
result [expr {$intruders == 0}] "$intruders supply shapes, vias or pins on M7 inside the bands"

# Feature register copies
set rtl [open [expr {[info exists ::env(CHECK_RTL)] ? $::env(CHECK_RTL) : "rtl/oviedo_dss.sv"}]]
regexp {parameter\s+int\s+HIDDEN\s*=\s*([0-9]+)} [read $rtl] -> hidden
close $rtl
set copies [expr {($hidden + 1) / 2}]

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Sinks of a net, looking through buffers and inverters
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[sinks [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set bits [dict create]
set fanout [dict create]
set direct_fanout 0
foreach inst [$block getInsts] {
  if {![regexp {feature_copy[^0-9a-z]*([0-9]+)} [$inst getName] -> copy]} continue
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  regexp {\[([0-9]+)\\?\][^\[]*$} [$inst getName] -> bit
  dict incr bits $copy
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  set direct_fanout [expr {max($direct_fanout, [llength [$net getITerms]] - 1)}]
  dict set fanout $bit $copy [llength [sinks $net]]
}
result [expr {[dict size $bits] == $copies}] "[dict size $bits] feature register copies for HIDDEN $hidden ($copies)"
dict for {copy count} $bits {
  result [expr {$count == 48}] "feature copy $copy holds $count bits (48)"
}

# Each copy must carry its own share of a feature bit's loads, as it does
# when it serves one pair of neurons.
set largest 0
set worst_share 0.0
dict for {bit loads} $fanout {
  set counts [dict values $loads]
  set total [tcl::mathop::+ {*}$counts]
  set most [tcl::mathfunc::max {*}$counts]
  set largest [expr {max($largest, $most)}]
  if {$total > 0} {
    set worst_share [expr {max($worst_share, double($most) * [llength $counts] / $total)}]
  }
}
result [expr {$largest > 0 && $worst_share <= 1.5}] [format \
  "largest feature fanout %d sinks through buffers, %d on one net, busiest copy at %.2f of an even share (at most 1.5)" \
  $largest $direct_fanout $worst_share]

# Scan chains
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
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

proc driver_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      return [driver_port [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return ""
}

# D straight from the other domain or a raw reset marks a synchronizer's first stage
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set port [driver_port $net]
  if {$port in {core_rst_n fabric_rst_n}} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set source [$iterm getInst]
    while {[is_buffer $source]} {
      set driver ""
      foreach pin [[[$source findITerm A] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq ""} break
      set source $driver
    }
    set clock [$source findITerm CLK]
    if {$clock ne "NULL" && [clock_port [$clock getNet]] ne $domain} {
      return 1
    }
  }
  return 0
}

set scan_flops {}
set chain_nets [dict create]
set stitched 0
set bad_enable 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lappend scan_flops $inst
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    set stitched 1
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [driver_port $enable] ne "scan_en"} {
    incr bad_enable
  }
}
result [expr {[llength $scan_flops] > 0}] "[llength $scan_flops] scan flip-flops"
result [expr {$bad_enable == 0}] "$bad_enable scan flip-flops with SE not on scan_en"

if {!$stitched} {
  puts "NOTE  scan chains are not stitched in this database"
} else {
  set visited [dict create]
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set ended 0
    while {$net ne "NULL" && [llength $order] <= [llength $scan_flops]} {
      dict set chain_nets $net 1
      set next ""
      foreach sink [sinks $net] {
        if {[$sink getName] eq "scan_out\[$chain\]"} {
          set ended 1
        } elseif {[string match *SI [$sink getName]] && [$sink getMTerm] ne "NULL" && [[$sink getMTerm] getName] eq "SI"} {
          set next [$sink getInst]
        }
      }
      if {$ended || $next eq ""} break
      lappend order $next
      dict incr visited $next
      set net [[$next findITerm QN] getNet]
    }
    set domains [lsort -unique [lmap inst $order {clock_port [[$inst findITerm CLK] getNet]}]]
    set want [expr {$chain == 15 ? "fabric_clk" : "core_clk"}]
    result [expr {$ended && [llength $order] > 0}] "chain $chain runs from scan_in to scan_out through [llength $order] flip-flops"
    result [expr {$domains eq $want}] "chain $chain clocked by [join $domains ", "] ($want only)"
    if {[llength $order]} {
      result [expr {![first_stage [lindex $order end] $want]}] "chain $chain does not end on a synchronizer first stage"
    }
  }
  set once 1
  foreach inst $scan_flops {
    if {![dict exists $visited $inst] || [dict get $visited $inst] != 1} {
      set once 0
    }
  }
  result $once "every scan flip-flop is in exactly one chain"
}

# Spare cells
# Each group is a TIELOx1 that ties every input of one cell of each kind,
# clock and data of the flip-flop included. Outputs stay open until an ECO
# takes a spare. Only the spares may be plain flip-flops, so they are found
# by name and held apart from the scan figures above.
set spare_masters {
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  dff   DFFHQNx1_ASAP7_75t_L
  tie   TIELOx1_ASAP7_75t_L
}
# Spares that a netlist patch has taken
# With CHECK_ECO_PATCH set, the spares on its use lines may drive a net and
# have their inputs off the tie net. Every other spare must stay as laid in.
set patch_spares [dict create]
if {[info exists ::env(CHECK_ECO_PATCH)]} {
  set patch_file [open $::env(CHECK_ECO_PATCH)]
  foreach line [split [read $patch_file] "\n"] {
    if {[regexp {^use\s+(\S+)\s*$} $line -> name]} {
      dict set patch_spares $name 1
    }
  }
  close $patch_file
  result [expr {[dict size $patch_spares] > 0}] "[dict size $patch_spares] spares taken by $::env(CHECK_ECO_PATCH)"
}

set groups [dict create]
set kinds [dict create]
set spare_area 0.0
set cell_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* $master_name]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_([0-9]+)_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> row column kind]} {
    dict lappend groups "$row $column" $inst
    dict incr kinds $kind
    set spare_area [expr {$spare_area + $area}]
  } elseif {[regexp {^DFF[HL]QN} $master_name]} {
    incr plain_flops
  }
}
set spare_count [tcl::mathop::+ 0 {*}[dict values $kinds]]
set spare_share [expr {100.0 * $spare_area / $cell_area}]
result [expr {[dict size $groups] > 0 && $spare_share >= 0.8 && $spare_share <= 1.5}] [format \
  "%d spare groups, %d cells, %.1f um2, %.2f%% of the standard-cell area (0.8 to 1.5)" \
  [dict size $groups] $spare_count $spare_area $spare_share]
puts "      spares by kind: [join [lmap {kind count} [lsort -stride 2 $kinds] {format "%s %d" $kind $count}] ", "]"
result [expr {$plain_flops == 0}] "$plain_flops plain flip-flops outside the spares"

set incomplete 0
set untied 0
set driving 0
set loose 0
set on_chain 0
set idle_taken 0
dict for {key members} $groups {
  set found [dict create]
  set tie_net "NULL"
  foreach inst $members {
    regexp {_([a-z0-9]+)$} [$inst getName] -> kind
    if {![dict exists $spare_masters $kind] || [dict exists $found $kind] ||
        [[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
      incr incomplete
      continue
    }
    dict set found $kind $inst
    if {$kind eq "tie"} {
      set tie_net [[$inst findITerm L] getNet]
    }
  }
  if {[dict size $found] != [dict size $spare_masters]} {
    incr incomplete
  }

  # The tie net holds the tie cell and its own group's inputs, nothing else
  if {$tie_net eq "NULL" || [llength [$tie_net getBTerms]] > 0} {
    incr untied
  } else {
    foreach iterm [$tie_net getITerms] {
      if {[lsearch -exact $members [$iterm getInst]] < 0} {
        incr untied
      }
    }
  }

  foreach inst $members {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      incr loose
    }
    set tie_cell [string match *_tie [$inst getName]]
    set taken [dict exists $patch_spares [$inst getName]]
    set drives 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      # A spare stays off the chains. One that a patch takes may read a
      # chain net as a functional load, but it drives none.
      if {$net ne "NULL" && [dict exists $chain_nets $net] && (!$taken || ![$iterm isInputSignal])} {
        incr on_chain
      }
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ($net ne $tie_net && !$taken)} {
          incr untied
        }
      } elseif {!$tie_cell && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set drives 1
        if {!$taken} {
          incr driving
        }
      }
    }
    if {$taken && !$drives} {
      incr idle_taken
    }
  }
}
result [expr {$incomplete == 0}] "$incomplete spare groups without exactly one cell of each kind"
result [expr {$untied == 0}] "$untied spare inputs not on their group's tie cell alone"
result [expr {$driving == 0}] "$driving spare outputs that drive a net outside a patch"
if {[dict size $patch_spares] > 0} {
  result [expr {$idle_taken == 0}] "$idle_taken spares of the patch that drive nothing"
}
result [expr {$loose == 0}] "$loose spare cells not fixed"
result [expr {$on_chain == 0}] "$on_chain spare pins on a scan chain net"

puts [expr {$failures ? "FAILED: $failures checks" : "All floorplan and scan checks passed"}]
exit [expr {$failures ? 1 : 0}]
