# Paths through the SRAMs with derates founded on the kit's spread
# The SRAMs have a typical view only, and the mode SDC gives them a 10%
# derate at every corner. The specification (Timing budget) founds a derate
# on the spread of the kit's own cells between corners: delays 1.58 late and
# 0.67 early, setup constraints 1.58, hold constraints 1.10. This session
# times one corner, SRAM_CORNER (SS or FF), with the SDC's derate and then
# with that one, on the database SRAM_ODB and its SPEF SRAM_SPEF, and
# appends the figures to SRAM_OUT. The walker is the path from a hit-bank
# read into the compare registers.
source flow/scripts/paths.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set process $::env(SRAM_CORNER)
if {$process ni {SS FF}} {
  error "SRAM_CORNER must be SS or FF, not $process"
}
set database [expr {[info exists ::env(SRAM_ODB)] ? $::env(SRAM_ODB) : "$flow_build/final/final.odb"}]
set spef [expr {[info exists ::env(SRAM_SPEF)] ? $::env(SRAM_SPEF) : "$flow_build/final/oviedo_dss.spef"}]
set output [expr {[info exists ::env(SRAM_OUT)] ? $::env(SRAM_OUT) : "$flow_build/records/sram_estimate.txt"}]
file mkdir [file dirname $output]

read_db $database
source flow/scripts/corner_liberty.tcl
set ::clock_tree_built 1
read_sdc $flow_constraints/func.sdc
read_spef $spef

set block [ord::get_db_block]
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set group [dict get {fakeram7_256x32 "hit banks" fakeram7_64x256 "weight memory" fakeram_256x64 "window table"} [$master getName]]
  dict lappend groups $group [$inst getName]
}
if {[dict size $groups] != 3} {
  error "expected three kinds of SRAM, found [dict keys $groups]"
}
set hit_reads [get_pins -of_objects [get_cells [dict get $groups "hit banks"]] -filter "direction == output"]
set compare [get_pins u_enum.*/D]

# Worst path of a search: its slack, start and end, and for a path that
# starts at a hit-bank read the read delay as timed, from the bank's clock
# pin to its data output (late arrivals). The figures are taken at once,
# since a path of one search does not outlive the next.
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    error "no $delay path for $args"
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set figures [dict create slack [get_property $path slack] start [get_full_name $start] \
    end [get_full_name [get_property $path endpoint]]]
  if {[regexp {^(.*u_macro)/rd_out} [get_full_name $start] -> sram]} {
    dict set figures read [expr {[get_property $start arrival_max_rise] - [get_property [get_pins $sram/clk] arrival_max_rise]}]
  }
  return $figures
}

proc figures {derate} {
  global process groups hit_reads compare
  set lines {}
  if {$process eq "SS"} {
    set path [worst max -through $hit_reads -to $compare]
    if {![dict exists $path read]} {
      error "the walker's path starts at [dict get $path start], not at a hit-bank read"
    }
    lappend lines [format "%s %-10s walker setup %+8.1f ps, hit-bank read %6.1f ps as timed (%s -> %s)" \
      $process $derate [dict get $path slack] [dict get $path read] [dict get $path start] [dict get $path end]]
  }
  dict for {group names} $groups {
    set cells [get_cells $names]
    foreach {check delay side} {setup max -to setup max -from hold min -to hold min -from} {
      set path [worst $delay $side $cells]
      lappend lines [format "%s %-10s %-5s %-5s %-14s %+8.1f ps (%s -> %s)" $process $derate $check \
        [expr {$side eq "-to" ? "into" : "out of"}] $group [dict get $path slack] [dict get $path start] [dict get $path end]]
    }
  }
  return $lines
}

set lines [figures "SDC"]
set srams [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.58 $srams
set_timing_derate -early -cell_delay 0.67 $srams
set_timing_derate -late -cell_check 1.58 $srams
set_timing_derate -early -cell_check 1.10 $srams
lappend lines {*}[figures "spread"]

set file [open $output a]
foreach line $lines {
  puts $file $line
  puts $line
}
close $file
