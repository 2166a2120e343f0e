include = ["signoff/dml_doa.limits.toml", "signoff/dml_doa.common.toml", "signoff/dml_doa.modes.toml"]
design = "design.json"

# A copy of a finished layout can be judged while the flow goes on: -D layout=FOLDER
[vars]
layout = "build/pnr"

[files]
synth = "build/syn/dml_doa.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
