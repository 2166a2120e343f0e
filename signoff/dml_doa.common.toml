# Macros, crossings and exceptions of release 1.0, shared by its ECOs and every later release.
# The modes of the 1.44 GHz part are in dml_doa.modes.toml, since the grade's constraints differ.

# The backpressure test simulates about 1.1 ms, which takes the final netlist 25 to 50
# minutes at the 0.38 to 0.75 us a second measured here, past the 20-minute time-out
# of a single test; twice that time-out was still too short in run 17.
patience = 4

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

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.handshake_q", "u_reg_port.acknowledge_q"]
reason = "request and acknowledge of the register port's four-phase handshake, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.pin_addr_q", "u_reg_port.pin_we_q", "u_reg_port.pin_wdata_q"]
to = ["u_reg_port.access_addr_q", "u_reg_port.access_we_q", "u_reg_port.access_wdata_q"]
reason = "held from the request until the acknowledge returns; loaded in clk by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rdata_q"]
to = ["u_reg_port.rdata_q"]
reason = "loaded in clk only by a request, so held from the acknowledge through a clk reset until the request falls; loaded in reg_clk when the synchronized acknowledge arrives"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.absorbed_q"]
reason = "set in the cycle the acknowledge rises, to whether the clk reset met the access, and held while the acknowledge is high; read in reg_clk only with the synchronized acknowledge, to refuse the access"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "byte address bits 1:0 are ignored, and no register has a field above bit 7 (interface, register map)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
