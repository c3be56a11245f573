# Class of every instance, and the internal power that the registers draw at their clock pins, at
# the SS corner with the parasitics, port loads and workload activity of a sign-off power run
source scripts/cell_classes.tcl

foreach variable {CLASS_ODB POWER_SPEF POWER_PORTS POWER_ACTIVITY} {
  if {![file exists $::env($variable)]} { error "power classes: $variable $::env($variable) not found" }
}
suppress_message STA 1212
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_ODB)
read_spef $::env(POWER_SPEF)
source $::env(POWER_PORTS)

# The activity file keeps its figures in namespace ::so and sets every pin from there
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set block [ord::get_db_block]
set tree_list [expr {[info exists ::env(CLASS_TREE_LIST)] ? $::env(CLASS_TREE_LIST) : ""}]
set cells [classify_cells $block $tree_list $::env(MACRO_CLOCK_PIN)]
set scene [sta::cmd_scene]

# Registers' internal power with the workload's activity on every pin, then with their other pins
# still. What is left is the internal power of the clock pin's own transitions, since the output's
# internal power follows the output's transitions.
set registers {}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[lindex [dict get $cells [$db_inst getName]] 0] eq "register"} {
    lappend registers $inst $db_inst [lindex [sta::instance_power $inst $scene] 0]
  }
}
foreach {inst db_inst full} $registers {
  set clock_pins 0
  foreach pin [get_pins -of_objects $inst] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
    if {[[$term getMTerm] getSigType] eq "CLOCK"} {
      incr clock_pins
    } else {
      sta::set_power_pin_activity $pin 0 0
    }
  }
  if {$clock_pins != 1} { error "register [$db_inst getName] has $clock_pins clock pins" }
}
set clock_pin_power [dict create]
foreach {inst db_inst full} $registers {
  dict set clock_pin_power [$db_inst getName] [list $full [lindex [sta::instance_power $inst $scene] 0]]
}

set table [open $::env(POWER_CLASSES) w]
puts $table "instance\tclass\tmaster\tvt\tsession_internal_w\tclock_pin_internal_w"
dict for {name row} $cells {
  lassign $row class master vt
  lassign [expr {[dict exists $clock_pin_power $name] ? [dict get $clock_pin_power $name] : {{} {}}}] full clock
  puts $table [join [list [string map {\\ {}} $name] $class $master $vt $full $clock] \t]
}
close $table
puts "power classes: [dict size $cells] instances, [dict size $clock_pin_power] registers, written to $::env(POWER_CLASSES)"
