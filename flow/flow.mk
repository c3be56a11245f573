# Physical flow of olivine_cru through detailed placement

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TOP ?= olivine_cru
LANES ?= 2
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= constraints/func.sdc
FLOW_SDC_INPUTS = $(wildcard $(FLOW_SDC) $(dir $(FLOW_SDC))common.sdc)

# Libraries at the SS corner, by threshold voltage
ss_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib
MACRO_MASTERS := fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeram7_256x32
MACRO_LIBS := $(foreach macro,$(MACRO_MASTERS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACRO_MASTERS),$(LEF_DIR)/$(macro).lef)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Synthesis: LVT first, RVT beside it, SLVT left to repair
SYNTH_LIBS := $(call ss_libs,L) $(call ss_libs,R)
FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
ICG_CELL := ICGx1_ASAP7_75t_L
# Groups under 16 flops stay ungated: they save little clock power, and their enables are mostly late
# decode (a lane queue entry's mask), which a gate at the root of its subtree sees a whole subtree early.
ICG_MIN_FLOPS := 16
CLOCK_PERIOD_PS := 1111
ABC_DRIVER := BUFx2_ASAP7_75t_L
ABC_LOAD_FF := 3.898
TIEHI := TIEHIx1_ASAP7_75t_L H
TIELO := TIELOx1_ASAP7_75t_L L
SYNTH_BUFFER := BUFx2_ASAP7_75t_L A Y
LCU_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Floorplan. The core is the one sized at RTL freeze from the 54% starting utilization and the
# 1.2 aspect ratio, kept since, because the outline and pins are frozen.
CORE_UTILIZATION := 0.54
ASPECT_RATIO := 1.2
CORE_SIZE_UM := 173.232 207.360
NORTH_BAND_UM := 24
CORE_MARGIN_UM := 2.16
MACRO_ROW_HALO_UM := 1.08

# Scan swap: regular expressions of further registers to keep off the chains, beside
# the flops that have no scan twin
SCAN_EXCLUDE :=

# Power grid and taps
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE_UM := 25
BUMP_PITCH_UM := 50

# Placement and routing layers
PLACE_DENSITY := 0.60
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLOCK_ROUTING_LAYER := M4
TIMING_LIBS := $(call ss_libs,L) $(call ss_libs,R) $(call ss_libs,SL) $(MACRO_LIBS)

export TOP LANES RTL_FILES SYNTH_LIBS MACRO_LIBS FLOP_LIB DONT_USE_CELLS ICG_CELL ICG_MIN_FLOPS
export CLOCK_PERIOD_PS ABC_DRIVER ABC_LOAD_FF TIEHI TIELO SYNTH_BUFFER LCU_MAP
export CORE_UTILIZATION ASPECT_RATIO CORE_SIZE_UM NORTH_BAND_UM CORE_MARGIN_UM MACRO_ROW_HALO_UM
export SCAN_EXCLUDE TAP_CELL TAP_DISTANCE_UM BUMP_PITCH_UM PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER
export TECH_LEF CELL_LEFS MACRO_LEFS TIMING_LIBS FLOW_SDC PLATFORM_DIR FLOW_BUILD
export ABC_SCRIPT := flow/abc.script
export SYNTH_DIR := $(FLOW_BUILD)
export NETLIST := $(FLOW_BUILD)/1_synth.v

OPENROAD := openroad -no_init -threads $(FLOW_THREADS)
TIME_STAGE = /usr/bin/time -f '%e s %M kB' -o $(FLOW_BUILD)/$(1).time

# A stamp holds the hash of a stage's inputs and settings, and is rewritten only when
# that hash changes, so a stage reruns on a change of content and never of date alone.
define write_stamp
	@mkdir -p $(FLOW_BUILD)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan scan pdn gplace place flow-script flow-clean FORCE

FORCE:

