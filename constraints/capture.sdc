# Olivine-CRU scan capture mode

# Only one of clk, hclk and tck pulses in each capture cycle, so no crossing path launches and captures in the same cycle.
# Crossings keep their functional bound and have no hold check, as in function.
set clk_period 10000
set hclk_period 10000
set tck_period 10000

# test pins and crossings
# scan_en falls before the capture pulse and rises after it, and test_mode stays at 1 through the test. Both are timed here
# rather than held, which also times the SE pins, the clock gates' test enables and the reset bypasses.
set scan_enable timed
set test_enable timed
set crossings_bounded 1

source [file join [file dirname [info script]] common.sdc]
