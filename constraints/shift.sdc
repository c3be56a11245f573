# Olivine-CRU scan shift mode

# The tester drives clk, hclk and tck from one 100 MHz source, so the three clocks are related here. Shift paths that cross
# between domains through the lockup latches keep their setup and hold checks, and no crossing bound is set.
set clk_period 10000
set hclk_period 10000
set tck_period 10000

# test pins and crossings
set scan_enable 1
set test_enable 1
set crossings_bounded 0

source [file join [file dirname [info script]] common.sdc]

# scan flops' data checks
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {![llength $scan_flops]} {
  error "shift.sdc: no SDFH scan flop found"
}
foreach flop $scan_flops {
  set enable [get_pins -of_objects $flop -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $enable] ne "1"} {
    error "shift.sdc: [get_full_name $enable] is not held at 1 by scan_en"
  }
}

# With SE at 1 an SDFH cell loads SI alone (its Liberty next_state, !D !SE + !D !SI + SE !SI for QN, is !SI when SE is 1),
# but OpenSTA keeps the D setup and hold groups that carry no condition. The functional crossings into D pins would then
# take hold buffers for a capture that never happens in shift, so we disable CLK to D on every scan flop, each of whose SE
# pins the loop above has found held at 1.
set_disable_timing -from CLK -to D $scan_flops
