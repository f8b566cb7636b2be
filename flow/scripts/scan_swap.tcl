# Scan flip-flops in place of the plain ones
source flow/scripts/platform.tcl
read_db $flow_build/floorplan/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Each DFFHQN or DFFLQN has an SDFH or SDFL twin with the same CLK, D and QN.
# The twin has two more pins, so odb cannot swap the master in place: a new
# instance takes over the connections and the name.
# The reset synchronizers use DFFASRHQN, which has no scan twin, and stay out
# of the chains: their asynchronous clear is what makes them work, and a scan
# flip-flop has none.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(S?L)$} $master_name -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "No scan twin for $master_name"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin ${name}_scan]
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  } elseif {[string match DFFASRHQN* $master_name]} {
    lappend kept "[$inst getName] ($master_name)"
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "[$inst getName] ($master_name) has no scan twin"
  }
}

puts "Scan flip-flops: $swapped"
puts "Left unscanned, asynchronous clear without a scan twin: [llength $kept]"
foreach name [lsort $kept] {
  puts "  $name"
}

write_db $flow_build/floorplan/2_scan_swap.odb
