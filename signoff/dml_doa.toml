include = "signoff/dml_doa.limits.toml"
design = "design.json"

# A copy of a finished layout can be judged while the flow goes on: -D layout=FOLDER
[vars]
layout = "build/pnr"

[files]
synth = "build/syn/dml_doa.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[power]
mode = "func"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each synchronized in the domain it resets"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
