include = "signoff/bojnurd.limits.toml"
design = "design.json"

# clk_fab is clk_core divided by two at the top with aligned edges, and the
# constraints time the two together.
related_clocks = [["clk_core", "clk_fab"]]

# The routed database by default; -D layout=scan judges an earlier checkpoint.
[vars]
layout = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$layout.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_reg_n", "core_reset_n"]
reason = "asserted asynchronously, released through a reset_sync in each clock (specification, section Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["access_request_reg", "access_ack"]
reason = "four-phase register handshake: request into clk_core, acknowledge back into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["access_address", "access_write", "access_wdata"]
reason = "held by reg_port while the request is high; captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["access_rdata"]
reason = "held by the core side while the acknowledge is high; captured under the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["reg_rdata_register"]
to = ["scan_out"]
modes = ["func"]
reason = "a chain's last flop reaches scan_out, which is undefined outside shift mode"

# PORT DRIVERS AND LOADS
# As the constraints choose them from the neighbouring logic. Shift mode times
# every pin against scan_clk with the tester's 2 ns.
[[timing.port]]
name = "fab_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rd_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "prog_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "reg_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MACROS
[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and are stitched by placement"
