include = ["signoff/dml_doa.limits.toml", "signoff/dml_doa.common.toml"]

# Release 1.3: release 1.2 with ECO 2, made in metal on its spare cells. make eco2-source
# patches the RTL and the bench into a copy; -D source=build/eco2/release_source runs the
# new bench on the release 1.2 RTL.
design = "$source/design.json"

[vars]
source = "build/eco2/source"
layout = "build/eco2/pnr"

[files]
synth = "build/eco2/syn/dml_doa.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
