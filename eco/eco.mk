# Release 1.2: a metal-only ECO on the release 1.1 database. The base is the flow's own
# build of the frozen RTL and scripts, checked against the hashes of release 1.1's final
# DEF and netlist (eco/release_1_1.sha256, from run release_1_1 of commit 4a094e5).

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/release_1_2.patch
ECO_CONFIG := signoff/olivine_cru_eco.toml
ECO_ROUTING_LAYERS := M2-M5
ECO_DROUTE_END_ITERATION := 20
export ECO_BUILD ECO_ROUTING_LAYERS ECO_DROUTE_END_ITERATION
ECO_TIME = /usr/bin/time -f '%e s %M kB' -o $(ECO_BUILD)/$(1).time

.PHONY: eco-src eco-synth eco-base eco eco-gds eco-bench

# Patched copy of the RTL, model and testbench
ECO_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv tb/models/* tb/vectors/* model/*.py)

$(ECO_SRC)/design.json: $(ECO_PATCH) eco/source_paths.py $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/source_paths.py $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out $(ECO_BUILD)/signoff_bench

# Netlist of the patched RTL, by the flow's own synthesis, for the equivalence proof
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD)/synth RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" \
	  $(ECO_BUILD)/synth/1_synth.v

# The base: release 1.1 rebuilt, and shown equal to the taped-out database
$(ECO_BUILD)/base.ok: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v eco/release_1_1.sha256
	mkdir -p $(ECO_BUILD)
	cd $(FLOW_BUILD) && sha256sum -c $(CURDIR)/eco/release_1_1.sha256
	touch $@

eco-base: $(ECO_BUILD)/base.ok

# Netlist edits in spare cells, then the changed nets routed with every other net held
$(ECO_BUILD)/patch.stamp: $(ECO_BUILD)/base.ok FORCE
	$(call write_stamp,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/scan_chains.json eco/patch.toml eco/patch.py,)

$(ECO_BUILD)/11_patch.odb: $(ECO_BUILD)/patch.stamp
	ECO_BASE_ODB=$(FLOW_BUILD)/final.odb ECO_BASE_CHAINS=$(FLOW_BUILD)/scan_chains.json ECO_PATCH=eco/patch.toml \
	  $(call ECO_TIME,11_patch) $(OPENROAD) -exit -python -log $(ECO_BUILD)/11_patch.log eco/patch.py

$(ECO_BUILD)/route.stamp: $(ECO_BUILD)/11_patch.odb FORCE
	$(call write_stamp,$(ECO_BUILD)/11_patch.def $(ECO_BUILD)/changed_nets.txt eco/patch.toml eco/route.py eco/route_rounds.py eco/splice.py eco/wires.py,$(ECO_ROUTING_LAYERS) $(ECO_DROUTE_END_ITERATION) $(FLOW_THREADS))

$(ECO_BUILD)/13_eco.def: $(ECO_BUILD)/route.stamp
	OPENROAD="$(OPENROAD)" THREADS=$(FLOW_THREADS) $(call ECO_TIME,12_route) python3 eco/route_rounds.py eco/patch.toml

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/13_eco.def FORCE
	$(call write_stamp,$< $(ECO_BUILD)/route_rounds.txt eco/finish.py eco/wires.py,$(FILL_CELLS) $(TAP_CELL))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	$(call ECO_TIME,final) $(OPENROAD) -exit -python -log $(ECO_BUILD)/final.log eco/finish.py
	cp $(FLOW_BUILD)/3_scan.odb $(ECO_BUILD)/3_scan.odb

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/11_patch.def $(ECO_BUILD)/changed_nets.txt $(ECO_BUILD)/scan_chains.json: $(ECO_BUILD)/11_patch.odb

eco: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/final.def FORCE
	$(call write_stamp,$< flow/gds.py flow/route_image.py $(KLAYOUT_TECH) $(CELL_GDS) $(MACRO_GDS),$(GDS_ALLOW_EMPTY))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp
	mkdir -p $(ECO_BUILD)/reports
	$(call ECO_TIME,gds) klayout -zz -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ -r flow/gds.py \
	  > $(ECO_BUILD)/gds.log
	klayout -zz -rd def_file=$(ECO_BUILD)/final.def -rd png_file=$(ECO_BUILD)/reports/final.png -r flow/route_image.py

eco-gds: $(ECO_BUILD)/final.gds

# The ECO's sign-off and the project's own scripts on the release 1.2 database
ECO_SIGNOFF_OUT := build/signoff/olivine_cru_eco
ECO_NETSIM := $(ECO_BUILD)/netsim
ECO_REPORTS := $(ECO_BUILD)/reports

.PHONY: eco-signoff eco-release eco-scripts eco-spare-report eco-masks eco-views eco-picture eco-lef

eco-signoff eco-release: $(ECO_BUILD)/final.gds $(ECO_SRC)/design.json eco-synth
	signoff run $(ECO_CONFIG) -j $(THREADS) $(if $(filter eco-release,$@),--release)
	$(MAKE) $(BASE_AS_BUILT) eco-scripts

eco-scripts: $(ECO_BUILD)/final.gds
	POWER_ODB=$(ECO_BUILD)/final.odb POWER_TOML=$(ECO_BUILD)/power.toml POWER_COMMITTED=$(POWER_TOML) \
	  $(OPENROAD) -exit scripts/power_sources.tcl
	$(MAKE) $(BASE_AS_BUILT) shift-sim-netlist FLOW_BUILD=$(ECO_BUILD) NETSIM_BUILD=$(ECO_NETSIM)
	XPROP_PARAMETERS="-Pxprop_tb.IDCODE=32'h2C2A0001 -Pxprop_tb.ID_VALUE=32'h0C2A0101" \
	  $(MAKE) $(BASE_AS_BUILT) xprop-sim mbist-sim NETSIM_NETLIST=$(ECO_BUILD)/final.v NETSIM_BUILD=$(ECO_NETSIM)
	python3 scripts/check_targets.py --odb $(ECO_BUILD)/final.odb
	$(MAKE) $(BASE_AS_BUILT) eco-spare-report eco-masks eco-picture
	$(MAKE) $(BASE_AS_BUILT) eco-views

# Spares: the used ones by name and type, every unused one unchanged since the base
eco-spare-report: $(ECO_BUILD)/final.odb
	python3 scripts/spare_report.py --odb $< --used $(ECO_BUILD)/patch_report.json --report $(ECO_REPORTS)/spares_final.txt \
	  --map $(ECO_REPORTS)/spares_map.json
	klayout -zz -rd map_file=$(ECO_REPORTS)/spares_map.json -rd png_file=$(ECO_REPORTS)/spares_map.png -r scripts/spare_map.py
	SPARE_START=$(FLOW_BUILD)/final.odb SPARE_FINAL=$< SPARE_USED=$(ECO_BUILD)/spares_used.txt \
	  $(OPENROAD) -exit scripts/spare_frozen.tcl

# Masks to recut: release 1.1 against release 1.2, layer by layer
eco-masks: $(ECO_BUILD)/final.gds
	klayout -zz -rd base=$(FLOW_BUILD)/final.gds -rd new=$< -rd report=$(ECO_REPORTS)/masks.txt -rd threads=$(THREADS) \
	  -r scripts/mask_diff.py

# The patch's nets over the cell outlines
eco-picture: $(ECO_BUILD)/final.odb
	klayout -zz -rd def_file=$(ECO_BUILD)/13_changed.def -rd png_file=$(ECO_REPORTS)/patch.png -r eco/patch_image.py

# Hand-off views written again from the ECO database, read back, with the LEF equal to the base's
eco-views: $(ECO_BUILD)/final.gds
	$(MAKE) -o $(ECO_BUILD)/final.gds views views-readback views-sdc-readback handoff-shift-sim handoff-mbist-sim \
	  FLOW_BUILD=$(ECO_BUILD) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

# The ECO changes no pin or obstruction, so its abstract must equal release 1.1's
eco-lef:
	python3 scripts/lef_compare.py $(FLOW_BUILD)/views/$(TOP).lef $(ECO_BUILD)/views/$(TOP).lef
