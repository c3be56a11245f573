# Release 1.2: the metal-only ECO on the release 1.1 base layers, with the same limits
include = ["signoff/olivine_cru.limits.toml", "signoff/olivine_cru.power.toml", "signoff/olivine_cru_eco.faults.toml",
  "signoff/olivine_cru.common.toml"]
name = "olivine_cru_eco"
design = "build/eco/src/design.json"

# about 50,000 placed instances and twelve macros
patience = 4

# the ECO's build folder and the rebuilt release 1.1 database it starts from
[vars]
flow = "build/eco"
base = "build/flow"

# the patched RTL's netlist from the flow's own synthesis
[files]
synth = "$flow/synth/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# Metal and via masks only: every cell, filler and tap stays, and the layers that the
# change does not route on stay as they were. M1 is left out because the new V1 vias carry
# their M1 landing pads on the cell pins.
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.2 reuses spare cells of the release 1.1 die and routes its changed nets on M2 to M5 only"

# a metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
