# Numbered port constraints of oviedo_dss against the block's own SDC
# openroad runs this file once for each set of constraints and writes a table
# of port slacks and the constraints as read. tclsh then compares two such
# tables.

# Tolerance
# The numbers are written to 1 fs, so a right copy agrees to a few fs. A
# wrong register or a wrong side of the clock arrival moves a port by
# picoseconds.
set tolerance 0.01

proc fail {message} {
  puts "SDC NUMBERS CHECK ERROR: $message"
  puts "SDC NUMBERS CHECK FAIL"
  exit 2
}

proc read_lines {path} {
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

# Comparison (tclsh)
if {[info commands read_db] eq ""} {
  lassign $argv reference numbers
  foreach side {reference numbers} {
    set slacks($side) {}
    foreach line [read_lines [set $side]] {
      if {[llength $line] != 6} {
        fail "[set $side]: unparsed line '$line'"
      }
      dict set slacks($side) [lrange $line 0 4] [lindex $line 5]
    }
    # Port delays and bounds to ports are compared through the slacks.
    set commands($side) {}
    set bounds($side) 0
    set command ""
    foreach line [read_lines [set $side].sdc] {
      if {[string index $line end] eq "\\"} {
        append command [string range $line 0 end-1]
        continue
      }
      append command $line
      set text [regsub -all {\s+} $command " "]
      set command ""
      if {$text eq "" || [string index $text 0] eq "#"} continue
      if {[regexp {^set_(input|output)_delay } $text]} continue
      # write_sdc gives a bound to several ports as a list of get_ports.
      if {[regexp {^set_max_delay .*-to \[(list \[)?get_ports } $text]} {
        incr bounds($side)
        continue
      }
      lappend commands($side) $text
    }
  }

  set errors {}
  if {[lsort [dict keys $slacks(reference)]] ne [lsort [dict keys $slacks(numbers)]]} {
    fail "the two sessions did not time the same ports"
  }
  if {$commands(reference) ne $commands(numbers)} {
    foreach line $commands(reference) {
      if {$line ni $commands(numbers)} {
        lappend errors "only in the reference: $line"
      }
    }
    foreach line $commands(numbers) {
      if {$line ni $commands(reference)} {
        lappend errors "only in the numbers: $line"
      }
    }
    if {![llength $errors]} {
      lappend errors "the constraints other than port delays come in another order"
    }
  }

  set compared 0
  set worst 0.0
  set worst_key ""
  dict for {key slack} $slacks(reference) {
    set other [dict get $slacks(numbers) $key]
    if {$slack eq "none" && $other eq "none"} continue
    if {$slack eq "none" || $other eq "none"} {
      lappend errors "[join $key] reference $slack, numbers $other"
      continue
    }
    incr compared
    set difference [expr {abs($slack - $other)}]
    if {$difference > $worst} {
      set worst $difference
      set worst_key $key
    }
    if {$difference > $tolerance} {
      lappend errors [format "%s reference %.3f ps, numbers %.3f ps" [join $key] $slack $other]
    }
  }
  if {!$compared} {
    fail "no port path was timed"
  }

  puts [format "      %d port slacks compared, worst difference %.4f ps (%s), tolerance %.2f ps" \
    $compared $worst [join $worst_key] $tolerance]
  puts "      [llength $commands(reference)] other constraints compared as written by write_sdc, bounds to ports $bounds(reference) and $bounds(numbers)"
  foreach error [lrange $errors 0 39] {
    puts "FAIL  $error"
  }
  if {[llength $errors]} {
    puts "      mismatches: [llength $errors]"
    puts "SDC NUMBERS CHECK FAIL"
    exit 1
  }
  puts "SDC NUMBERS CHECK PASS"
  exit 0
}

# Timing (openroad)
# The session is set up as the numbers were written: parasitics, then the
# constraints with the tree built, then the parasitics again for the load.
set corner $::env(CHECK_CORNER)
set table $::env(CHECK_TABLE)
read_db $::env(VIEW_DB)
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
suppress_message STA 1010

# Through the clear arcs, as the numbers were written
sta::set_preset_clr_arcs_enabled 1

read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
foreach file $::env(CHECK_SDC) {
  read_sdc $file
}
read_spef $::env(VIEW_SPEF)

# Port slacks
# Every data edge of every port, against each clock that captures from an
# input or launches to an output, with none where no path exists.
set channel [open $table w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      foreach delay {max min} {
        set found [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay]
        set slack [expr {[llength $found] ? [format %.4f [get_property [lindex $found 0] slack]] : "none"}]
        puts $channel [list $name from [get_full_name $port] $edge $delay $slack]
      }
    }
  }
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      foreach delay {max min} {
        set found [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay]
        set slack [expr {[llength $found] ? [format %.4f [get_property [lindex $found 0] slack]] : "none"}]
        puts $channel [list $name to [get_full_name $port] $edge $delay $slack]
      }
    }
  }
}

# Port to port paths
# They are timed apart, because a register path is the worst at most ports
# and would hide a reset or a crossing bound that ends at a port.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach port $outputs {
  foreach edge {rise fall} {
    foreach delay {max min} {
      set found [find_timing_paths -from $inputs -${edge}_to $port -path_delay $delay]
      set slack [expr {[llength $found] ? [format %.4f [get_property [lindex $found 0] slack]] : "none"}]
      puts $channel [list ports through [get_full_name $port] $edge $delay $slack]
    }
  }
}
close $channel
write_sdc $table.sdc
