# Broken copy of the placed database, for the check to refuse
source flow/scripts/paths.tcl
read_db $flow_build/place/oviedo_dss.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Window table 6 um from the east edge
set table [$block findInst u_extrap.u_table.u_macro]
set box [$table getBBox]
$table setPlacementStatus PLACED
$table setLocation [expr {[$core xMax] - 6 * $dbu - [$box getDX]}] [$box yMin]
$table setPlacementStatus FIRM

# First hit bank turned by 90 degrees
set bank [$block findInst u_store.u_bank0_st0.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus FIRM

# Weight memory 24 nm lower, half a track off the M4 grid
set weights [$block findInst u_weights.u_weight_mem.u_macro]
set box [$weights getBBox]
$weights setPlacementStatus PLACED
$weights setLocation [$box xMin] [expr {[$box yMin] - round(0.024 * $dbu)}]
$weights setPlacementStatus FIRM

# First spare NAND2 with input B left floating
# odb refuses to rewire a dont_touch cell, as an ECO must also know.
set spares [lsort [lmap inst [$block getInsts] {$inst getName}]]
set nand [$block findInst [lindex [lsearch -all -inline -regexp $spares {^spare_.*_nand2$}] 0]]
$nand setDoNotTouch 0
[[$nand findITerm B] getNet] setDoNotTouch 0
[$nand findITerm B] disconnect

# First spare flip-flop stitched into a chain, in front of a scan flip-flop
# that follows another one
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set chain_net [[$inst findITerm SI] getNet]
  set driver [$chain_net getFirstOutput]
  if {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]} break
}
set flop [$block findInst [lindex [lsearch -all -inline -regexp $spares {^spare_.*_dff$}] 0]]
set spare_net [odb::dbNet_create $block [$flop getName]_chain]
$flop setDoNotTouch 0
[[$flop findITerm D] getNet] setDoNotTouch 0
[$flop findITerm D] disconnect
[$flop findITerm D] connect $chain_net
[$flop findITerm QN] connect $spare_net
[$inst findITerm SI] disconnect
[$inst findITerm SI] connect $spare_net
puts "Broken spares: [$nand getName] B floating, [$flop getName] in front of [$inst getName]"

write_db $flow_build/broken/oviedo_dss.odb
