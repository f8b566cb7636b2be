# Clock tree figures of oviedo_dss at one corner
# The corner comes from CLOCK_CORNER (SS, TT or FF), and each corner runs in
# a session of its own, as for the hand-off views.
source flow/scripts/paths.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set process $::env(CLOCK_CORNER)
if {$process ni {SS TT FF}} {
  error "CLOCK_CORNER must be SS, TT or FF, not $process"
}
set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$flow_build/final/final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$flow_build/final/oviedo_dss.spef"}]
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "spef"}]
set records $flow_build/records
set output [expr {[info exists ::env(CLOCK_FIGURES)] ? $::env(CLOCK_FIGURES) : "$records/clock_figures_$process.txt"}]
file mkdir [file dirname $output]

read_db $database

source flow/scripts/corner_liberty.tcl

# Constraints and parasitics
# The placement estimate is for trying the script on a database that has not
# been routed yet. Its figures are not the routed ones.
set ::clock_tree_built 1
read_sdc $flow_constraints/func.sdc
if {$parasitics eq "spef"} {
  read_spef $spef
  set source_note "parasitics from $spef"
} elseif {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source_note "placement parasitics estimate, not extracted"
} else {
  error "CLOCK_PARASITICS must be spef or placement, not $parasitics"
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [string trim [sta::redirect_string_end]]

# Figures of a group of clock pins
# Latency is the arrival of the rising edge midway between the early and the
# late path, so the SDC's 5% derate drops out.
proc pin_figures {pins} {
  set latencies {}
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend latencies [expr {($early + $late) / 2}]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  return [list [llength $pins] $low $mean $high [expr {$high - $low}] $worst_slew $worst_pin]
}

# Skew as report_clock_skew finds it, with derates and CRPR
# Its -clocks option fails in this OpenSTA on a variable that is never set,
# so the report covers every clock and is split at its Clock lines.
set tool_skew {}
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 1
  set text [sta::redirect_string_end]
  set clock ""
  foreach line [split $text \n] {
    regexp {^Clock (\S+)$} $line -> clock
    if {[regexp "^\\s*(-?\[0-9.\]+) $check skew\$" $line -> skew]} {
      dict set tool_skew $clock $check $skew
    }
  }
}

# Pins per clock
# The SRAM clock pins are counted apart.
set slew_limit [expr {$process eq "TT" ? "60" : "-"}]
set rows {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      lappend srams $pin
    } else {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    error "$name reaches no register"
  }
  if {![dict exists $tool_skew $name setup] || ![dict exists $tool_skew $name hold]} {
    error "report_clock_skew gave no skew for $name"
  }
  lappend rows [list $name registers {*}[pin_figures $registers] \
    [dict get $tool_skew $name setup] [dict get $tool_skew $name hold] $slew_limit]
  if {[llength $srams]} {
    lappend rows [list $name SRAMs {*}[pin_figures $srams] - - $slew_limit]
  }
}

# Tree cells by level and cell
# Levels count from the clock port, through buffers, inverters and clock
# gates, down to the registers and SRAMs.
set block [ord::get_db_block]
set tree_cells {}
set frontier {}
foreach name {core_clk fabric_clk} {
  lappend frontier [list [$block findNet $name] 1]
}
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)} $master]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      dict incr tree_cells [list $level $master]
      set driven [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$driven ne "NULL"} {
        lappend next [list $driven [expr {$level + 1}]]
      }
    }
  }
  set frontier $next
}

# Groups of core_clk registers
# The ungated registers form one group and the registers below each clock
# gate another. For each group: its registers, their latency, and the
# clock path of its first register, cell by cell from the port with the
# arrival at each output. Delay buffers of the tree builder are named
# delaybuf_*.
proc clock_chain {pin} {
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [$net getName] ne "core_clk"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set is_gate [string match ICG* $master]
    set name [string map {\\ {}} [$inst getName]]
    set output [get_pins $name/[expr {$is_gate ? "GCLK" : "Y"}]]
    set arrival [expr {([get_property $output arrival_min_rise] + [get_property $output arrival_max_rise]) / 2}]
    set chain [linsert $chain 0 [list $name [regsub {_ASAP7_75t_[LR]$} $master ""] $arrival $is_gate]]
    set net [[$inst findITerm [expr {$is_gate ? "CLK" : "A"}]] getNet]
  }
  return $chain
}

