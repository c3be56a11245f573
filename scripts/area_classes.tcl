# Cell count and area of a database by class, with a table of class and master
source scripts/cell_classes.tcl

if {![file exists $::env(CLASS_ODB)]} { error "area classes: database $::env(CLASS_ODB) not found" }
read_db $::env(CLASS_ODB)
set block [ord::get_db_block]
set label [expr {[info exists ::env(CLASS_LABEL)] ? $::env(CLASS_LABEL) : $::env(CLASS_ODB)}]
set tree_list [expr {[info exists ::env(CLASS_TREE_LIST)] ? $::env(CLASS_TREE_LIST) : ""}]
if {$tree_list ne "" && ![file exists $tree_list]} {
  error "area classes: scan_en tree list $tree_list not found"
}
set cells [classify_cells $block $tree_list $::env(MACRO_CLOCK_PIN)]

# Totals by class and by class and master
set classes {logic register clock_tree clock_gate hold_buffer port_buffer scan_enable spare tap fill macro}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set by_master [dict create]
set unplaced {}
dict for {name row} $cells {
  lassign $row class master vt cell_area placed
  if {!$placed} { lappend unplaced $name }
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
  set key [list $class $master]
  lassign [expr {[dict exists $by_master $key] ? [dict get $by_master $key] : {0 0.0}}] entry_count entry_area
  dict set by_master $key [list [incr entry_count] [expr {$entry_area + $cell_area}]]
}
if {[llength $unplaced]} {
  error "area classes: [llength $unplaced] cells not placed, first [lindex $unplaced 0]"
}

# The database's own totals, counted apart from the classes
set dbu [$block getDbUnitsPerMicron]
set total_count 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  incr total_count
  set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_classes [lrange $classes 0 7]
set cell_count 0
set cell_area 0.0
foreach class $cell_classes {
  incr cell_count $count($class)
  set cell_area [expr {$cell_area + $area($class)}]
}
set standard_count [expr {$cell_count + $count(tap) + $count(fill)}]
set standard_area [expr {$cell_area + $area(tap) + $area(fill)}]
if {$standard_count != $total_count || abs($standard_area - $total_area) > 0.005} {
  error [format "area classes: classes hold %d cells and %.3f um2, the database %d and %.3f um2" \
    $standard_count $standard_area $total_count $total_area]
}

set spares_used 0
dict for {name row} $cells {
  if {[lindex $row 0] eq "spare" && [spare_in_use [$block findInst $name]]} { incr spares_used }
}

set out [open $::env(AREA_OUT) w]
puts $out "Cell classes of $label (scripts/area_classes.tcl)"
if {$tree_list ne ""} {
  puts $out "scan_en tree: the cells of the tree stage's list, scan_enable_tree.txt ($count(scan_enable) cells)"
} else {
  puts $out "scan_en tree: no tree stage list in this build, so the buffers that the scan_en port buffer reaches through\
    buffers are counted ($count(scan_enable) cells)"
}
puts $out "fill: [expr {$count(fill) ? "$count(fill) filler cells in the database" : "none in the database"}]"
puts $out ""
puts $out [format "%-28s %8s %11s %8s" class cells area_um2 "% area"]
set names {logic logic register registers clock_tree "clock tree" clock_gate "clock gates" hold_buffer "hold buffers"
  port_buffer "port buffers" scan_enable "scan_en tree" spare spares tap "tap cells" fill fill macro macros}
foreach class $cell_classes {
  set note [expr {$class eq "spare" && $spares_used ? " ($spares_used in use)" : ""}]
  puts $out [format "%-28s %8d %11.2f %7.2f%%%s" [dict get $names $class] $count($class) $area($class) \
    [expr {100.0 * $area($class) / $cell_area}] $note]
}
puts $out [format "%-28s %8d %11.2f" "placed cells" $cell_count $cell_area]
foreach class {tap fill} {
  puts $out [format "%-28s %8d %11.2f" [dict get $names $class] $count($class) $area($class)]
}
puts $out [format "%-28s %8d %11.2f   equal to the database's placed standard cells" "standard cells" $standard_count $standard_area]
puts $out [format "%-28s %8d %11.2f" macros $count(macro) $area(macro)]
puts $out "\nPlaced cells are counted without tap cells and fill, as sign-off's placed_cells and cell_area_um2 are.\
  The % column is of the placed cells' area."
close $out

set table [open $::env(AREA_TABLE) w]
puts $table "# scripts/area_classes.tcl on $label"
puts $table "class\tmaster\tcells\tarea_um2"
foreach key [lsort [dict keys $by_master]] {
  lassign [dict get $by_master $key] entry_count entry_area
  puts $table [format "%s\t%s\t%d\t%.4f" {*}$key $entry_count $entry_area]
}
close $table
puts [exec cat $::env(AREA_OUT)]
