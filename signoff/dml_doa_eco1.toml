include = ["signoff/dml_doa.limits.toml", "signoff/dml_doa.common.toml"]

# Release 1.1: release 1.0 with ECO 1, whose sources make eco-source patches into a copy.
# -D source=build/eco/release_source runs the new bench on the release 1.0 RTL.
design = "$source/design.json"

[vars]
source = "build/eco/source"
layout = "build/eco/pnr"

[files]
synth = "build/eco/syn/dml_doa.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 is a functional change on the routed database of release 1.0"
