# Olivine-CRU build: RTL checks, physical flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/olivine_cru.toml

export THREADS

include flow/flow.mk

.PHONY: help model-test bench early targets ci signoff release power-sources spare-report

help:
	@echo "make ci        checks that CI runs: lock, design, bench, mutants, coverage, flow to detailed placement, early sign-off, targets, the release 1.2 bench"
	@echo "make place     synthesis through detailed placement"
	@echo "make gds       on through the clock trees, shift-mode hold, routing, the ECO stage and fill to the GDS"
	@echo "make signoff   full rebuild to GDS, the sign-off run, the project's own scripts and the hand-off views"
	@echo "make release   the same with the sign-off run's release bars"
	@echo "make views     hand-off views: GDS, abstract LEF, late and early Liberty and SPEF per corner, netlist, stand-alone mode SDCs"

$(BUILD):
	mkdir -p $(BUILD)

model-test: | $(BUILD)
	python3 model/test_model.py

bench: | $(BUILD)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff_bench

early: $(FLOW_PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACE_ODB) -j $(THREADS) --out $(BUILD)/signoff_early

targets: $(FLOW_PLACE_ODB)
	python3 scripts/check_targets.py --odb $(FLOW_PLACE_ODB)

ci: model-test bench early targets eco-bench

# Supply feed points at the bumps, generated from the final database. The committed copy
# in signoff/ is what sign-off reads; it must equal the one written from this build.
POWER_TOML := signoff/olivine_cru.power.toml

power-sources: $(FLOW_BUILD)/final.odb
	POWER_ODB=$< POWER_TOML=$(FLOW_BUILD)/power.toml POWER_COMMITTED=$(POWER_TOML) $(OPENROAD) -exit scripts/power_sources.tcl

# Full rebuild to GDS, then two branches side by side: the sign-off run and the project's own
# scripts on the final database, and the release 1.2 ECO on that database with its own sign-off
# and scripts (eco/eco.mk). The branches take the built release 1.1 files as they are, so that
# neither checks the flow's stamps while the other runs. A release runs both with the release
# bars, under which nothing may be open.
BRANCH_THREADS := 7
BASE_AS_BUILT := $(foreach file,final.odb final.def final.v final.gds,-o $(FLOW_BUILD)/$(file))

signoff release: $(FLOW_BUILD)/final.gds power-sources
	$(MAKE) -j2 $(BASE_AS_BUILT) base-$@ eco-$@ THREADS=$(BRANCH_THREADS)
	$(MAKE) eco-lef

.PHONY: base-signoff base-release

base-signoff base-release:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D flow=$(FLOW_BUILD) $(if $(filter base-release,$@),--release)
	$(MAKE) $(BASE_AS_BUILT) shift-sim SHIFT_SIM_ODB=$(FLOW_BUILD)/final.odb
	$(MAKE) $(BASE_AS_BUILT) xprop-sim mbist-sim NETSIM_NETLIST=$(FLOW_BUILD)/final.v
	python3 scripts/check_targets.py --odb $(FLOW_BUILD)/final.odb
	$(MAKE) $(BASE_AS_BUILT) spare-report
	$(MAKE) $(BASE_AS_BUILT) views
	$(MAKE) $(BASE_AS_BUILT) views-readback views-sdc-readback

# Spare cells of the final database, by type, area share and reach, with their map
spare-report: $(FLOW_BUILD)/final.odb
	python3 scripts/spare_report.py --odb $< --report $(FLOW_BUILD)/reports/spares_final.txt \
	  --map $(FLOW_BUILD)/reports/spares_map.json
	klayout -zz -rd map_file=$(FLOW_BUILD)/reports/spares_map.json -rd png_file=$(FLOW_BUILD)/reports/spares_map.png \
	  -r scripts/spare_map.py
	SPARE_START=$(FLOW_BUILD)/4_spares.odb SPARE_FINAL=$< $(OPENROAD) -exit scripts/spare_frozen.tcl

include flow/netsim.mk
include flow/handoff.mk
include eco/eco.mk