set groups {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} continue
  set chain [clock_chain $pin]
  set group ungated
  foreach cell $chain {
    if {[lindex $cell 3]} {
      set group [lindex $cell 0]
      break
    }
  }
  set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  if {![dict exists $groups $group]} {
    dict set groups $group [list $latency [get_full_name $pin] $chain]
  } else {
    dict set groups $group [linsert [dict get $groups $group] 0 $latency]
  }
}
set group_rows {}
dict for {group entry} $groups {
  set chain [lindex $entry end]
  set first [lindex $entry end-1]
  set latencies [lrange $entry 0 end-2]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set builder [llength [lsearch -all -glob [lmap cell $chain {lindex $cell 0}] delaybuf_*]]
  lappend group_rows [list $group [llength $latencies] $mean [tcl::mathfunc::min {*}$latencies] \
    [tcl::mathfunc::max {*}$latencies] [llength $chain] $builder $first $chain]
}
set group_rows [lsort -real -decreasing -index 2 $group_rows]

# Clock network power
# Every clock net toggles twice a cycle, and a gated clock at the default
# activity of its enable, so this is not the workload figure of sign-off.
sta::redirect_string_begin
report_power
set power_text [sta::redirect_string_end]
set clock_power ""
foreach line [split $power_text \n] {
  if {[regexp {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    set clock_power [format "%.3f mW (internal %.3f, switching %.3f, leakage %.4f)" \
      [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
  }
}
if {$clock_power eq ""} {
  error "report_power gave no Clock group"
}

# Table
set file [open $output w]
puts $file "Generated by flow/scripts/clock_figures.tcl from $database"
puts $file "Corner $process, $source_note, times in ps"
puts $file [string map {\n " "} $annotation]
puts $file ""
set format "%-10s %-9s %5s  %7s %7s %7s %7s  %7s %7s  %7s %7s"
puts $file [format $format "" "" "" latency "" "" "" skew "" "slew" ""]
puts $file [format $format clock sinks pins min mean max spread setup hold max limit]
foreach row $rows {
  lassign $row name sinks count low mean high spread worst_slew worst_pin setup_skew hold_skew limit
  puts $file [format $format $name $sinks $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
    [format %.1f $spread] $setup_skew $hold_skew [format %.1f $worst_slew] $limit]
}
puts $file ""
foreach row $rows {
  lassign $row name sinks count low mean high spread worst_slew worst_pin
  puts $file [format "Worst slew of %s %s: %.1f at %s" $name $sinks $worst_slew $worst_pin]
}
puts $file ""
puts $file "Clock tree cells by level from the port"
set total 0
foreach key [lsort -index 0 -integer [dict keys $tree_cells]] {
  puts $file [format "  level %2d  %-26s %5d" {*}$key [dict get $tree_cells $key]]
  incr total [dict get $tree_cells $key]
}
puts $file "  total $total"
puts $file "Clock network power at the default activity: $clock_power"
puts $file ""
puts $file "Groups of core_clk registers by mean latency (cells: on the path of the"
puts $file "group's first register, from the port; builder: of them, the builder's delay buffers)"
puts $file [format "  %-56s %5s %7s %7s %7s %5s %7s" group regs mean min max cells builder]
foreach row $group_rows {
  lassign $row group count mean low high cells builder
  puts $file [format "  %-56s %5d %7.1f %7.1f %7.1f %5d %7d" $group $count $mean $low $high $cells $builder]
}
foreach row [list [lindex $group_rows 0] [lindex $group_rows [lsearch -index 0 $group_rows ungated]]] {
  lassign $row group count mean low high cells builder first chain
  puts $file ""
  puts $file "Clock path of $first ($group)"
  foreach cell $chain {
    lassign $cell name master arrival
    puts $file [format "  %-64s %-8s %7.1f" $name $master $arrival]
  }
}
puts $file ""
puts $file "Latency is counted from the clock port, midway between early and late arrival."
puts $file "Spread is the max minus the min latency. Skew is report_clock_skew's, with derates and CRPR."
puts $file "Slew is the worst at the clock pins, and the limit is the typical corner's."
close $file

set file [open $output]
puts [read $file]
close $file
