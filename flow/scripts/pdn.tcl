# Power grid of oviedo_dss
source flow/scripts/platform.tcl
read_db $flow_build/floorplan/2_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 strap positions
# The stacks from M6 to M8 land on M7 straps, which must stay out of the
# reserved M7 bands. One VDD and VSS pair goes in the middle of each gap
# between two bands, so the pitch of the straps is the pitch of the bands.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] < 2} {
  error "The floorplan has no reserved M7 bands"
}

set strap_width 0.544
set strap_spacing 0.5
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set band_pitch [expr {double([lindex $bands 1 0] - [lindex $bands 0 0]) / $dbu}]
set gap_centre [expr {([lindex $bands 0 1] + [lindex $bands 1 0]) / 2.0 / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m7_offset [expr {$gap_centre - $pair_width / 2 - $core_left}]

# Standard cell grid
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 that
# carries the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $band_pitch -offset $m7_offset -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 20 -offset 5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 20 -offset 5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the V6 and V8 spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The SRAM supply pins run along M4 and take the M5 straps above them.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {2 2 2 2} \
  -cells {fakeram7_256x32 fakeram7_64x256 fakeram_256x64}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $flow_build/floorplan/3_pdn.odb
