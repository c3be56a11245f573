# Release 1.2 on the release 1.1 netlist, in spare cells only. A source is the net on an
# existing pin (INSTANCE/PIN), a named net (net:NAME) or a patch gate's output (gate:NAME).
# Every source is read from the release 1.1 netlist before any pin moves. Inputs that a gate
# does not list stay on its cluster's tie net.

# Spares left out: the output pin of the first lies under another net's M2 wire, and the
# second put its output net beside the hclk trunk, which is not routed again
[assign]
avoid = ["spare_c04_r09_NAND2x1_0", "spare_c03_r10_NAND2x1_1"]

# Nets that the patch does not change but that are routed again with it. The router holds
# every other net as fixed wiring and does not check corner spacing against it, so these
# neighbours of the new wires, which the sign-off routing check found too close at a corner
# in five trial routings, are routed together with the patch.
[route]
also = [
  "_30383_", "_30744_", "_32994_", "_34408_", "_35475_", "_37602_", "_37697_", "cfg_index_wdata[116]",
  "gen_lane[1].u_lane.gen_bank[1].u_bank.macro_wdata[48]", "net1090", "net13779", "spare_c03_r08_tie_high",
  "spare_c03_r10_tie_high", "gen_lane[0].u_lane.lreq_recip[7]", "net9961", "_30062_", "_30376_",
  "gen_lane[0].u_lane.lreq_recip[9]", "net11888", "_30027_", "_30410_", "_32333_", "_32403_", "_33105_",
  "gen_lane[1].u_lane.u_rate_multiplier.gen_level[5].rows_out[33]", "_30026_", "_33740_", "_30122_",
  "spare_c02_r09_tie_high",
]

# Later rounds route the nets that the routing check found at a corner too close to held
# wiring again, each with a small keep-out at the point that the check gave
keepout_um = 0.04

[[route.round]]
nets = ["eco_seen_next_n", "_30026_", "_30410_", "cfg_factor_wdata[0]"]
keepouts = [["M2", 49.602, 166.491], ["M3", 46.107, 155.653], ["M3", 50.895, 180.462], ["M3", 72.351, 184.079]]

[[route.round]]
nets = ["eco_seen_next_n"]
keepouts = [["M2", 49.602, 166.491], ["M3", 79.083, 166.452]]

# Copy address decode: offset 0x000 (ID) and 0x030 (EVENTS), from the copy flops' QN
[[gate]]
name = "address_9_8_set"
cell = "NAND2x1"
pins = { A = "u_config.copy_address[9]$_DFF_P_/QN", B = "u_config.copy_address[8]$_DFF_P_/QN" }

[[gate]]
name = "address_7_6_set"
cell = "NAND2x1"
pins = { A = "u_config.copy_address[7]$_DFF_P_/QN", B = "u_config.copy_address[6]$_DFF_P_/QN" }

[[gate]]
name = "address_5_4_set"
cell = "NAND2x1"
pins = { A = "u_config.copy_address[5]$_DFF_P_/QN", B = "u_config.copy_address[4]$_DFF_P_/QN" }

[[gate]]
name = "address_1_0_set"
cell = "NAND2x1"
pins = { A = "u_config.cfg_factor_index[1]$_DFF_P_/QN", B = "u_config.cfg_factor_index[0]$_DFF_P_/QN" }

[[gate]]
name = "address_9_6_clear"
cell = "NOR2x1"
pins = { A = "gate:address_9_8_set", B = "gate:address_7_6_set" }

[[gate]]
name = "address_5_0_clear"
cell = "NOR2x1"
pins = { A = "gate:address_5_4_set", B = "gate:address_1_0_set" }

[[gate]]
name = "address_outer_set"
cell = "NAND2x1"
pins = { A = "gate:address_9_6_clear", B = "gate:address_5_0_clear" }

[[gate]]
name = "address_3_2_not_set"
cell = "NAND2x1"
pins = { A = "net:cfg_factor_index[3]", B = "net:cfg_factor_index[2]" }

# u_config._512_ is the netlist's own NAND of the QN of address bits 3 and 2
[[gate]]
name = "select_id"
cell = "NOR2x1"
pins = { A = "gate:address_outer_set", B = "u_config._512_/Y" }

