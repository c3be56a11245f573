# Physical flow of olivine_cru from the clock trees to GDS and the hand-off views

# Corners: SS for setup and FF for hold. The macros have one Liberty view, which
# serves both.
ff_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_FF_nldm_220123.lib
SS_LIBS := $(TIMING_LIBS)
FF_LIBS := $(call ff_libs,L) $(call ff_libs,R) $(call ff_libs,SL) $(MACRO_LIBS)
CLOCK_WIRE_LAYER := M5
ROUTE_SETTINGS = $(SS_LIBS) $(FF_LIBS) $(CLOCK_WIRE_LAYER) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER)
ROUTE_LOAD := flow/load_corners.tcl flow/route_report.tcl
export SS_LIBS FF_LIBS CLOCK_WIRE_LAYER

.PHONY: cts shift-hold groute droute eco final gds views

cts: $(FLOW_BUILD)/7_cts.odb
shift-hold: $(FLOW_BUILD)/7_shift.odb
groute: $(FLOW_BUILD)/8_groute.odb
droute: $(FLOW_BUILD)/9_droute.odb
eco: $(FLOW_BUILD)/10_eco.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# Clock trees and repair
CTS_BUFFER := BUFx12_ASAP7_75t_L
CTS_CLUSTER_DIAMETER_UM := 30
MACRO_CLOCK_PIN := clk
SETUP_MARGIN_PS := 10
SETUP_TNS_PERCENT := 10
HOLD_MARGIN_PS := 10
HOLD_BUFFER_PERCENT := 30
REPAIR_SETTINGS = $(SETUP_MARGIN_PS) $(SETUP_TNS_PERCENT) $(HOLD_MARGIN_PS) $(HOLD_BUFFER_PERCENT)
export CTS_BUFFER CTS_CLUSTER_DIAMETER_UM MACRO_CLOCK_PIN SETUP_MARGIN_PS SETUP_TNS_PERCENT HOLD_MARGIN_PS HOLD_BUFFER_PERCENT

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/6_dplace.odb FORCE
	$(call write_stamp,$< $(FLOW_SDC_INPUTS) $(ROUTE_LOAD) flow/cts.tcl,$(ROUTE_SETTINGS) $(CTS_BUFFER) $(CTS_CLUSTER_DIAMETER_UM) $(MACRO_CLOCK_PIN) $(REPAIR_SETTINGS))

$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/cts.stamp
	$(call TIME_STAGE,7_cts) $(OPENROAD) -exit -log $(FLOW_BUILD)/7_cts.log flow/cts.tcl

# Hold repair in scan shift mode, where the three clocks are related. Its margin is wide
# because the paths that need it, the crossings, have hundreds of ps of setup room.
SHIFT_SDC := constraints/shift.sdc
SHIFT_HOLD_MARGIN_PS := 30
SHIFT_HOLD_PASSES := 20
SHIFT_HOLD_BUFFER := BUFx2_ASAP7_75t_R
export SHIFT_SDC SHIFT_HOLD_MARGIN_PS SHIFT_HOLD_PASSES SHIFT_HOLD_BUFFER

$(FLOW_BUILD)/shift.stamp: $(FLOW_BUILD)/7_cts.odb FORCE
	$(call write_stamp,$< $(SHIFT_SDC) $(dir $(SHIFT_SDC))common.sdc flow/load_corners.tcl flow/shift_hold.tcl,$(ROUTE_SETTINGS) $(SHIFT_HOLD_MARGIN_PS) $(SHIFT_HOLD_PASSES) $(SHIFT_HOLD_BUFFER) $(HOLD_BUFFER_PERCENT))

$(FLOW_BUILD)/7_shift.odb: $(FLOW_BUILD)/shift.stamp
	$(call TIME_STAGE,7_shift) $(OPENROAD) -exit -log $(FLOW_BUILD)/7_shift.log flow/shift_hold.tcl

# Global route on M2 to M7, the power straps keeping M8 and M9
ROUTING_ADJUSTMENT := 0.25
export ROUTING_ADJUSTMENT

$(FLOW_BUILD)/groute.stamp: $(FLOW_BUILD)/7_shift.odb FORCE
	$(call write_stamp,$< $(FLOW_SDC_INPUTS) $(ROUTE_LOAD) flow/global_route.tcl,$(ROUTE_SETTINGS) $(ROUTING_ADJUSTMENT) $(REPAIR_SETTINGS))

$(FLOW_BUILD)/8_groute.odb: $(FLOW_BUILD)/groute.stamp
	$(call TIME_STAGE,8_groute) $(OPENROAD) -exit -log $(FLOW_BUILD)/8_groute.log flow/global_route.tcl

# Detailed route
DROUTE_END_ITERATION := 64
export DROUTE_END_ITERATION

