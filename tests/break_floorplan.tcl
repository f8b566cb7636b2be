# Broken copy of the placed database, for the check to refuse
read_db build/oviedo_dss/place/oviedo_dss.odb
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

write_db build/oviedo_dss/broken/oviedo_dss.odb