FLOW_GPLACE_ODB := $(FLOW_BUILD)/5_gplace.odb
FLOW_PLACE_ODB := $(FLOW_BUILD)/6_dplace.odb

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
gplace: $(FLOW_BUILD)/5_gplace.odb
place: $(FLOW_BUILD)/6_dplace.odb

$(FLOW_BUILD)/synth.stamp: FORCE
	$(call write_stamp,$(RTL_FILES) flow/synth.tcl flow/abc.script,$(TOP) $(LANES) $(SYNTH_LIBS) $(FLOP_LIB) $(DONT_USE_CELLS) $(ICG_CELL) $(ICG_MIN_FLOPS) $(CLOCK_PERIOD_PS) $(ABC_DRIVER) $(ABC_LOAD_FF))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.stamp
	TMPDIR=/tmp $(call TIME_STAGE,1_synth) yosys -q -l $(FLOW_BUILD)/1_synth.log -c flow/synth.tcl
	python3 flow/synth_report.py $(FLOW_BUILD)/synth_stat.json > $(FLOW_BUILD)/1_synth.rpt

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/1_synth.v FORCE
	$(call write_stamp,$< flow/floorplan.py,$(CORE_UTILIZATION) $(ASPECT_RATIO) $(CORE_SIZE_UM) $(NORTH_BAND_UM) $(CORE_MARGIN_UM) $(MACRO_ROW_HALO_UM))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(call TIME_STAGE,2_floorplan) $(OPENROAD) -exit -python -log $(FLOW_BUILD)/2_floorplan.log flow/floorplan.py

$(FLOW_BUILD)/scan.stamp: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call write_stamp,$< flow/scan.py,$(SCAN_EXCLUDE))

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/scan.stamp
	$(call TIME_STAGE,3_scan) $(OPENROAD) -exit -python -log $(FLOW_BUILD)/3_scan.log flow/scan.py

$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/3_scan.odb FORCE
	$(call write_stamp,$< flow/load.tcl flow/pdn.tcl,$(TAP_CELL) $(TAP_DISTANCE_UM) $(BUMP_PITCH_UM) $(MACRO_ROW_HALO_UM))

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/pdn.stamp
	$(call TIME_STAGE,4_pdn) $(OPENROAD) -exit -log $(FLOW_BUILD)/4_pdn.log flow/pdn.tcl

# Spare cells for metal-only ECOs: clusters on a staggered grid, fixed before placement, and
# more where a row site would lie over SPARE_REACH_UM from a spare of some type
SPARE_PITCH_UM := 18.6 21.5
SPARE_REACH_UM := 14.5
SPARE_OFFSET_UM := 8 2
SPARE_ROWS := DFFASRHQNx1_ASAP7_75t_L:1 DFFHQNx1_ASAP7_75t_L:1 XOR2x1_ASAP7_75t_L:1 / \
  NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 INVx2_ASAP7_75t_L:2 AOI21x1_ASAP7_75t_L:1 \
  OAI21x1_ASAP7_75t_L:1 BUFx4_ASAP7_75t_L:1 TIEHIx1_ASAP7_75t_L:1 TIELOx1_ASAP7_75t_L:1
SPARE_TIE_HIGH := TIEHIx1_ASAP7_75t_L
SPARE_TIE_LOW := TIELOx1_ASAP7_75t_L
export SPARE_PITCH_UM SPARE_REACH_UM SPARE_OFFSET_UM SPARE_ROWS SPARE_TIE_HIGH SPARE_TIE_LOW

.PHONY: spares

spares: $(FLOW_BUILD)/4_spares.odb

$(FLOW_BUILD)/spares.stamp: $(FLOW_BUILD)/4_pdn.odb FORCE
	$(call write_stamp,$< flow/spares.py,$(SPARE_PITCH_UM) $(SPARE_REACH_UM) $(SPARE_OFFSET_UM) $(SPARE_ROWS) $(SPARE_TIE_HIGH) $(SPARE_TIE_LOW))

