# Taps and power grid, from the M1 rails to the M9 straps under the bumps
set stage_input 3_scan
source flow/load.tcl

# Taps, with endcaps where rows stop at a macro's halo
set halo [expr {$::env(MACRO_ROW_HALO_UM)}]
tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. M8 and M9 carry nothing but power, so their straps alternate VSS
# and VDD every 3.125 um, eight of each net in a bump pitch: under each 16 um pad two
# or three straps of its own net take its current. (With one pair every 25 um, and a
# rail's bumps 71 um apart on the checkerboard, sign-off read 7.4% of drop on the
# first routed run, against 2.4% allowed.)
set bump_pitch $::env(BUMP_PITCH_UM)
set strap_width 1.6
set strap_pitch [expr {$bump_pitch / 8.0}]
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]
set strap_offset [expr {$strap_pitch / 4.0}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break V6 and V8 spacing: set the cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: straps of their own on M5, three times as dense as the core's, and on M7,
# twice as dense, meet their M4 supply stripes, the core's M6 straps and its M8 straps.
# With the core grid alone, the calendar macro on the east edge took its current
# through one or two M5 straps and an M7 strap beside it.
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {1.0 1.0 1.0 1.0} \
  -orient {R0 R180 MX MY} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_BUILD)/4_pdn.odb
