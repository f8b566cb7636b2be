# Spare cells for metal-only ECOs
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells of a group
# The flip-flop is a plain DFFHQNx1, so that the chains never take it.
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  dff   DFFHQNx1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set group_width [$tie_master getWidth]
foreach {kind cell} $spare_kinds {
  incr group_width [[$db findMaster $cell] getWidth]
}

# Macro keep-outs, with the 2 um halo of the floorplan's rows
set halo [expr {2 * $dbu}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc in_keepout {left bottom right top} {
  foreach box $::keepouts {
    lassign $box box_left box_bottom box_right box_top
    if {$right > $box_left && $left < $box_right && $top > $box_bottom && $bottom < $box_top} {
      return 1
    }
  }
  return 0
}

# The placed cells are locked for the legalization below, so that only the
# spares move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Grid of 15 by 11 points, about 12.2 um apart across and 11.1 um up
# A group at each point outside the keep-outs gives about 1% of the final
# standard-cell area in spares.
set columns 15
set rows 11
set row_height [$tie_master getHeight]
set column_pitch [expr {double([$core dx]) / $columns}]
set row_pitch [expr {double([$core dy]) / $rows}]
set spares {}
set groups 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $column_pitch - $group_width / 2)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $row_pitch / $row_height) * $row_height}]
    if {[in_keepout $x $y [expr {$x + $group_width}] [expr {$y + $row_height}]]} continue

    set prefix spare_${row}_${column}
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set group [list $tie]
    foreach {kind cell} $spare_kinds {
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend group $inst
    }

    foreach inst $group {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    $low setDoNotTouch 1
    lappend spares {*}$group
    incr groups
  }
}

# Legalization of the spares alone
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Supplies first, because global_connect skips a cell marked dont_touch.
# Repair, legalization and tie handling later in the flow must leave them.
global_connect
set spare_area 0.0
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "Spare cells: %d groups of %d cells, %d cells, %.1f um2" \
  $groups [expr {[llength $spare_kinds] / 2 + 1}] [llength $spares] $spare_area]
