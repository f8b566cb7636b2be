# Routing of a metal-only ECO on the routed database
# ECO_ODB is the patched database from eco_connect.tcl, in which the changed
# nets (ECO_CHANGED) have no wiring. ECO_ACCESS lists nets whose wiring goes
# too, because an earlier attempt found one of their pins without an access
# point (DRT-1231). These nets get new guides from a global route on M2 to
# M6, and the detailed router then routes them among the wiring that stays.
# It checks every rule against every wire, the neighbours' included, and
# moves a neighbour's wiring where a violation needs it; the final stage
# measures which nets changed.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

proc read_list {path} {
  set names {}
  if {[file exists $path]} {
    set channel [open $path]
    while {[gets $channel name] >= 0} {
      if {$name ne ""} {
        lappend names $name
      }
    }
    close $channel
  }
  return $names
}
set changed [read_list $::env(ECO_CHANGED)]
set access [read_list $::env(ECO_ACCESS)]
if {![llength $changed]} {
  puts stderr "ECO route: $::env(ECO_CHANGED) names no net"
  exit 1
}

# The layers of the flow's routing stage. M7 gets no capacity for the nets
# routed here, so that they stay below the reserved M7 bands and the M7
# routing keeps every shape; the wiring that stays keeps its M7 guides.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 1.0

# Global routing of the nets to route alone
# Every other signal net keeps the guides that the flow's routing stage left
# in the database. It is marked special while the global router runs, so that
# the router leaves it and its guides alone, and unmarked before the detailed
# router, which then sees it as a regular net with its wiring.
set to_route {}
foreach name [concat $changed $access] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts stderr "ECO route: net $name is not in the database"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    if {[lsearch -exact $changed $name] >= 0} {
      puts stderr "ECO route: changed net $name still has wiring"
      exit 1
    }
    odb::dbWire_destroy [$net getWire]
  }
  dict set to_route $name 1
}
set marked {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $to_route [$net getName]]} continue
  $net setSpecial
  lappend marked $net
}
puts "ECO route: [llength $changed] changed nets and [llength $access] nets of pins without access to route, [llength $marked] nets kept"
global_route -congestion_report_file $reports/congestion.rpt -verbose
foreach net $marked {
  $net clearSpecial
}
set unguided {}
dict for {name _} $to_route {
  if {![llength [[$block findNet $name] getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  puts stderr "ECO route: no guides for [llength $unguided] nets to route: [lrange $unguided 0 9]"
  exit 1
}
set kept_unguided 0
foreach net $marked {
  if {[$net getWire] ne "NULL" && ![llength [$net getGuides]]} {
    incr kept_unguided
  }
}
puts "ECO route: [expr {[llength $marked] - $kept_unguided}] kept nets with guides, $kept_unguided without"

if {[catch {detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1} message]} {
  puts stderr "ECO route: the detailed router stopped: $message"
  exit 3
}
check_antennas -report_file $reports/antenna.rpt
write_def $::env(ECO_ROUTED_DEF)
