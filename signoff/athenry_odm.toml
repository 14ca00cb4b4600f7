include = "signoff/athenry_odm.limits.toml"
design = "design.json"

[files]
synth = "build/athenry_odm/synth.v"
def = "build/athenry_odm/final.def"
gds = "build/athenry_odm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/athenry_odm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/athenry_odm.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "odm_port"
lef = "build/odm_port/views/odm_port.lef"
gds = "build/odm_port/final.gds"
lib = { slow = "build/odm_port/views/odm_port_ss.lib", typical = "build/odm_port/views/odm_port_tt.lib", fast = "build/odm_port/views/odm_port_ff.lib" }

# the MAC's ready, timed like the client outputs
[[timing.port]]
name = "cli_ready*"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "line_*"
modes = ["shift"]
input_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cli_*"
modes = ["shift"]
output_ns = [0.0, 0.4]
load_ff = 6

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# drivers and loads of the chip around the block
[[timing.port]]
name = "line_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cli_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "cfg_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "*_rst_n*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_clk*"
driver = "BUFx8_ASAP7_75t_R"
