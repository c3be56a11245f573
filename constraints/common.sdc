# Olivine-CRU constraints shared by the four modes (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical Liberty view only, so their delays carry twice the derate of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan enable is held by case analysis at 1 in shift and at 0 in func and bist, so each of those modes times only its own
# paths. Capture times it as an input instead.
if {$scan_enable ne "timed"} {
  set_case_analysis $scan_enable [get_ports scan_en]
}

# Test mode is held by case analysis at 1 in shift, where the reset synchronizers are bypassed, and at 0 in func and bist.
# Capture times it as an input.
if {$test_enable ne "timed"} {
  set_case_analysis $test_enable [get_ports test_mode]
}

# reference registers
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]
set test_clock [at_mean_arrival tck]

# notifications and enqueue events (west, receive pipeline)
set west_inputs [get_ports {quench_valid quench_data* enqueue_valid enqueue_data*}]
set west_outputs [get_ports {quench_ready enqueue_ready}]
set_input_delay {*}$core_clock -max 450 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 450 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# releases and rate updates (east, transmit scheduler)
set east_inputs [get_ports {release_ready rate_update_ready}]
set east_outputs [get_ports {release_valid release_data* rate_update_valid rate_update_data*}]
set_input_delay {*}$core_clock -max 500 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 500 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# AHB-Lite (north, fabric clock)
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_clock -max 1000 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1000 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# TAP (north, test clock)
# TDO is launched on the falling edge of TCK and the tester samples it on the next rising edge, so the budget
# counts from the rising edge like the inputs.
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$test_clock -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$test_clock -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test_clock -max $tap_budget [get_ports tdo]
set_output_delay {*}$test_clock -min 0 [get_ports tdo]

# scan data (north)
# Every scan pin is timed against clk. Chains start and end in all three domains, and in shift the clocks are related.
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# scan enable and test mode (north)
# In capture the tester drops scan_en before the capture pulse and raises it after, on the same cycle grid as scan_in, so
# it has the scan budget against clk.
if {$scan_enable eq "timed"} {
  set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
}

# test_mode is set before the first shift and held through the whole test, so it never changes near a clock edge. Where it
# is timed we bound it to what the scan budget leaves inside the block and leave out its hold check, as for rst_n.
if {$test_enable eq "timed"} {
  set_max_delay -ignore_clock_latency [expr {$clk_period - $scan_budget}] -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]
}

# resets
# rst_n is asserted asynchronously and released through the core reset synchronizer. We bound it to one core period, which
# also covers the reset gating of the port readies and valids, and leave out its hold check because it is never sampled
# while it changes (in test mode the tester holds it steady around every capture).
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# AMBA releases hresetn in step with HCLK, and the AHB front end takes it as its synchronous reset, so it has the AHB
# budget. Its copy for the core passes the fabric reset synchronizer, so we bound that crossing and leave out its hold
# check there. The bound is one fabric period, not one core period, because the 1000 ps input delay counts inside it
# and a core period would leave 111 ps to reach the synchronizer's asynchronous pins from the north edge.
set_input_delay {*}$fabric_clock -max 1000 [get_ports hresetn]
set_input_delay {*}$fabric_clock -min 0 [get_ports hresetn]
set_max_delay -ignore_clock_latency 2222 -from [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# trst_n resets the TAP controller and instruction register asynchronously, as IEEE 1149.1 requires. We bound it to one
# test-clock period and leave out its hold check because it is never sampled as data.
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# clock crossings
if {$crossings_bounded} {
  # The core and fabric clocks are asynchronous and meet only in the AHB bridge and the STATUS copy. Toggles and levels pass
  # two-flop synchronizers while address, data and response stay still, so we bound the paths to the functional core
  # period and drop their hold checks.
  set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks hclk]
  set_max_delay -ignore_clock_latency 1111 -from [get_clocks hclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

  # The core and test clocks meet only at the MBIST run level and status. The level and the done and running bits pass
  # synchronizers, and the status fields are held still once done is set, so we bound the paths to the functional core
  # period and drop their hold checks.
  set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks tck]
  set_max_delay -ignore_clock_latency 1111 -from [get_clocks tck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

  # In the scan modes the tester drives all three clocks from one source, so scan_en reaches the hclk and tck registers on
  # the same grid as the clk ones. The bounds above would hold it to 1111 ps after its input delay, so those loads get the
  # tester period, as the clk loads do. Their hold check stays dropped with the crossing's.
  if {$scan_enable eq "timed"} {
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_en] -to [get_clocks {hclk tck}]
  }
}
