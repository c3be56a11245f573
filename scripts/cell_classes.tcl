# Instance classes of a placed database, for the area and power reports

# Hold buffers by name, the rule of the hold census: repair_timing -hold names its buffers hold*,
# and the hold ECO stage names its own hold_eco_*
proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

# Master families of the ASAP7 library
proc master_kind {name} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name]} { return "" }
  if {[regexp {^FILLER} $name]} { return fill }
  if {[regexp {^TAPCELL} $name]} { return tap }
  if {[regexp {^ICG} $name]} { return clock_gate }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { return register }
  if {[regexp {^(BUF|HB[0-9]|INV|CKINVDC)} $name]} { return buffer }
  if {[regexp {^(A2O1A1|O2A1O1|AO|OA|AND|NAND|OR|NOR|XOR|XNOR|MAJ|FAx|HAx|TIEHI|TIELO)} $name]} { return gate }
  return ""
}

proc threshold_voltage {name} {
  regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt
  return $vt
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# Buffers and inverters on clock nets: every net from a clock pin (USE CLOCK in the LEF, and the
# macros' clock pin) back through buffers, inverters and clock gates to where the clock enters
proc clock_tree_cells {block macro_clock_pin} {
  set cells [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || ([$master isBlock] && [$mterm getName] eq $macro_clock_pin)} {
        if {[$term getNet] ne "NULL"} { lappend pending [$term getNet] }
      }
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set kind [master_kind [[$inst getMaster] getName]]
    if {$kind eq "buffer"} {
      dict set cells [$inst getName] 1
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
      }
    }
  }
  return $cells
}

# Buffers that buffer_ports put at switching ports (named input* and output*). Hold repair may
# since have put buffers between a port buffer and its port.
proc reaches_port {net direction} {
  for {set step 0} {$step < 20} {incr step} {
    if {[llength [$net getBTerms]]} { return 1 }
    set next ""
    if {$direction eq "input"} {
      set driver [driver_of $net]
      if {$driver ne "" && [master_kind [[[$driver getInst] getMaster] getName]] eq "buffer"} {
        set next [[[$driver getInst] findITerm A] getNet]
      }
    } else {
      foreach term [$net getITerms] {
        if {[$term isInputSignal] && [master_kind [[[$term getInst] getMaster] getName]] eq "buffer"} {
          set next [[[$term getInst] findITerm Y] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} { return 0 }
    set net $next
  }
  return 0
}

proc is_port_buffer {inst} {
  if {![regexp {^(input|output)[0-9]+$} [$inst getName] -> direction]} { return 0 }
  set term [$inst findITerm [expr {$direction eq "input" ? "A" : "Y"}]]
  if {$term eq "NULL" || [$term getNet] eq "NULL" || ![reaches_port [$term getNet] $direction]} {
    error "[$inst getName] is named as a port buffer but reaches no port through buffers"
  }
  return 1
}

# The scan_en tree as the tree stage finds it: the port buffer, then every buffer that its output
# reaches through buffers
proc scan_enable_trace {block} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} { error "no scan_en port" }
  set loads [lmap term [[$port getNet] getITerms] { if {![$term isInputSignal]} continue; set term }]
  if {[llength $loads] != 1} { error "scan_en drives [llength $loads] pins, not one port buffer" }
  set port_buffer [[lindex $loads 0] getInst]
  set buffers {}
  set pending [list [[$port_buffer findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list [$port_buffer getName] $buffers]
}

# Class of every instance, in this order: macro, fill, tap, spare, hold buffer, port buffer,
# scan_en tree, clock gate, clock tree, register, logic. tree_list is the tree stage's list of
# the scan_en tree's cells (scan_enable_tree.txt), or "" for a database built before that stage
# existed, whose scan_en buffers are then found by tracing as that stage did. Returns a dict of
# instance name to {class master vt area placed}.
proc classify_cells {block tree_list macro_clock_pin} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [scan_enable_trace $block] port_buffer traced
  set scan_enable [dict create]
  if {$tree_list ne ""} {
    set file [open $tree_list]
    set lines [split [string trim [read $file]] \n]
    close $file
    lassign [lindex $lines 0] listed_port role
    if {$role ne "port" || $listed_port ne $port_buffer} {
      error "$tree_list: first line should name the scan_en port buffer $port_buffer"
    }
    foreach line [lrange $lines 1 end] {
      lassign $line name master
      if {[$block findInst $name] eq "NULL"} { error "$tree_list: $name is not in the database" }
      dict set scan_enable $name 1
    }
    foreach name $traced {
      if {![dict exists $scan_enable $name] && ![is_hold_buffer [$block findInst $name]]} {
        error "scan_en buffer $name is not in $tree_list"
      }
    }
  } else {
    foreach name $traced { dict set scan_enable $name 1 }
  }
  set clock_tree [clock_tree_cells $block $macro_clock_pin]

  set cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set kind [master_kind $master_name]
    if {[$master isBlock]} {
      set class macro
    } elseif {$kind eq ""} {
      error "$name: master $master_name is in no class"
    } elseif {$kind in {fill tap}} {
      set class $kind
    } elseif {[string match spare_* $name]} {
      set class spare
    } elseif {[is_hold_buffer $inst]} {
      set class hold_buffer
    } elseif {$kind eq "buffer" && [is_port_buffer $inst]} {
      set class port_buffer
    } elseif {[dict exists $scan_enable $name]} {
      set class scan_enable
    } elseif {$kind eq "clock_gate"} {
      set class clock_gate
    } elseif {[dict exists $clock_tree $name]} {
      set class clock_tree
    } elseif {$kind eq "register"} {
      set class register
    } else {
      set class logic
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set vt [expr {[$master isBlock] ? "" : [threshold_voltage $master_name]}]
    dict set cells $name [list $class $master_name $vt $area [$inst isPlaced]]
  }
  return $cells
}

# A spare is in use when its output drives a load. The tie cells of a cluster drive its other
# spares' inputs, so they count only when they drive a cell outside the spares.
proc spare_in_use {inst} {
  set tie [string match TIE* [[$inst getMaster] getName]]
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {!$tie || ![string match spare_* [[$load getInst] getName]]} { return 1 }
    }
  }
  return 0
}
