# Detailed route of the hold ECO's changed nets, in a session of its own. Every other net keeps
# its wires, and its guides are cleared, so that the router takes up only the changed nets.
# HOLD_ROUND counts the routing rounds of a pass. Where a round leaves markers, the other nets
# that the markers name are written to hold_<pass>/ripup_nets.lst, and the next round starts
# again from the pass's patched database with those nets' wires removed too, so that the
# router may move them. (In the release 2.1 trial the router, with every neighbour held, left
# 16 and 80 markers in one corner of the block, which sign-off found as shorts.)
set pass $::env(HOLD_PASS)
set round [expr {[info exists ::env(HOLD_ROUND)] ? $::env(HOLD_ROUND) : 1}]
set stage_input 10_hold_patch_$pass
source flow/load_corners.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

set changed [split [string trim [read [open $::env(FLOW_BUILD)/hold_$pass/changed_nets.lst]]] \n]
set ripup_list $::env(FLOW_BUILD)/hold_$pass/ripup_nets.lst
set ripup {}
if {$round > 1} {
  if {![file exists $ripup_list]} {
    error "hold route: round $round of pass $pass without $ripup_list"
  }
  set ripup [split [string trim [read [open $ripup_list]]] \n]
} else {
  file delete -force $ripup_list
}
set keep [dict create]
foreach name $changed {
  dict set keep $name 1
}
foreach name $ripup {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "hold route: net $name to rip up not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set keep $name 1
}
set cleared 0
foreach net [$block getNets] {
  if {![dict exists $keep [$net getName]] && [$net getWire] ne "NULL"} {
    $net clearGuides
    incr cleared
  }
}
puts "hold route: pass $pass round $round, guides cleared on $cleared routed nets,\
  [llength $changed] changed nets and [llength $ripup] ripped-up neighbours to route"

foreach name [dict keys $keep] {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && ![llength [$net getGuides]]} {
    error "hold route: changed net $name has no guides"
  }
}
set report $reports/10_hold_drc_${pass}_$round.rpt
detailed_route -output_drc $report -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
if {![file exists $report]} {
  error "hold route: the router wrote no marker report $report"
}
# The pass's report is the last round's, which flow/hold_wire_check.tcl reads
file copy -force $report $reports/10_hold_drc_$pass.rpt

# Nets named by the markers that may move in the next round: signal and clock nets with wires
# or changed, not the supply nets
set text [read [open $report]]
set markers [regexp -all -line {^violation type:} $text]
set named {}
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach token [split [string trim $sources]] {
    regsub {^net:} $token {} token
    if {$token eq "" || [string match *:* $token]} continue
    set net [$block findNet $token]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $token]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend named [$net getName]
  }
}
# and the signal nets (not the clock nets) of every cell within HOLD_RIPUP_REACH_UM of a marker,
# whose pins the router may need to reach from another side
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(HOLD_RIPUP_REACH_UM) * $dbu)}]
set boxes {}
foreach {line x1 y1 x2 y2} [regexp -all -inline -line \
    {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
  lappend boxes [list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
    [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]]
}
if {[llength $boxes] != $markers} {
  error "hold route: $markers markers but [llength $boxes] marker boxes read from $report"
}
if {[llength $boxes]} {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set ix1 [$box xMin]; set iy1 [$box yMin]; set ix2 [$box xMax]; set iy2 [$box yMax]
    foreach marker $boxes {
      lassign $marker mx1 my1 mx2 my2
      if {$ix1 <= $mx2 && $ix2 >= $mx1 && $iy1 <= $my2 && $iy2 >= $my1} {
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
          lappend named [$net getName]
        }
        break
      }
    }
  }
}
set next $ripup
foreach name [lsort -unique $named] {
  if {![dict exists $keep $name]} {
    lappend next $name
  }
}
set added [expr {[llength $next] - [llength $ripup]}]
if {$markers && !$added} {
  puts "hold route: pass $pass round $round left $markers markers on nets that are already free to move"
}
if {$markers} {
  set stream [open $ripup_list w]
  puts $stream [join $next \n]
  close $stream
}
puts "hold route: pass $pass round $round left $markers markers; $added more neighbours named for the next round"

# Routed copy, whose wires flow/hold_wire_check.tcl checks in a session of its own
write_db $::env(FLOW_BUILD)/10_hold_routed_$pass.odb
