# Spare cells of the final database against the stage that fixed them
# Usage: SPARE_START=build/flow/4_spares.odb SPARE_FINAL=build/flow/final.odb openroad -no_init -exit scripts/spare_frozen.tcl
proc spares {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set found {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set nets {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        lappend nets [[$term getMTerm] getName]=[[$term getNet] getName]
      }
    }
    dict set found $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [lsort $nets]]
  }
  return $found
}

set start [spares $::env(SPARE_START)]
set final [spares $::env(SPARE_FINAL)]
set changed {}
dict for {name cell} $start {
  if {![dict exists $final $name] || [dict get $final $name] ne $cell} {
    lappend changed $name
  }
}
puts "spares: [dict size $start] at the start, [dict size $final] at the end, [llength $changed] changed in master,\
  place, orientation, status or connections"
foreach name [lrange $changed 0 9] {
  puts "  changed: $name"
}
if {![dict size $start] || [llength $changed] || [dict size $final] != [dict size $start]} {
  puts "SPARES FROZEN FAIL"
  exit 1
}
puts "SPARES FROZEN PASS"
