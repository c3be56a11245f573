# Port timing at one corner, of the hand-off views under a wrapper or of the block itself
set corner $::env(READBACK_CORNER)
set side $::env(READBACK_SIDE)
set views $::env(VIEW_DIR)
set out $::env(READBACK_DIR)
set top $::env(TOP)

# Libraries of the corner. The wrapper reads them too, as the integrator's top does,
# because the constraints derate the SRAM cells by name.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
suppress_message STA 1212
suppress_message STA 1010
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}

# Design
if {$side eq "model"} {
  read_lef $views/$top.lef
  read_liberty $views/${top}_$corner.lib
  read_verilog $out/${top}_wrapper.v
  link_design ${top}_wrapper
} else {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_db $::env(FLOW_BUILD)/final.odb
  read_spef $views/${top}_$corner.spef
}

# The functional constraints that the model was written from
set ::clock_tree_built 1
read_sdc $views/model_sdc/func.sdc

# Port figures as write_timing_model puts them into the arcs: at an input, the setup and
# hold requirement against the clock edge at the clock port, or the delay to an output;
# at an output, the delay from the launching clock edge.
proc launch_edge {path} {
  lassign [$path tag] index scene transition clock edge
  return [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
}

proc port_figures {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set port_names {}
  foreach port [get_ports *] {
    lappend port_names [get_full_name $port]
  }

  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input} {
      set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 100 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 20 \
        -endpoint_path_count 20 -unique_paths_to_endpoint]
    }
    foreach end $ends {
      set path [$end path]
      set start [$path start_path]
      set from [get_full_name [$start pin]]
      set to [get_full_name [$end pin]]
      set max [expr {[$end min_max] eq "max"}]
      if {$from in $port_names && $to in $port_names} {
        if {!$max || !$input} continue
        set figure input_to_output
        set reference $to
        set value [expr {[$end data_arrival_time] - [$start arrival]}]
      } elseif {$from in $port_names} {
        # A max_delay path to a pin that no clock checks gives the model no arc
        if {[$end target_clk] eq "NULL"} continue
        set figure [expr {$max ? "setup" : "hold"}]
        set reference [get_name [$end target_clk]]
        set delay [expr {[$end data_arrival_time] - [$start arrival]}]
        set value [expr {$max ? $delay - [$end target_clk_delay] + [$end margin]
                              : [$end target_clk_delay] - $delay + [$end margin]}]
      } else {
        set figure [expr {$max ? "clock_to_output_max" : "clock_to_output_min"}]
        lassign [$path tag] index scene transition reference
        set value [expr {[$end data_arrival_time] - [launch_edge $path]}]
      }
      set key [list $name $figure $reference]
      set worse [expr {$figure eq "clock_to_output_min" ? "min" : "max"}]
      if {[dict exists $figures $key]} {
        set value [tcl::mathfunc::$worse $value [dict get $figures $key]]
      }
      dict set figures $key $value
    }
  }
  return $figures
}

proc write_figures {figures file_name} {
  set file [open $file_name w]
  dict for {key value} $figures {
    puts $file "[join $key \t]\t[format %.1f [expr {$value * 1e12}]]"
  }
  close $file
}

proc read_figures {file_name} {
  set figures {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] port figure reference value
    dict set figures [list $port $figure $reference] $value
  }
  close $file
  return $figures
}

set figures [port_figures]
write_figures $figures $out/ports_${side}_$corner.tsv
puts "readback: [dict size $figures] port figures of the $side at $corner"

# The block once more without the derates, which write_timing_model sets aside
if {$side eq "block"} {
  unset_timing_derate
  write_figures [port_figures] $out/ports_nominal_$corner.tsv
  exit
}

# Comparison, by port and by interface, difference model minus block
set block [read_figures $out/ports_block_$corner.tsv]
set nominal [read_figures $out/ports_nominal_$corner.tsv]
set model [read_figures $out/ports_model_$corner.tsv]
set groups {
  "quench, enqueue" {quench_* enqueue_*}
  "release, rate update" {release_* rate_update_*}
  "AHB-Lite" {ahb_* hresetn}
  "TAP" {tms tdi tdo trst_n}
  "scan" {scan_* test_mode}
  "core reset" {rst_n}
}

set unmatched {}
set rows {}
set file [open $out/ports_compare_$corner.tsv w]
puts $file "port\tfigure\treference\tmodel\tblock\tblock_nominal\tdifference"
dict for {key value} $block {
  if {![dict exists $model $key]} {
    lappend unmatched "block only: [join $key]"
    continue
  }
  lassign $key port figure reference
  set modelled [dict get $model $key]
  set difference [expr {$modelled - $value}]
  set flat [expr {[dict exists $nominal $key] ? [dict get $nominal $key] : ""}]
  puts $file "[join $key \t]\t$modelled\t$value\t$flat\t[format %.1f $difference]"

  set group other
  foreach {name patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set group $name
      }
    }
  }
  set worse [expr {$figure eq "clock_to_output_min" ? "min" : "max"}]
  set row [list $group $figure]
  if {[dict exists $rows $row]} {
    lassign [dict get $rows $row] modelled_worst block_worst flat_worst largest largest_port
    set modelled [tcl::mathfunc::$worse $modelled $modelled_worst]
    set value [tcl::mathfunc::$worse $value $block_worst]
    if {$flat ne ""} {
      set flat [tcl::mathfunc::$worse $flat $flat_worst]
    }
    if {abs($difference) < abs($largest)} {
      set difference $largest
      set port $largest_port
    }
  }
  dict set rows $row [list $modelled $value $flat $difference $port]
}
close $file
dict for {key value} $model {
  if {![dict exists $block $key]} {
    lappend unmatched "model only: [join $key]"
  }
}

set file [open $out/compare_$corner.txt w]
puts $file [format "%-22s %-20s %9s %9s %9s %11s %9s  %s" group figure model block difference \
  "block, no OCV" "largest" "at port"]
foreach {name patterns} [concat $groups {other {}}] {
  foreach figure {setup hold clock_to_output_max clock_to_output_min input_to_output} {
    if {![dict exists $rows [list $name $figure]]} continue
    lassign [dict get $rows [list $name $figure]] modelled value flat largest port
    puts $file [format "%-22s %-20s %9.1f %9.1f %9.1f %11s %9.1f  %s" $name $figure $modelled $value \
      [expr {$modelled - $value}] $flat $largest $port]
  }
}
foreach line $unmatched {
  puts $file $line
}
close $file
puts [read [open $out/compare_$corner.txt]]

# Every figure of the block must have its arc in the model, and no arc may be extra
if {[llength $unmatched]} {
  puts "readback: [llength $unmatched] port figures at $corner are in one of block and model only"
  exit 1
}
