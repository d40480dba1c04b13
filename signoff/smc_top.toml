include = "signoff/smc_top.limits.toml"
design = "designs/smc_top.json"
patience = 8

# cfg_clk is mc_clk divided by two in the clock controller
related_clocks = [["cfg_clk", "mc_clk"]]

[files]
synth = "build/smc_top/1_synth.v"
odb = "build/smc_top/9_final.odb"
gds = "build/smc_top/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smc_top/shift.sdc"]

[[macro]]
name = "smc_port"
lef = "build/smc_port/smc_port.lef"
gds = "build/smc_port/9_final.gds"
lib = { slow = "build/smc_port/smc_port_ss.lib", typical = "build/smc_port/smc_port_tt.lib", fast = "build/smc_port/smc_port_ff.lib" }
report = "build/signoff/smc_port/report.json"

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

# scan ports in functional mode, and the drivers and loads of the ports that
# the specification's entries leave out
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dfi_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# outputs that the specification holds constant
[[allow]]
what = "constant_output"
names = ["dfi_wrdata_mask[0]", "dfi_wrdata_mask[1]", "dfi_wrdata_mask[2]", "dfi_wrdata_mask[3]",
  "dfi_wrdata_mask[4]", "dfi_wrdata_mask[5]", "dfi_wrdata_mask[6]", "dfi_wrdata_mask[7]",
  "dfi_wrdata_mask[8]", "dfi_wrdata_mask[9]", "dfi_wrdata_mask[10]", "dfi_wrdata_mask[11]",
  "dfi_wrdata_mask[12]", "dfi_wrdata_mask[13]", "dfi_wrdata_mask[14]", "dfi_wrdata_mask[15]",
  "dfi_wrdata_mask[16]", "dfi_wrdata_mask[17]", "dfi_wrdata_mask[18]", "dfi_wrdata_mask[19]",
  "dfi_wrdata_mask[20]", "dfi_wrdata_mask[21]", "dfi_wrdata_mask[22]", "dfi_wrdata_mask[23]",
  "dfi_wrdata_mask[24]", "dfi_wrdata_mask[25]", "dfi_wrdata_mask[26]", "dfi_wrdata_mask[27]",
  "dfi_wrdata_mask[28]", "dfi_wrdata_mask[29]", "dfi_wrdata_mask[30]", "dfi_wrdata_mask[31]",
  "axil_bresp[0]", "axil_rresp[0]"]
reason = "every burst writes all 64 bytes, so no byte is masked, and the register block answers only OKAY (2'b00) or SLVERR (2'b10)"

# clock-domain crossings of the top
[[crossing]]
scheme = "other"
from = ["mc_rst_n", "core*_rst_n"]
to = ["u_port*.mc_rst_n", "u_port*.core_rst_n"]
modes = ["func"]
reason = "raw resets into the partitions, which release them through their own smc_reset_sync in each domain; the partition's sign-off checks that crossing"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n", "mc_rst_n"]
modes = ["func"]
reason = "resets asserted asynchronously and released through smc_reset_sync in the register block and the top's mc_clk domain"