$(FLOW_BUILD)/4_spares.odb: $(FLOW_BUILD)/spares.stamp
	$(call TIME_STAGE,4_spares) $(OPENROAD) -exit -python -log $(FLOW_BUILD)/4_spares.log flow/spares.py

$(FLOW_BUILD)/gplace.stamp: $(FLOW_BUILD)/4_spares.odb FORCE
	$(call write_stamp,$< $(FLOW_SDC_INPUTS) flow/load.tcl flow/global_place.tcl,$(PLACE_DENSITY) $(TIMING_LIBS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER))

$(FLOW_BUILD)/5_gplace.odb: $(FLOW_BUILD)/gplace.stamp
	$(call TIME_STAGE,5_gplace) $(OPENROAD) -exit -log $(FLOW_BUILD)/5_gplace.log flow/global_place.tcl

# Scan stitching on the global placement, with the chain definition beside it
SCAN_CHAINS := 16
SCAN_HOP_UM := 40
SCAN_GATE_PENALTY_UM := 20
SCAN_LOCKUP_CELL := DLLx1_ASAP7_75t_L
export SCAN_CHAINS SCAN_HOP_UM SCAN_GATE_PENALTY_UM SCAN_LOCKUP_CELL

.PHONY: stitch shift-sim

stitch: $(FLOW_BUILD)/5_stitch.odb

$(FLOW_BUILD)/stitch.stamp: $(FLOW_BUILD)/5_gplace.odb FORCE
	$(call write_stamp,$< flow/scan_stitch.py,$(SCAN_CHAINS) $(SCAN_HOP_UM) $(SCAN_GATE_PENALTY_UM) $(SCAN_LOCKUP_CELL))

$(FLOW_BUILD)/5_stitch.odb: $(FLOW_BUILD)/stitch.stamp
	$(call TIME_STAGE,5_stitch) $(OPENROAD) -exit -python -log $(FLOW_BUILD)/5_stitch.log flow/scan_stitch.py

# Shift simulation through every chain, on the netlist of a stitched database
SHIFT_SIM_ODB ?= $(FLOW_PLACE_ODB)

SHIFT_SIM_CHAINS ?= $(if $(filter %6_dplace.odb,$(SHIFT_SIM_ODB)),$(FLOW_BUILD)/5_stitch_chains.json,$(FLOW_BUILD)/scan_chains.json)

shift-sim: $(SHIFT_SIM_ODB)
	python3 scripts/shift_sim.py --odb $(SHIFT_SIM_ODB) --chains $(SHIFT_SIM_CHAINS) \
	  --out $(FLOW_BUILD)/shift_sim

# A buffer at each switching port
PORT_BUFFER := BUFx4_ASAP7_75t_L
export PORT_BUFFER

$(FLOW_BUILD)/dplace.stamp: $(FLOW_BUILD)/5_stitch.odb FORCE
	$(call write_stamp,$< $(FLOW_SDC_INPUTS) flow/load.tcl flow/detail_place.tcl flow/place_report.tcl flow/layout_image.py,$(TIMING_LIBS) $(PORT_BUFFER))

$(FLOW_BUILD)/6_dplace.odb: $(FLOW_BUILD)/dplace.stamp
	$(call TIME_STAGE,6_dplace) $(OPENROAD) -exit -log $(FLOW_BUILD)/6_dplace.log flow/detail_place.tcl
	klayout -zz -rd def_file=$(FLOW_BUILD)/6_dplace.def -rd png_file=$(FLOW_BUILD)/reports/6_dplace.png \
	  -r flow/layout_image.py

# Any script on the flow's settings, for example a look at a saved stage:
# make flow-script SCRIPT=my_checks.tcl
flow-script:
	$(OPENROAD) -exit $(SCRIPT)

flow-clean:
	rm -rf $(FLOW_BUILD)
include flow/route.mk
