# Hand-off views read back as an integrator reads them, and test simulations on them

HANDOFF_DIR := $(FLOW_BUILD)/handoff
READBACK_DIR := $(HANDOFF_DIR)/readback
export READBACK_DIR

.PHONY: views-readback handoff-shift-sim handoff-mbist-sim

# Port timing of the model under a wrapper against the block's own, one session a corner
# and side. The block goes first, because the wrapper session compares.
views-readback: $(VIEW_DIR)/$(TOP).lef
	rm -rf $(READBACK_DIR)
	python3 flow/views_wrapper.py $(VIEW_DIR)/$(TOP).v $(READBACK_DIR)/$(TOP)_wrapper.v
	for corner in ss ff; do \
	  for side in block model; do \
	    READBACK_CORNER=$$corner READBACK_SIDE=$$side $(call TIME_STAGE,readback_$${side}_$$corner) \
	      $(OPENROAD) -exit -log $(READBACK_DIR)/$${side}_$$corner.log flow/views_readback.tcl || exit 1; \
	  done; \
	done

handoff-shift-sim: $(VIEW_DIR)/$(TOP).lef
	python3 scripts/shift_sim.py --netlist $(VIEW_DIR)/$(TOP).v --chains $(VIEW_DIR)/$(TOP)_scan_chains.json \
	  --out $(HANDOFF_DIR)/shift_sim

handoff-mbist-sim: $(VIEW_DIR)/$(TOP).lef
	scripts/mbist_sim.sh $(VIEW_DIR)/$(TOP).v $(HANDOFF_DIR)/mbist