$(FLOW_BUILD)/droute.stamp: $(FLOW_BUILD)/8_groute.odb FORCE
	$(call write_stamp,$< $(ROUTE_LOAD) flow/detail_route.tcl,$(ROUTE_SETTINGS) $(DROUTE_END_ITERATION))

$(FLOW_BUILD)/9_droute.odb: $(FLOW_BUILD)/droute.stamp
	$(call TIME_STAGE,9_droute) $(OPENROAD) -exit -log $(FLOW_BUILD)/9_droute.log flow/detail_route.tcl

# Timing ECO on extracted parasitics
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
ECO_ROUNDS := 2
ECO_SLEW_MARGIN_PCT := 10
export RCX_RULES ECO_ROUNDS ECO_SLEW_MARGIN_PCT

$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/9_droute.odb FORCE
	$(call write_stamp,$< $(FLOW_SDC_INPUTS) $(ROUTE_LOAD) flow/eco.tcl flow/eco_route.tcl $(RCX_RULES),$(ROUTE_SETTINGS) $(REPAIR_SETTINGS) $(DROUTE_END_ITERATION) $(ECO_ROUNDS) $(ECO_SLEW_MARGIN_PCT))

# Rounds of check and repair, each routed in a session of its own, until a check finds
# nothing to repair or ECO_ROUNDS have run; the database that passed, or the last one
# with its misses reported, becomes 10_eco.odb.
$(FLOW_BUILD)/10_eco.odb: $(FLOW_BUILD)/eco.stamp
	rm -f $(FLOW_BUILD)/10_eco.clean $(FLOW_BUILD)/10_eco_repair_*.odb $(FLOW_BUILD)/10_eco_route_*.odb
	input=9_droute; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  ECO_INPUT=$$input ECO_ROUND=$$round $(call TIME_STAGE,10_eco_check_$$round) \
	    $(OPENROAD) -exit -log $(FLOW_BUILD)/10_eco_check_$$round.log flow/eco.tcl || exit 1; \
	  [ -f $(FLOW_BUILD)/10_eco.clean ] && break; \
	  ECO_ROUND=$$round $(call TIME_STAGE,10_eco_route_$$round) \
	    $(OPENROAD) -exit -log $(FLOW_BUILD)/10_eco_route_$$round.log flow/eco_route.tcl || exit 1; \
	  input=10_eco_route_$$round; \
	done; \
	if [ ! -f $(FLOW_BUILD)/10_eco.clean ]; then \
	  ECO_INPUT=$$input ECO_ROUND=final ECO_CHECK_ONLY=1 \
	    $(OPENROAD) -exit -log $(FLOW_BUILD)/10_eco_check_final.log flow/eco.tcl || exit 1; \
	fi; \
	cp $(FLOW_BUILD)/$$input.odb $@; \
	if [ -f $(FLOW_BUILD)/10_eco.clean ]; then last=$$round; else last=final; fi; \
	cp $(FLOW_BUILD)/reports/10_eco_check_$$last.txt $(FLOW_BUILD)/reports/10_eco.txt

# Fill, final database, DEF and netlist. FINAL_INPUT=9_droute finishes the routed database
# itself, for a trial GDS while the ECO stage does not complete.
FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
FINAL_INPUT ?= 10_eco
export FILL_CELLS FINAL_INPUT

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/$(FINAL_INPUT).odb FORCE
	$(call write_stamp,$< $(ROUTE_LOAD) flow/finish.tcl,$(FILL_CELLS) $(TAP_CELL) $(FINAL_INPUT))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.stamp
	$(call TIME_STAGE,final) $(OPENROAD) -exit -log $(FLOW_BUILD)/final.log flow/finish.tcl

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb

# GDS from the platform's layer map. The kit ships no layout for these SRAMs, so
# they stay empty cells, which sign-off takes as black boxes by their LEF.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_GDS :=
GDS_ALLOW_EMPTY := fakeram.*
export KLAYOUT_TECH CELL_GDS MACRO_GDS GDS_ALLOW_EMPTY

$(FLOW_BUILD)/gds.stamp: $(FLOW_BUILD)/final.def FORCE
	$(call write_stamp,$< flow/gds.py flow/route_image.py $(KLAYOUT_TECH) $(CELL_GDS) $(MACRO_GDS),$(GDS_ALLOW_EMPTY))

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.stamp
	$(call TIME_STAGE,gds) klayout -zz -rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@ -r flow/gds.py \
	  > $(FLOW_BUILD)/gds.log
	klayout -zz -rd def_file=$(FLOW_BUILD)/final.def -rd png_file=$(FLOW_BUILD)/reports/final.png -r flow/route_image.py

# The hand-off views are written by flow/handoff.mk
