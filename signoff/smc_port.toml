include = "signoff/smc_port.limits.toml"
design = "designs/smc_port.json"
patience = 4

[files]
synth = "build/smc_port/1_synth.v"
odb = "build/smc_port/9_final.odb"
gds = "build/smc_port/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smc_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smc_port/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed design"

# partition budgets, from the top's port budgets less the port buffer and wire
[[timing.port]]
name = "desc_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25

[[timing.port]]
name = "wr_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25

[[timing.port]]
name = "rd_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25

[[timing.port]]
name = "mem_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the committed pin order equals the one the flow writes
[[rebuilt]]
committed = "views/smc_port.pins"
built = "build/smc_port/9_final.pins"
