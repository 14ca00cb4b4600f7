include = "signoff/odm_port_1100.limits.toml"
design = "designs/odm_port.json"

[files]
synth = "build/odm_port/synth.v"
def = "build/odm_port/final.def"
gds = "build/odm_port/final.gds"

# the top's SRAMs, for the testbench that tests the partition where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/odm_port.func.sdc"]
vars = { CORE_GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/odm_port.shift.sdc"]
vars = { CORE_GRADE = "1100" }

# partition budgets: after uncertainty the partition keeps 300 ps of each path
# from the top and 150 ps of each path to it, and the top gets the rest
[[timing.port]]
name = "conf_*"
modes = ["func"]
input_ns = [0.0, 0.579]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "spare_in*"
modes = ["func"]
input_ns = [0.0, 0.579]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_reset"
modes = ["func"]
input_ns = [0.0, 0.579]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rx_reset"
modes = ["func"]
input_ns = [0.0, 0.9597]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "line_*"
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "word_*"
modes = ["func"]
output_ns = [0.0, 0.729]
load_ff = 3

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.729]
load_ff = 3

[[timing.port]]
name = "spare_out*"
modes = ["func"]
output_ns = [0.0, 0.729]
load_ff = 3

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4545]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4545]
load_ff = 3

[[timing.port]]
name = "conf_*"
modes = ["shift"]
input_ns = [0.0, 9.67]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "spare_in*"
modes = ["shift"]
input_ns = [0.0, 9.67]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_reset"
modes = ["shift"]
input_ns = [0.0, 9.67]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rx_reset"
modes = ["shift"]
input_ns = [0.0, 9.815]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "word_*"
modes = ["shift"]
output_ns = [0.0, 9.82]
load_ff = 3

[[timing.port]]
name = "stat_*"
modes = ["shift"]
output_ns = [0.0, 9.82]
load_ff = 3

[[timing.port]]
name = "spare_out*"
modes = ["shift"]
output_ns = [0.0, 9.82]
load_ff = 3

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 3

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# the top's trunk buffers drive the partition's clock pins
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "rx_clk"
driver = "BUFx8_ASAP7_75t_R"

# crossings between rx_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray", "u_framer.frame_locked", "u_framer.multiframe_locked"]
reason = "the FIFO's Gray pointers and the line side's lock levels, each through a two-stage odm_sync"

[[crossing]]
scheme = "reset"
from = ["core_reset_early", "line_reset"]
modes = ["func"]
reason = "each side's reset reaches the other side only through a two-stage odm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
to = ["u_fifo.read_entry"]
reason = "a FIFO entry is read only once its write pointer has passed the synchronizer into core_clk"

# the workload at the grade's core period
[power]
workload = "test=workload +period_ns=0.909"

# the spare outputs, tied low until a metal-only fix drives one
[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "each spare output is driven by a tie-low cell beside its pin, with a spare core_clk flop beside the tie that a metal-only fix can connect in its place"
