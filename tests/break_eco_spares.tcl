# Broken copy of the ECO database, for the spare check to refuse
read_db $::env(BREAK_INPUT)
set block [ord::get_db_block]

set patch_file [open $::env(CHECK_ECO_PATCH)]
set taken {}
foreach line [split [read $patch_file] "\n"] {
  if {[regexp {^use\s+(\S+)\s*$} $line -> name]} {
    lappend taken $name
  }
}
close $patch_file

# First group that the patch leaves whole
set group ""
foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  if {![regexp {^(spare_[0-9]+_[0-9]+)_nand2$} $inst -> prefix]} continue
  set whole 1
  foreach kind {nand2 nor2 inv buf aoi21 dff} {
    if {[lsearch -exact $taken ${prefix}_$kind] >= 0} {
      set whole 0
    }
  }
  if {$whole} {
    set group $prefix
    break
  }
}
if {$group eq ""} {
  error "no spare group left whole"
}

# Its NAND2 taken without a patch line, driving its own inverter
# odb refuses to rewire a dont_touch cell, as an ECO must also know.
set nand [$block findInst ${group}_nand2]
set inverter [$block findInst ${group}_inv]
set tie_net [[$nand findITerm A] getNet]
foreach inst [list $nand $inverter] {
  $inst setDoNotTouch 0
}
$tie_net setDoNotTouch 0
set net [odb::dbNet_create $block ${group}_unlisted]
[$nand findITerm Y] connect $net
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $net

# Its NOR2 with input B moved off the tie net onto the core reset
set nor [$block findInst ${group}_nor2]
$nor setDoNotTouch 0
set reset [[[$block findInst u_core_reset.rst_out\$_DFF_PN0_] findITerm QN] getNet]
[$nor findITerm B] disconnect
[$nor findITerm B] connect $reset

puts "Broken spares: ${group}_nand2 drives ${group}_inv, ${group}_nor2 B on [$reset getName]"
write_db $::env(BREAK_OUTPUT)