[[gate]]
name = "select_events"
cell = "NOR2x1"
pins = { A = "gate:address_outer_set", B = "gate:address_3_2_not_set" }

[[gate]]
name = "select_events_n"
cell = "INVx2"
pins = { A = "gate:select_events" }

# EVENTS is mapped: the OA21 that gives the error term ANDs port_enable with the
# address-mapped terms, and its A2 term also takes offset 0x030
[[gate]]
name = "mapped_term_n"
cell = "INVx2"
pins = { A = "u_config._3328_/A2" }

[[gate]]
name = "mapped_term"
cell = "NAND2x1"
pins = { A = "gate:mapped_term_n", B = "gate:select_events_n" }

[[rewire]]
pin = "u_config._3328_/A2"
source = "gate:mapped_term"

# Read data bit 0: the ID's new revision bit and EVENTS bit 0
[[gate]]
name = "chain_error_seen"
cell = "INVx2"
pins = { A = "register:chain_error_seen" }

[[gate]]
name = "read_bit0_n"
cell = "AOI21x1"
pins = { A1 = "gate:select_events", A2 = "gate:chain_error_seen", B = "gate:select_id" }

[[gate]]
name = "read_bit0_old_n"
cell = "INVx2"
pins = { A = "u_config.bridge_rdata[0]$_SDFF_PN0_/D" }

[[gate]]
name = "read_bit0"
cell = "NAND2x1"
pins = { A = "gate:read_bit0_old_n", B = "gate:read_bit0_n" }

[[rewire]]
pin = "u_config.bridge_rdata[0]$_SDFF_PN0_/D"
source = "gate:read_bit0"

# Sticky bit: core reset clears, a cut sets, a write of 1 to EVENTS clears. u_config._14_
# gives execute (busy and no index command pending), u_config._57_ copy_write.
[[gate]]
name = "serve_n"
cell = "NAND2x1"
pins = { A = "u_config._14_/Y", B = "net:port_enable" }

[[gate]]
name = "write_one_n"
cell = "NAND2x1"
pins = { A = "u_config._57_/Y", B = "net:cfg_factor_wdata[0]" }

[[gate]]
name = "write_one"
cell = "NOR2x1"
pins = { A = "gate:serve_n", B = "gate:write_one_n" }

[[gate]]
name = "seen_kept"
cell = "AOI21x1"
pins = { A1 = "gate:write_one", A2 = "gate:select_events", B = "register:chain_error_seen" }

[[gate]]
name = "seen_next_n"
cell = "NOR2x1"
pins = { A = "net:ev_chain_error", B = "gate:seen_kept" }

[[gate]]
name = "seen_next"
cell = "NOR2x1"
pins = { A = "net:core_rst", B = "gate:seen_next_n" }

# The new register: a spare DFFHQNx1 on an ungated core-clock leaf, its scan multiplexer
# built from its own cluster, placed in one hop of the nearest clk chain
[register]
name = "chain_error_seen"
cell = "DFFHQNx1"
d = "gate:seen_next"
near = ["u_config.bridge_rdata[0]$_SDFF_PN0_", "u_config.bridge_error$_DFF_P_", "u_config.busy$_SDFFE_PP0P_"]
clock = "clk"
max_hop_um = 40

# IDCODE version field 1 to 2: bits 28 and 29 of the data register trade their
# next-state gates, each gate taking its new bit's shift input
[[rewire]]
pin = "u_tap._65_/A1"
source = "u_tap.data_shift[30]$_SDFF_PN0_/QN"

[[rewire]]
pin = "u_tap._84_/A"
source = "u_tap.data_shift[29]$_SDFF_PN0_/QN"

[[rewire]]
pin = "u_tap.data_shift[28]$_DFF_P_/D"
source = "u_tap._84_/Y"

[[rewire]]
pin = "u_tap.data_shift[29]$_SDFF_PN0_/D"
source = "u_tap._65_/Y"

# Hold margin on tms: a spare buffer between the pin and the TAP's input buffer
[[gate]]
name = "tms_delay"
cell = "BUFx4"
pins = { A = "u_tap._91_/A" }

[[rewire]]
pin = "u_tap._91_/A"
source = "gate:tms_delay"
