# Repair of one mode on extracted parasitics of the routed oviedo_dss
# ECO_INPUT and ECO_SPEF name the routed database and its parasitics, and
# ECO_OUTPUT the database to write, with its SPEF beside it.
source flow/scripts/paths.tcl
read_db $::env(ECO_INPUT)
source flow/scripts/corners.tcl
source flow/scripts/reports.tcl

set output $::env(ECO_OUTPUT)
set output_spef [file rootname $output].spef
set reports $flow_build/eco/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $flow_constraints/$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

sta::redirect_file_begin $reports/${mode}_before.rpt
report_corners
sta::redirect_file_end
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${mode}_electrical_before.rpt

# Cells before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Port registers far from the mean
# The port budgets count from the registers' mean arrival, and sign-off holds
# every register on a port path to within 41.7 ps of it at SS. The first and
# last flip-flop of each chain sit on the paths of scan_in and scan_out, and
# since the chains follow the tree they lie wherever their leaf nets put them.
# A port register more than 35 ps late gets its leaf buffer and the buffer
# above it resized to BUFx16f, which takes several ps off each level.
if {$mode eq "func"} {
  set clock_latency [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set times {}
  dict for {pin pin_corners} $clock_latency {
    lappend times [dict get $pin_corners SS]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set at_ports [port_registers]
  set fast_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set resized_clock {}
  dict for {pin pin_corners} $clock_latency {
    set name [sta::get_full_name $pin]
    set late [expr {[dict get $pin_corners SS] - $mean}]
    if {$late <= 35e-12 || ![dict exists $at_ports [string range $name 0 [string last / $name]-1]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$level < 2} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set buffer [$driver getInst]
      if {[[$buffer getMaster] getName] ne [$fast_buffer getName]} {
        $buffer swapMaster $fast_buffer
        dict set resized_clock [$buffer getName] 1
      }
      set net [[$buffer findITerm A] getNet]
    }
    puts [format "Port register %s %.1f ps after the mean at SS" $name [expr {$late * 1e12}]]
  }
  puts "[dict size $resized_clock] clock buffers resized for late port registers"
}

# Repairs
# Global routing is rebuilt in incremental mode, so that the repairs see
# routed parasitics and the router keeps the wires of untouched nets. The
# margins are small, because the session reads the extracted parasitics at
# every corner as sign-off does, and only the rerouted nets move again. Setup
# is repaired up to 10 ps, since the functional mode must keep release 1.0's
# +7.3 ps at SS and sign-off agrees with this session to 0.1 ps there.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 3 -verbose

# Legalization of the new and resized cells only
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are rebuilt
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO $mode: [llength $changed] new or resized cells, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/${mode}_congestion.rpt
global_connect

# A round without changes keeps the routing and the parasitics as they are.
if {[dict size $touched]} {
  detailed_route \
    -output_drc $reports/${mode}_route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
  write_db $output
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output_spef
} else {
  write_db $output
  file copy -force $::env(ECO_SPEF) $output_spef
}
foreach corner $corners {
  read_spef -corner $corner $output_spef
}

report_stage $reports
