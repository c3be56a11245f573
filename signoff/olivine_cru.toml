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


# Margins of release 2.0 over the specification's limits: setup at SS as in release 1.0, and
# hold room for the SRAM pins, whose typical-only view makes their figures estimates
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Release 2.1: standard-cell power 10% under release 2.0's. Release 2.0 drew 65.32 mW, of which the
# macros 57.70 mW and the standard cells 7.63 mW (make power-breakdown on its sign-off run), so the
# goal is 65.32 less 0.76 mW.
[[goal]]
figure = "power_mw"
max = 64.56
