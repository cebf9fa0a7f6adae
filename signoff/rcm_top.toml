include = "signoff/rcm_top.limits.toml"
design = "designs/rcm_top.json"
patience = 6

# views of the partition that the top reads; the top built on the views of the
# partition with its tree is judged with -D port_views=build/rcm_port/abstract_cts
[vars]
port_views = "build/rcm_port/abstract"
# the top's build folder; a build of its own (TOP_BUILD) is judged with
# -D top_build=FOLDER
top_build = "build/rcm_top"

[files]
synth = "$top_build/results/1_synth.v"
odb = "$top_build/results/6_final.odb"
gds = "$top_build/results/6_final.gds"

[[macro]]
name = "rcm_port"
lef = "$port_views/rcm_port.lef"
gds = "build/rcm_port/results/6_final.gds"
lib = { slow = "$port_views/rcm_port_slow.lib", typical = "$port_views/rcm_port_typical.lib", fast = "$port_views/rcm_port_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rcm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcm_top.sdc"]

# scan ports carry the shift path only, so their budget is the shift mode's
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n", "reg_rst_n"]
reason = "each reset is asynchronous and passes two synchronizer stages in its own domain"

# The partitions synchronize the register request and their reset at their
# own register clock inputs, and their own run checks those synchronizers. At
# the top these crossings end on the partitions' pins.
[[crossing]]
scheme = "other"
from = ["u_reg_split.port_req*", "u_reg_split.port_write", "u_reg_split.request_addr", "u_reg_split.port_wdata*", "u_rst_reg.reset_n"]
to = ["u_port*.reg_*"]
reason = "register request, its held address and data, and the register reset, synchronized inside each partition (rcm_port crossings)"

[[crossing]]
scheme = "static"
from = ["u_port*.crd_field"]
to = ["crd*_field"]
reason = "upper two bits of each credit return's context field, tied to 0 inside the partition at SRC_CTX = 4"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan data, sampled only in mode shift; scan_en holds every scan flop on its functional input in func"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.reg_ack"]
reason = "four-phase register handshake between clk and reg_clk, the acknowledge synchronized in reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_port*.reg_rdata*"]
reason = "held stable while the synchronized acknowledge is high and sampled only after it"
