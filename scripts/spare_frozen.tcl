# Spare cells of the final database against the stage that fixed them
# Usage: SPARE_START=build/flow/4_spares.odb SPARE_FINAL=build/flow/final.odb openroad -no_init -exit scripts/spare_frozen.tcl
# With SPARE_USED (a file of instance names) those spares may change their connections only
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
set used {}
if {[info exists ::env(SPARE_USED)]} {
  set stream [open $::env(SPARE_USED)]
  set used [split [string trim [read $stream]]]
  close $stream
  foreach name $used {
    if {![dict exists $start $name]} {
      puts "spares: $name is not a spare of the start database"
      puts "SPARES FROZEN FAIL"
      exit 1
    }
  }
}
set changed {}
dict for {name cell} $start {
  if {![dict exists $final $name]} {
    lappend changed $name
  } elseif {$name in $used} {
    if {[lrange [dict get $final $name] 0 3] ne [lrange $cell 0 3]} {
      lappend changed $name
    }
  } elseif {[dict get $final $name] ne $cell} {
    lappend changed $name
  }
}
puts "spares: [dict size $start] at the start, [dict size $final] at the end, [llength $used] used by an ECO,\
  [llength $changed] changed in master, place, orientation, status or (unused) connections"
foreach name [lrange $changed 0 9] {
  puts "  changed: $name"
}
if {![dict size $start] || [llength $changed] || [dict size $final] != [dict size $start]} {
  puts "SPARES FROZEN FAIL"
  exit 1
}
puts "SPARES FROZEN PASS"
