# Copy of a netlist with one scan flip-flop bypassed (tclsh)
# The SI of stage 100 of the chain is moved to the QN of stage 98, so the
# chain loses one stage and its inversion.
lassign $argv netlist chain_list chain broken
set stage 100

proc fail {text} {
  puts stderr "break_scan: $text"
  exit 1
}

if {$argc != 4} {
  fail "usage: tclsh break_scan.tcl NETLIST CHAIN_LIST CHAIN BROKEN_NETLIST"
}

set order {}
set file [open $chain_list]
while {[gets $file line] >= 0} {
  lassign [split $line] number domain name
  if {$number eq $chain} {
    lappend order [string map {\\ {}} $name]
  }
}
close $file
if {[llength $order] <= $stage} {
  fail "chain $chain has fewer than [expr {$stage + 1}] flip-flops"
}
set source [lindex $order [expr {$stage - 2}]]
set target [lindex $order $stage]

# Pins of the two flip-flops
set file [open $netlist]
set lines [split [read $file] "\n"]
close $file

set instance ""
set index 0
foreach line $lines {
  if {[regexp {^ [A-Za-z][A-Za-z0-9_]* (\\\S+ |\S+) ?\(} $line -> name]} {
    set instance [string map {\\ {}} [string trim $name]]
  }
  if {$instance eq $source && [regexp {\.QN\((.*)\)(,|\);)$} $line -> net]} {
    set source_net $net
  }
  if {$instance eq $target && [regexp {^(.*\.SI\()(.*)(\)(,|\);))$} $line -> head net tail]} {
    set target_line $index
    set target_head $head
    set target_tail $tail
    set old_net $net
  }
  incr index
}
if {![info exists source_net] || ![info exists target_line]} {
  fail "QN of $source or SI of $target not found in $netlist"
}

# Rerouted SI
lset lines $target_line "$target_head$source_net$target_tail"
file mkdir [file dirname $broken]
set file [open $broken w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "break_scan: chain $chain, SI of $target moved from $old_net to $source_net (QN of $source)"
