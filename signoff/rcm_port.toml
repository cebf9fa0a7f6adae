include = "signoff/rcm_port.limits.toml"
design = "designs/rcm_port.json"
patience = 4

[files]
synth = "build/rcm_port/results/1_synth.v"
odb = "build/rcm_port/results/6_final.odb"
gds = "build/rcm_port/results/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rcm_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcm_port.sdc"]

# partition budgets, derived from the top's B0 figures
[[timing.port]]
name = ["flit*"]
input_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["crd*"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["data*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["hdr*"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the core reset comes from the top's reset pipeline, in clk
[[timing.port]]
name = ["rst_n"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req", "reg_rst_n"]
reason = "request and reset of the register handshake come from reg_clk logic in the top"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr*", "reg_wdata*"]
reason = "held stable by the splitter while reg_req is high and sampled only after the synchronized request"
