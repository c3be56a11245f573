include = ["signoff/olivine_cru.limits.toml", "signoff/olivine_cru.power.toml", "signoff/olivine_cru.faults.toml",
  "signoff/olivine_cru.common.toml"]
design = "design.json"

# about 50,000 placed instances and twelve macros
patience = 4

# the flow's build folder; another with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

