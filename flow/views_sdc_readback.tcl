# One mode at one corner in plain OpenSTA, from the hand-off folder alone: netlist, SPEF,
# the mode's stand-alone constraints and the kit's Liberty (or its copy with clock gates
# that pass the clock at SE = 1)
set variant $::env(READBACK_VARIANT)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set views $::env(VIEW_DIR)
set out $::env(SDC_READBACK_DIR)/$variant
set top $::env(TOP)

# The kit's SIMPLE libraries have timing groups on output pins, which OpenSTA skips
suppress_msg 1212

if {[catch {
  foreach lib $::env([string toupper ${variant}_$corner]_LIBS) {
    read_liberty $lib
  }
  read_verilog $views/$top.v
  link_design $top
  read_spef $views/${top}_$corner.spef

  puts "readback: reading sdc/$mode.sdc"
  read_sdc $views/sdc/$mode.sdc
  puts "readback: sdc/$mode.sdc read"

  # The checks that sign-off times beside setup and hold
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  set setup [worst_slack -max]
  set hold [worst_slack -min]

  # Registers that one edge of their clock does not reach
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set clocked 0
      set paths [$vertex path_iterator $edge max]
      while {!$clocked && [$paths has_next]} {
        set clocked [string match "*(clock prop*" [[$paths next] tag]]
      }
      $paths finish
      if {!$clocked} {
        incr unclocked
        break
      }
    }
  }
  report_checks -path_delay max -format full_clock_expanded -digits 2 > $out/${mode}_$corner.setup.rpt
  report_checks -path_delay min -format full_clock_expanded -digits 2 > $out/${mode}_$corner.hold.rpt
  write_sdc -no_timestamp -digits 6 $out/${mode}_$corner.effective.sdc

  set file [open $out/${mode}_$corner.tsv w]
  puts $file "setup_ps\t[format %.2f $setup]"
  puts $file "hold_ps\t[format %.2f $hold]"
  puts $file "unclocked_registers\t$unclocked"

  # Early and late arrival at the reference registers of these constraints and of the
  # sign-off run at this corner, which picked its own nearest the mean at that corner
  set references {}
  foreach {file_name owner} [list $views/sdc/$mode.sdc handoff $::env(READBACK_SIGNOFF_SDC) signoff] {
    set channel [open $file_name]
    foreach {- clock pin} [regexp -all -inline {\-clock (?:\[get_clocks \{)?(\w+)(?:\}\])? [^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} \
        [read $channel]] {
      dict set references $owner $clock $pin
    }
    close $channel
  }
  dict for {owner clocks} $references {
    dict for {clock name} $clocks {
      set vertex [lindex [[get_pins $name] vertices] 0]
      foreach side {min max} {
        set arrival ""
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp "^\\S+ \\S+ \\^$side $clock \\^ \\(clock prop" [$path tag]]} {
            set time [expr {1e12 * [$path arrival]}]
            set arrival [expr {$arrival eq "" ? $time : ($side eq "min" ? min($arrival, $time) : max($arrival, $time))}]
          }
        }
        $paths finish
        # With the kit's clock gates a reference register may get no clock in shift
        if {$arrival eq "" && $variant eq "kit"} continue
        if {$arrival eq ""} {
          error "no propagated clock $clock at $name"
        }
        puts $file "reference_${side}_${owner}_$clock\t[format %.2f $arrival]"
      }
    }
  }
  close $file
} message]} {
  puts "readback: $message"
  exit 1
}
puts "readback: $mode at $corner, setup [format %.2f $setup] ps, hold [format %.2f $hold] ps, $unclocked registers unclocked"
