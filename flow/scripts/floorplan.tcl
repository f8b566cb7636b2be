# Floorplan of oviedo_dss
source flow/scripts/platform.tcl

read_verilog $flow_build/synth/1_2_yosys.v
link_design oviedo_dss

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# Outline
# The core holds the synthesized cells and the macros at 52% and is 1.5 times
# as wide as it is tall. Edges fall on whole rows and sites.
set row_height 0.27
set site_width 0.054
set margin 1.35
set utilization 0.52
set aspect 1.5

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
# Release 1.0's core is the largest that the die-area goal allows. The clock
# gates of the counters and the seed register moved ABC's mapping of the whole
# slice by 0.4%, which would add a row and seven sites, so the core stays at
# 1.0's and starts at 52.2%.
set core_width [expr {min($core_width, 183.06)}]
set core_height [expr {min($core_height, 121.77)}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Macros
# Every fakeram has its pins on the west edge (M4), so MY turns them east.
# The fakeram pins are 24 nm squares on M4, 12 nm above a multiple of 48 nm
# from the macro's origin, and the M4 tracks run 12 nm above each multiple of
# 48 nm. So each SRAM's y is rounded to 48 nm, towards the core centre, which
# puts every pin on a track.
proc place_sram {inst x y orient} {
  set pitch [um 0.048]
  set y_dbu [um $y]
  if {$y < $::core_bottom + ($::core_top - $::core_bottom) / 2} {
    set y_dbu [expr {($y_dbu + $pitch - 1) / $pitch * $pitch}]
  } else {
    set y_dbu [expr {$y_dbu / $pitch * $pitch}]
  }
  set y [expr {double($y_dbu) / $::dbu}]
  $inst setOrient $orient
  $inst setLocation [um $x] $y_dbu
  $inst setPlacementStatus FIRM
  puts [format "  %-36s %-4s at %7.2f %7.2f" [$inst getName] $orient $x $y]
}

set hit_width 8.36
set hit_height 42.0
set hit_channel 19.98
set hit_gap 2.16
set station_x [list \
  $core_left \
  [expr {$core_left + $hit_width + $hit_channel}] \
  [expr {$core_left + 2 * $hit_width + $hit_channel + $hit_gap}]]
set station_orient {MY R0 MY}

set weight_height 46.8
set table_width 16.72
set table_height 42.0
set table_edge 16.2

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_bank([01])_st([012])\.u_macro$} $name -> bank station]} {
    # Station columns, with bank set 0 against the south edge and bank set 1 against the north edge
    set x [lindex $station_x $station]
    set y [expr {$bank == 0 ? $core_bottom : $core_top - $hit_height}]
    place_sram $inst $x $y [lindex $station_orient $station]
  } elseif {[regexp {u_weights\..*u_macro$} $name]} {
    # Weight memory against the north edge, east of centre, pins west to the network
    set x [expr {$core_left + round($core_width / 2 / $site_width) * $site_width}]
    place_sram $inst $x [expr {$core_top - $weight_height}] R0
  } elseif {[regexp {u_extrap\..*u_macro$} $name]} {
    # Window table, pins west to the extrapolation logic, seed registers east of it
    set x [expr {$core_right - $table_edge - $table_width}]
    set y [expr {$core_bottom + round(($core_height - $table_height) / 2 / $row_height) * $row_height}]
    place_sram $inst $x $y R0
  } elseif {[[$inst getMaster] isBlock]} {
    error "Macro [$inst getName] has no place in the floorplan"
  }
}

# Rows, taps and end caps
# The 2 um halo keeps rows clear of the SRAM edges.
tapcell -distance 25 -halo_width_x 2 -halo_width_y 2 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins
set hit_pins {}
set seed_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match hit_* $name]} {
    lappend hit_pins $name
  } elseif {[string match seed_* $name]} {
    lappend seed_pins $name
  } elseif {[regexp {^(ahb_|scan_|core_|fabric_)} $name]} {
    lappend north_pins $name
  } else {
    error "Port $name has no edge"
  }
}

# Hit pins sit between the two rows of hit banks, where the ingest logic is.
set hit_low [expr {$core_bottom + $hit_height + 2}]
set hit_high [expr {$core_top - $hit_height - 2}]
set_io_pin_constraint -pin_names $hit_pins -region left:$hit_low-$hit_high
set_io_pin_constraint -pin_names $seed_pins -region right:*
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers M4 -ver_layers M5

# Reserved M7 bands
# One M7 track in three is kept for the trigger buses that cross the slice.
# Each band is a whole number of tracks, centred in its share of the width.
set m7 [$tech findLayer M7]
set track_pitch 0.064
set track_offset 0.016
set band_count [expr {round($die_width / 15.0)}]
set band_period [expr {$die_width / $band_count}]
set band_tracks [expr {round($band_period / $track_pitch / 3)}]
set band_width [expr {$band_tracks * $track_pitch}]

for {set band 0} {$band < $band_count} {incr band} {
  set centre [expr {($band + 0.5) * $band_period}]
  set first_track [expr {round(($centre - $band_width / 2 - $track_offset) / $track_pitch)}]
  set left [expr {$track_offset + ($first_track - 0.5) * $track_pitch}]
  set right [expr {$left + $band_width}]
  odb::dbObstruction_create $block $m7 [um $left] 0 [um $right] [um $die_height]
}
puts [format "M7 bands: %d of %.3f um every %.3f um" $band_count $band_width $band_period]

write_db $flow_build/floorplan/1_floorplan.odb
