# Metal-only ECO on the flow's final database: a netlist patch in spare cells (eco/patch.py), the
# changed nets routed in rounds with every other net held (eco/route_rounds.py), the final
# database with the routed wires written in (eco/finish.py), its GDS, the spare report with the
# spares used and the mask-change report against the base. ECO_PATCH_TOML names the patch; the
# release 1.2 patch and its sign-off configuration are kept at commit 7077316.

ECO_BUILD ?= build/eco
ECO_PATCH_TOML ?=
ECO_ROUTING_LAYERS := M2-M5
ECO_DROUTE_END_ITERATION := 20
export ECO_BUILD ECO_ROUTING_LAYERS ECO_DROUTE_END_ITERATION
ECO_TIME = /usr/bin/time -f '%e s %M kB' -o $(ECO_BUILD)/$(1).time
ECO_REPORTS := $(ECO_BUILD)/reports

.PHONY: eco eco-gds eco-spare-report eco-masks eco-picture

$(ECO_BUILD)/patch.stamp: $(FLOW_BUILD)/final.odb FORCE
	@[ -n "$(ECO_PATCH_TOML)" ] || { echo "eco: name the patch with ECO_PATCH_TOML"; exit 1; }
	$(call write_stamp,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/scan_chains.json $(ECO_PATCH_TOML) eco/patch.py,)

$(ECO_BUILD)/11_patch.odb: $(ECO_BUILD)/patch.stamp
	ECO_BASE_ODB=$(FLOW_BUILD)/final.odb ECO_BASE_CHAINS=$(FLOW_BUILD)/scan_chains.json ECO_PATCH=$(ECO_PATCH_TOML) \
	  $(call ECO_TIME,11_patch) $(OPENROAD) -exit -python -log $(ECO_BUILD)/11_patch.log eco/patch.py

$(ECO_BUILD)/route.stamp: $(ECO_BUILD)/11_patch.odb FORCE
	$(call write_stamp,$(ECO_BUILD)/11_patch.def $(ECO_BUILD)/changed_nets.txt $(ECO_PATCH_TOML) eco/route.py eco/route_rounds.py eco/splice.py eco/wires.py,$(ECO_ROUTING_LAYERS) $(ECO_DROUTE_END_ITERATION) $(FLOW_THREADS))

$(ECO_BUILD)/13_eco.def: $(ECO_BUILD)/route.stamp
	OPENROAD="$(OPENROAD)" THREADS=$(FLOW_THREADS) $(call ECO_TIME,12_route) python3 eco/route_rounds.py $(ECO_PATCH_TOML)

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
	mkdir -p $(ECO_REPORTS)
	$(call ECO_TIME,gds) klayout -zz -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ -r flow/gds.py \
	  > $(ECO_BUILD)/gds.log
	klayout -zz -rd def_file=$(ECO_BUILD)/final.def -rd png_file=$(ECO_REPORTS)/final.png -r flow/route_image.py

eco-gds: $(ECO_BUILD)/final.gds

# Spares: the used ones by name and type, every unused one unchanged since the base
eco-spare-report: $(ECO_BUILD)/final.odb
	python3 scripts/spare_report.py --odb $< --used $(ECO_BUILD)/patch_report.json --report $(ECO_REPORTS)/spares_final.txt \
	  --map $(ECO_REPORTS)/spares_map.json
	klayout -zz -rd map_file=$(ECO_REPORTS)/spares_map.json -rd png_file=$(ECO_REPORTS)/spares_map.png -r scripts/spare_map.py
	SPARE_START=$(FLOW_BUILD)/final.odb SPARE_FINAL=$< SPARE_USED=$(ECO_BUILD)/spares_used.txt \
	  $(OPENROAD) -exit scripts/spare_frozen.tcl

# Masks to recut: the base against the ECO, layer by layer
eco-masks: $(ECO_BUILD)/final.gds
	klayout -zz -rd base=$(FLOW_BUILD)/final.gds -rd new=$< -rd report=$(ECO_REPORTS)/masks.txt -rd threads=$(THREADS) \
	  -r scripts/mask_diff.py

# The patch's nets over the cell outlines
eco-picture: $(ECO_BUILD)/final.odb
	klayout -zz -rd def_file=$(ECO_BUILD)/13_changed.def -rd png_file=$(ECO_REPORTS)/patch.png -r eco/patch_image.py
