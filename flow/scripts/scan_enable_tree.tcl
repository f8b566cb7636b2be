# Scan enable distribution
# scan_en reaches every SE pin of the scan flip-flops and every clock gate,
# about 11,700 sinks. It is case-analysed low in the functional mode, so
# placement's repair would buffer it as an untimed net. Instead it gets a
# planned tree, built from the sink locations once the chains are stitched.
#
# Buffers and nets take different names, because a SPEF node of a net that
# shares its name with an instance reads as that instance's pin.
#
# Each level groups its loads by recursive bisection at the median of the
# longer side, until a group holds at most the level's fanout, and puts one
# buffer at the group's centroid. Leaves of 32 SE pins span about 6 um and
# branches of 16 leaves about 30 um. The levels repeat until at most the
# root's fanout is left, and the root sits beside the port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [$block findNet scan_en]

set levels {
  leaf   32 BUFx4f_ASAP7_75t_L
  branch 16 BUFx8_ASAP7_75t_L
  trunk  8  BUFx12f_ASAP7_75t_L
}
set root_fanout 6
set root_cell BUFx16f_ASAP7_75t_L

proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [bisect [lrange $sorted $half end] $limit]]
}

proc add_buffer {name cell x y} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Loads
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isInputSignal]} {
    error "scan_en has a driver [[$iterm getInst] getName] inside the block"
  }
  lassign [$iterm getAvgXY] found x y
  lappend loads [list $iterm $x $y]
}
set sink_count [llength $loads]

# Levels
set summary {}
foreach {level fanout cell} $levels {
  if {[llength $loads] <= $root_fanout} break
  set next {}
  set index 0
  foreach group [bisect $loads $fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set buffer [add_buffer scan_en_${level}_buffer_$index $cell $x $y]
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  lappend summary [format "%-6s %4d x %-20s fanout up to %d" $level $index $cell $fanout]
  set loads $next
}
if {[llength $loads] > $root_fanout} {
  error "scan_en tree: [llength $loads] loads left for the root"
}

# Root beside the port
set bterm [$block findBTerm scan_en]
set box [$bterm getBBox]
set root [add_buffer scan_en_root_buffer $root_cell [expr {([$box xMin] + [$box xMax]) / 2}] \
  [expr {[$box yMin] - 5 * $dbu}]]
set root_net [odb::dbNet_create $block scan_en_root]
[$root findITerm Y] connect $root_net
foreach item $loads {
  set iterm [lindex $item 0]
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $scan_enable
lappend summary [format "%-6s %4d x %-20s fanout %d" root 1 $root_cell [llength $loads]]

puts "scan_en tree for $sink_count sinks:"
puts [join $summary "\n"]
