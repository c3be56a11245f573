# Netlist simulations in Icarus

NETSIM_BUILD ?= $(BUILD)/netsim
NETSIM_NETLIST ?= $(if $(wildcard $(FLOW_BUILD)/final.v),$(FLOW_BUILD)/final.v,$(FLOW_BUILD)/1_synth.v)

.PHONY: xprop-sim mbist-sim

xprop-sim: $(NETSIM_NETLIST)
	scripts/xprop_sim.sh $(NETSIM_NETLIST) $(NETSIM_BUILD)/xprop

mbist-sim: $(NETSIM_NETLIST)
	scripts/mbist_sim.sh $(NETSIM_NETLIST) $(NETSIM_BUILD)/mbist

# Shift simulation of the final netlist with the flow's chain definition. Nothing is remade
# first, so it also runs in a copy of the build.
SHIFT_SIM_NETLIST ?= $(FLOW_BUILD)/final.v

.PHONY: shift-sim-netlist

shift-sim-netlist:
	python3 scripts/shift_sim.py --netlist $(SHIFT_SIM_NETLIST) --chains $(FLOW_BUILD)/scan_chains.json \
	  --out $(NETSIM_BUILD)/shift
