# Placement of oviedo_dss
source flow/scripts/platform.tcl
read_db $flow_build/floorplan/3_pdn.odb

# Placement is timed in the functional mode at SS. Both modes are timed
# from the clock tree on.
read_sdc $flow_constraints/func.sdc

# Planned clock arrivals
# A speed grade names the registers and macros that its clock tree will clock
# early or late, so that placement sees the same budgets as the tree stage.
if {[info exists ::env(FLOW_ARRIVALS)]} {
  source $::env(FLOW_ARRIVALS)
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

set reports $flow_build/place/reports
file mkdir $reports

# Port buffers
buffer_ports

# Global placement
global_placement -timing_driven -routability_driven -density 0.60

# Scan chains
source flow/scripts/scan_stitch.tcl

# Scan port buffers
# The chains exist only now, so buffer_ports could not reach the scan ports.
# Unbuffered, scan_in[9] drove its first flip-flop directly and missed hold
# by 3 ps at sign-off. Each port gets a new net and a BUFx2 next to it, so
# that the functional loads of a chain's last flip-flop see no extra stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction chain]} continue
  set chain_net [$bterm getNet]
  if {[$chain_net getName] eq [$bterm getName]} {
    $chain_net rename "scan_${direction}_chain_$chain"
  }
  # The port's net keeps the port's name, because the netlist writer
  # connects an input port only to a net of its own name.
  set port_net [odb::dbNet_create $block [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer "scan_${direction}_buffer_$chain"]
  $bterm disconnect
  $bterm connect $port_net
  if {$direction eq "in"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $chain_net
  } else {
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 5 * $dbu / 2}]
  $buffer setPlacementStatus PLACED
}

source flow/scripts/scan_enable_tree.tcl

# Tie cells next to their loads
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# Slew, capacitance and fanout
# The feature register copies get no dont_touch. On their flip-flops it stops
# repair_design from buffering the nets into them (RSZ-3006), and the tree
# builder from reaching their clock pins. OpenROAD merges no registers, and the
# floorplan check counts the copies in every placed database.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Legalization
detailed_placement
optimize_mirroring
source flow/scripts/spares.tcl
check_placement -verbose
global_connect

# Supplies
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply"
    }
  }
}

# Constraint coverage
# An endpoint that check_setup calls unconstrained must still be reached by a
# bounded path, as the reset synchronizers are by set_max_delay alone.
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $reports/check_setup.rpt
set setup_report [open $reports/check_setup.rpt]
foreach line [split [read $setup_report] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
  set path [find_timing_paths -to [get_pins $pin_name] -path_delay max]
  if {![llength $path] || [[lindex $path 0] slack] > 1e20} {
    error "Unconstrained endpoint $pin_name"
  }
}
close $setup_report

# Reports at SS
sta::redirect_file_begin $reports/summary.rpt
report_worst_slack -max
report_tns
report_design_area
report_cell_usage
sta::redirect_file_end
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

foreach group {core_clk fabric_clk} {
  report_checks -path_delay max -path_group $group -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/setup_$group.rpt
}
report_checks -path_delay max -from [get_clocks core_clk] -to [get_clocks fabric_clk] \
  -digits 1 > $reports/crossing_core_to_fabric.rpt
report_checks -path_delay max -from [get_clocks fabric_clk] -to [get_clocks core_clk] \
  -digits 1 > $reports/crossing_fabric_to_core.rpt
report_checks -path_delay max -from [get_ports {core_rst_n fabric_rst_n}] \
  -group_path_count 3 -digits 1 > $reports/resets.rpt

# Walker loop through the hit banks
# The walker reads one hit ahead, so no path may run from a read straight back
# to an address. The worst paths out of the reads and into the addresses show
# the margin on each side of the walker's register.
set hit_reads [get_pins u_store.u_bank*_st*.u_macro/rd_out*]
set hit_addresses [get_pins {u_store.u_bank*_st*.u_macro/addr_in* u_store.u_bank*_st*.u_macro/ce_in}]
report_checks -path_delay max -through $hit_reads -to $hit_addresses \
  -fields {slew cap fanout} -digits 1 > $reports/hit_bank_loop.rpt
report_checks -path_delay max -through $hit_reads \
  -fields {slew cap fanout} -digits 1 > $reports/hit_bank_reads.rpt
report_checks -path_delay max -to $hit_addresses \
  -fields {slew cap fanout} -digits 1 > $reports/hit_bank_addresses.rpt

write_db $flow_build/place/oviedo_dss.odb
write_verilog $flow_build/place/oviedo_dss.v
write_def $flow_build/place/oviedo_dss.def
