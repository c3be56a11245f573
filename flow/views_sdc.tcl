# Stand-alone constraints of one mode: the mode file as signed off, evaluated on the final
# database, with every value and every reference register written out
set mode $::env(VIEW_MODE)
set top $::env(TOP)
set views $::env(VIEW_DIR)
set work $::env(VIEWS_WORK)
set folder $::env(VIEW_SDC_DIR)
set sources [file normalize $folder]

# Both corners in one session, so the reference register of each clock is the one nearest
# its mean at both. The sequential Liberty is the copy whose clock gates pass the clock with
# SE held at 1, so the mean counts every register in shift too. A few kit cells differ in
# their timing groups between SS and FF (STA-1111), and the SRAM views serve both corners
# (STA-1140).
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners ss ff
foreach corner {ss ff} {
  foreach lib $::env(VIEWS_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW_BUILD)/final.odb
foreach corner {ss ff} {
  read_spef -corner $corner $views/${top}_$corner.spef
}

# The constraints as sign-off reads them, with the helper
set ::clock_tree_built 1
read_sdc $sources/$mode.sdc
write_sdc -no_timestamp -digits 6 $work/effective_$mode.sdc

# Output
set out [open $work/$mode.sdc w]
set emitted {}
set last_line {}
set blank 0

proc put {text} {
  global out blank
  if {$blank} {
    puts $out ""
    set blank 0
  }
  puts $out $text
}

# Comments of the constraint files
proc file_lines {file} {
  global lines
  if {![info exists lines($file)]} {
    set channel [open $file]
    set lines($file) [split [read $channel] \n]
    close $channel
  }
  return $lines($file)
}

proc line_text {file line} {
  return [lindex [file_lines $file] [expr {$line - 1}]]
}

proc is_comment {text} {
  return [regexp {^\s*#} $text]
}

proc indent {text} {
  regexp {^\s*} $text space
  return [string length $space]
}

proc comment_block {file line} {
  set first $line
  while {$first > 1 && [is_comment [line_text $file [expr {$first - 1}]]]} {
    incr first -1
  }
  return [list $first [lrange [file_lines $file] [expr {$first - 1}] [expr {$line - 2}]]]
}

proc emit_block {file first block} {
  global emitted blank
  if {![llength $block] || [dict exists $emitted $file:$first]} return
  dict set emitted $file:$first 1
  set blank 1
  foreach text $block {
    put [string trim $text]
  }
}

# The lines that open the blocks (if, foreach) around a line, outermost first
proc openers {file line} {
  set depth [indent [line_text $file $line]]
  set found {}
  for {set at [expr {$line - 1}]} {$at >= 1 && $depth > 0} {incr at -1} {
    set text [line_text $file $at]
    if {[string trim $text] eq "" || [is_comment $text]} continue
    if {[indent $text] < $depth && [regexp {\{\s*$} $text]} {
      lappend found $at
      set depth [indent $text]
    }
  }
  return [lreverse $found]
}

# A file's header, the label right above each line that produced output or opens a block
# around one, and, kept where it stands, a comment that explains (a sentence at the left
# margin) above a line that only sets a variable, as the reasons for a mode's settings are.
proc emit_comments {site} {
  global last_line
  foreach place $site {
    lassign $place file line
    set text [file_lines $file]
    if {![dict exists $last_line $file]} {
      dict set last_line $file 0
      emit_block $file 1 [lrange $text 0 [expr {[lsearch -not -regexp $text {^\s*#}] - 1}]]
    }
    for {set at [expr {[dict get $last_line $file] + 1}]} {$at < $line} {incr at} {
      set next [line_text $file [expr {$at + 1}]]
      if {![regexp {^#} [line_text $file $at]] || [is_comment $next] || [indent $next] > 0
          || [regexp {\{\s*$} $next]} continue
      lassign [comment_block $file [expr {$at + 1}]] first block
      if {[regexp {\.(\s|$)} [join $block \n]]} {
        emit_block $file $first $block
      }
    }
    foreach at [concat [openers $file $line] $line] {
      lassign [comment_block $file $at] first block
      emit_block $file $first $block
    }
    if {$line > [dict get $last_line $file]} {
      dict set last_line $file $line
    }
  }
}

# Words as text. Objects are named by the query that found them, or else one by one.
set queries {}
set kinds {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
  LibertyCell get_lib_cells LibertyPort get_lib_pins LibertyLibrary get_libs}

proc object_kind {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> kind]} {
    return $kind
  }
  return ""
}

proc object_name {object kind} {
  switch $kind {
    Clock - LibertyLibrary { return [get_name $object] }
    LibertyCell { return "[get_name [$object liberty_library]]/[get_name $object]" }
    LibertyPort {
      set cell [$object liberty_cell]
      return "[get_name [$cell liberty_library]]/[get_name $cell]/[get_name $object]"
    }
    default { return [get_full_name $object] }
  }
}

proc word_text {word} {
  global queries kinds
  if {$word ne "" && [dict exists $queries $word]} {
    return "\[[dict get $queries $word]\]"
  }
  if {[string is list $word] && [llength $word] && [object_kind [lindex $word 0]] ne ""} {
    set groups {}
    foreach object $word {
      set kind [object_kind $object]
      if {![dict exists $kinds $kind]} {
        error "views_sdc: can't write out the object $object"
      }
      dict lappend groups $kind [object_name $object $kind]
    }
    set parts [lmap {kind names} $groups { string cat "\[" [dict get $kinds $kind] " \{" [join $names] "\}\]" }]
    return [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[list [join $parts]\]"}]
  }
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    return [string trimright [string trimright [format %.4f $word] 0] .]
  }
  return [list $word]
}

proc trailing_comment {site} {
  lassign [lindex $site end] file line
  if {[regexp {;\s*(#.*)$} [line_text $file $line] -> comment]} {
    return " $comment"
  }
  return ""
}

proc record_command {site name words} {
  emit_comments $site
  put "$name [join [lmap word $words { word_text $word }]][trailing_comment $site]"
}

# A query runs on the session's own design, so the file can count and walk what it finds
proc record_query {site name words} {
  global queries
  emit_comments $site
  set found [uplevel #0 [list $name {*}$words]]
  if {$found ne "" && ![dict exists $queries $found]} {
    dict set queries $found [join [concat $name [lmap word $words { word_text $word }]]]
  }
  return $found
}

proc inspect {name args} {
  return [uplevel #0 [list $name {*}$args]]
}

# Reference registers, as at_mean_arrival chose them in the session above. The comment
# gives each clock's mean at both corners and the arrival at its register.
set propagated 0
proc record_reference {site clock} {
  global propagated
  emit_comments $site
  if {!$propagated} {
    set propagated 1
    set clocks [lmap other [all_clocks] { if {[$other is_virtual]} continue; get_name $other }]
    put "# The port budgets count from the mean arrival of each clock at the block's registers. Each"
    put "# port delay below is set against the register nearest that mean at both corners (ps):"
    foreach name $clocks {
      lassign [at_mean_arrival $name] - - - pin
      if {$pin eq ""} continue
      set register [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      put [format "#   %-5s mean SS %.1f, FF %.1f; register %s at SS %.1f, FF %.1f" $name \
        [mean_clock_arrival $name ss] [mean_clock_arrival $name ff] [get_full_name $pin] \
        [expr {1e12 * [dict get $register $name ss]}] [expr {1e12 * [dict get $register $name ff]}]]
    }
    put "set_propagated_clock \[get_clocks [list $clocks]\]"
  }
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    error "views_sdc: $clock has no reference register in mode $::mode (ideal or stopped clock)"
  }
  return $words
}

proc refuse_number {args} {
  error "views_sdc: mean_clock_arrival gives one corner's number, which one file for both corners can't hold; use at_mean_arrival"
}

# The mode file once more, in an interpreter of its own whose SDC commands write themselves
# out. A file outside the constraint folder is the helper, and is not read. Any other
# command that is neither Tcl nor a query stops the script.
set recorder [interp create]
foreach name {record_command record_query record_reference refuse_number inspect} {
  $recorder alias ::$name $name
}
$recorder eval [list set ::sources $sources]
$recorder eval {
  proc site {} {
    set places {}
    for {set level 1} {$level <= [info frame]} {incr level} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [string match $::sources/* [dict get $frame file]]} {
        lappend places [list [dict get $frame file] [dict get $frame line]]
      }
    }
    return $places
  }

  rename source tcl_source
  proc source {file} {
    set file [file normalize $file]
    if {[string match $::sources/* $file]} {
      uplevel #0 [list tcl_source $file]
    }
  }

  foreach name {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
      set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate set_driving_cell set_drive
      set_input_transition set_load set_fanout_load set_port_fanout_number set_case_analysis set_logic_zero
      set_logic_one set_logic_dc set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
      set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_ideal_network
      set_ideal_latency set_ideal_transition set_clock_gating_check set_data_check set_max_time_borrow
      set_min_pulse_width set_operating_conditions set_wire_load_model set_wire_load_mode set_units group_path} {
    proc $name {args} "record_command \[site\] $name \$args"
  }
  foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs all_inputs
      all_outputs all_clocks all_registers current_design} {
    proc $name {args} "return \[record_query \[site\] $name \$args\]"
  }
  foreach name {get_full_name get_name get_property} {
    proc $name {args} "return \[inspect $name {*}\$args\]"
  }
  proc at_mean_arrival {clock} {
    return [record_reference [site] $clock]
  }
  proc mean_clock_arrival {args} {
    refuse_number
  }
  proc unknown {name args} {
    if {[string match sta::* $name] || [string match ::sta::* $name]} {
      return [inspect $name {*}$args]
    }
    error "views_sdc: $name is neither Tcl nor a command this script writes out"
  }
}

put "# Generated by flow/views_sdc.tcl: stand-alone constraints of $top in mode $mode (ps, fF)"
put "# from $folder/$mode.sdc, on the final database with the parasitics of this folder"
set blank 1
$recorder eval [list source $sources/$mode.sdc]
interp delete $recorder
close $out
puts "views_sdc: $work/$mode.sdc written"
