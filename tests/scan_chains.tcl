# Chain table and cell list for the scan shift simulation (tclsh)
lassign $argv netlist chain_list out_dir
set chain_count 16
set fabric_chain 15

proc fail {text} {
  puts stderr "scan_chains: $text"
  exit 1
}

if {$argc != 3} {
  fail "usage: tclsh scan_chains.tcl NETLIST CHAIN_LIST OUT_DIR"
}

# Instances and masters of the netlist
# Names are compared without backslashes, because odb escapes the brackets of
# flattened names and Verilog escapes the whole name instead.
if {[catch {open $netlist} file]} {
  fail "cannot read the netlist $netlist"
}
set masters [dict create]
set portless [dict create]
set used [dict create]
while {[gets $file line] >= 0} {
  if {![regexp {^ ([A-Za-z][A-Za-z0-9_]*) (\\\S+ |\S+) ?\((.*)$} $line -> master name rest]} continue
  if {$master in {module wire input output inout assign}} continue
  set name [string map {\\ {}} [string trim $name]]
  dict set masters $name $master
  dict set used $master 1
  if {[string trim $rest] eq ");"} {
    dict set portless $master 1
  }
}
close $file
set scan_flops [dict filter $masters value SDF*]
if {[dict size $masters] == 0} {
  fail "no instances found in $netlist"
}

# Chains as the flow stitched them
if {[catch {open $chain_list} file]} {
  fail "cannot read the chain list $chain_list"
}
set chains [dict create]
set seen [dict create]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} continue
  if {![regexp {^([0-9]+) (core_clk|fabric_clk) (\S+)$} $line -> chain domain name]} {
    fail "$chain_list:$line_number: cannot parse '$line'"
  }
  set name [string map {\\ {}} $name]
  if {[dict exists $seen $name]} {
    fail "$name is listed twice"
  }
  dict set seen $name 1
  if {![dict exists $masters $name]} {
    fail "chain $chain: $name is not in the netlist"
  }
  set master [dict get $masters $name]
  if {![regexp {^SDFH} $master]} {
    fail "chain $chain: $name is a $master, not a rising-edge scan flip-flop"
  }
  dict set domains $chain $domain
  dict lappend chains $chain $name
}
close $file
dict for {name master} $scan_flops {
  if {![dict exists $seen $name]} {
    fail "$name ($master) is on no chain"
  }
}

# Chain table
# Every SDFH has only QN, so a chain inverts when its length is odd.
file mkdir $out_dir
set table [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "chain $chain is missing from $chain_list"
  }
  set expected [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
  if {[dict get $domains $chain] ne $expected} {
    fail "chain $chain is on [dict get $domains $chain], not $expected"
  }
  set length [llength [dict get $chains $chain]]
  puts $table "$chain [expr {$expected eq "fabric_clk"}] $length [expr {$length % 2}]"
}
close $table
if {[dict size $chains] != $chain_count} {
  fail "$chain_list holds [dict size $chains] chains, not $chain_count"
}

# Cell models
# The SRAMs and the clock gate have models of their own. Physical cells
# without pins get empty modules, and every other master is written from the
# Liberty by Yosys.
set models [open $out_dir/cells.txt w]
set stubs [open $out_dir/physical_cells.v w]
foreach master [lsort [dict keys $used]] {
  if {[string match fakeram* $master] || $master eq "ICGx1_ASAP7_75t_L"} continue
  if {[dict exists $portless $master]} {
    puts $stubs "module $master;\nendmodule\n"
  } else {
    puts $models $master
  }
}
close $models
close $stubs
puts "scan_chains: [dict size $seen] scan flip-flops in $chain_count chains"
