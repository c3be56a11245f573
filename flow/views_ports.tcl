# Port figures as write_timing_model puts them into its arcs, one for each port, check,
# clock port, clock edge and transition at the port, in ps: at an input, the setup or hold
# requirement against the clock edge at the clock port; at an output, the delay from the
# launching clock edge, late and early. A model has every check of an input at its one
# pin, so it needs several paths an endpoint where the block's registers need one.
proc edge_name {mark} {
  return [expr {$mark in {^ rise} ? "rise" : "fall"}]
}

proc clock_port {clock} {
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

proc port_figures {endpoint_paths} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set port_names [lmap port [get_ports *] { get_full_name $port }]

  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set input [expr {[get_property $port direction] eq "input"}]
    foreach transition {rise fall} {
      if {$input} {
        set ends [find_timing_paths -${transition}_from $port -path_delay min_max -group_path_count 100 \
          -endpoint_path_count $endpoint_paths]
      } else {
        set ends [find_timing_paths -${transition}_to $port -path_delay min_max -group_path_count 20 \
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
          set edge [edge_name [$end end_transition]]
          set value [expr {[$end data_arrival_time] - [$start arrival]}]
        } elseif {$from in $port_names} {
          # A max_delay path to a pin that no clock checks gives the model no arc
          if {[$end target_clk] eq "NULL"} continue
          set figure [expr {$max ? "setup" : "hold"}]
          set reference [clock_port [$end target_clk]]
          set edge [edge_name [[$end target_clk_edge] transition]]
          set delay [expr {[$end data_arrival_time] - [$start arrival]}]
          set value [expr {$max ? $delay - [$end target_clk_delay] + [$end margin]
                                : [$end target_clk_delay] - $delay + [$end margin]}]
        } else {
          set figure [expr {$max ? "clock_to_output_max" : "clock_to_output_min"}]
          lassign [$path tag] index scene mark clock launch
          set reference [clock_port [get_clocks $clock]]
          set edge [edge_name $launch]
          set value [expr {[$end data_arrival_time] - [[sta::find_clock $clock] time $edge]}]
        }
        set key [list $name $figure $reference $edge $transition]
        set worse [expr {$figure eq "clock_to_output_min" ? "min" : "max"}]
        if {[dict exists $figures $key]} {
          set value [tcl::mathfunc::$worse $value [dict get $figures $key]]
        }
        dict set figures $key $value
      }
    }
  }
  return $figures
}

proc write_figures {figures condition file_name} {
  set file [open $file_name a]
  dict for {key value} $figures {
    puts $file "$condition\t[join $key \t]\t[format %.3f [expr {$value * 1e12}]]"
  }
  close $file
}

# Figures with the inputs ideal, as the model is written, and then driven as sign-off
# drives them, by the given cell at every input but the clocks
proc write_port_figures {file_name driver endpoint_paths} {
  file delete $file_name
  write_figures [port_figures $endpoint_paths] ideal $file_name
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
  lassign $driver cell pin
  set_driving_cell -lib_cell $cell -pin $pin $inputs
  write_figures [port_figures $endpoint_paths] driven $file_name
}
