# Hand-off views of oviedo_dss
set view $::env(VIEW)
set views $::env(VIEWS)
file mkdir $views

# Constraints
# The hand-off pair of each mode is copied only if, with every file under
# constraints/ that a pair or the committed SDC sources read in place, the two
# give the same commands in the same order. Comments and blank lines are left
# out.
proc sdc_commands {path} {
  set commands {}
  set command ""
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} continue
    if {[regexp {^source\s+(.+)$} $text -> included]} {
      set included [string map [list {[file dirname [info script]]} [file dirname $path]] $included]
      if {[string match constraints/* $included]} {
        lappend commands {*}[sdc_commands $included]
        continue
      }
    }
    lappend commands [regsub -all {\s+} $text " "]
  }
  close $channel
  return $commands
}

if {$view eq "constraints"} {
  foreach mode {func shift} {
    set pair [list constraints/handoff/${mode}_ports.sdc constraints/handoff/${mode}_internal.sdc]
    set split [concat [sdc_commands [lindex $pair 0]] [sdc_commands [lindex $pair 1]]]
    if {$split ne [sdc_commands constraints/$mode.sdc]} {
      error "constraints/handoff/${mode}_*.sdc no longer add up to constraints/$mode.sdc"
    }
    foreach file $pair {
      file copy -force $file $views/oviedo_dss_[file tail $file]
    }
  }
  exit
}

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Abstract
if {$view eq "abstract"} {
  # pdngen makes the supply pins on M9 only. The M8 stripes become pin shapes
  # too, in this session alone, so that the top can connect on either layer.
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    $bpin setPlacementStatus FIRM
  }

  write_abstract_lef -bloat_occupied_layers $views/oviedo_dss_occupied.lef

  # Reserved M7 bands
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $bands]} {
    error "The database has no reserved M7 bands"
  }

  # Obstructions
  # The writer covers every layer in use from edge to edge. M7 is obstructed
  # only between the bands, so that the trigger buses can cross. M8 and M9
  # carry nothing but the supply stripes, which are pins.
  set die [$block getDieArea]
  set bottom [expr {double([$die yMin]) / $dbu}]
  set top [expr {double([$die yMax]) / $dbu}]
  set m7 {}
  set left [$die xMin]
  foreach band [lsort -integer -index 0 $bands] {
    lappend m7 [list $left [lindex $band 0]]
    set left [lindex $band 1]
  }
  lappend m7 [list $left [$die xMax]]

  set channel [open $views/oviedo_dss_occupied.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set abstract {}
  set layer ""
  set section ""
  foreach line $lines {
    if {[regexp {^  OBS$} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^  END$} $line]} {
      lappend abstract "    LAYER M7 ;"
      foreach span $m7 {
        lassign $span x0 x1
        if {$x1 > $x0} {
          lappend abstract [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {double($x0) / $dbu}] $bottom [expr {double($x1) / $dbu}] $top]
        }
      }
      set section ""
    } elseif {$section eq "obs" && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
      if {$layer in {M7 M8 M9}} continue
    } elseif {$section eq "obs" && $layer in {M7 M8 M9}} {
      continue
    }
    lappend abstract $line
  }
  set channel [open $views/oviedo_dss.lef w]
  puts -nonewline $channel [join $abstract "\n"]
  close $channel
  file delete $views/oviedo_dss_occupied.lef
  exit
}

# Timing model
# One corner and one mode per session, because with several corners loaded
# the fast model takes the slow clock-to-output times.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach sram {fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
  read_liberty $liberty_dir/$sram.lib
}

read_sdc constraints/handoff/model_$mode.sdc

# Before the routed database exists, VIEW_SPEF=placement times the placed
# one on estimated wires instead.
if {$::env(VIEW_SPEF) eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(VIEW_SPEF)
}

write_timing_model -library_name oviedo_dss_${mode}_$corner -cell_name oviedo_dss \
  $views/oviedo_dss_${mode}_$corner.lib
