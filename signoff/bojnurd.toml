include = "signoff/bojnurd.limits.toml"
design = "design.json"

# clk_fab is clk_core divided by two at the top with aligned edges, and the
# constraints time the two together.
related_clocks = [["clk_core", "clk_fab"]]

# Workload power at TT, release 1.2 against 76.76 mW in release 1.1 (run
# record power-1).
[[goal]]
figure = "power_mw"
max = 69.0

# The routed database by default; -D layout=scan judges an earlier checkpoint.
[vars]
layout = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$layout.odb"
gds = "build/flow/$layout.gds"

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

# STRUCTURE
# Bits 31:29 of each fetched entry are reserved and ignored (interface note,
# section Entry formats), so 48 bits of every beat are read by nothing.
[[allow]]
what = "unread_input"
names = [
    "fab_rsp_data[29]", "fab_rsp_data[30]", "fab_rsp_data[31]", "fab_rsp_data[61]", "fab_rsp_data[62]", "fab_rsp_data[63]",
    "fab_rsp_data[93]", "fab_rsp_data[94]", "fab_rsp_data[95]", "fab_rsp_data[125]", "fab_rsp_data[126]", "fab_rsp_data[127]",
    "fab_rsp_data[157]", "fab_rsp_data[158]", "fab_rsp_data[159]", "fab_rsp_data[189]", "fab_rsp_data[190]", "fab_rsp_data[191]",
    "fab_rsp_data[221]", "fab_rsp_data[222]", "fab_rsp_data[223]", "fab_rsp_data[253]", "fab_rsp_data[254]", "fab_rsp_data[255]",
    "fab_rsp_data[285]", "fab_rsp_data[286]", "fab_rsp_data[287]", "fab_rsp_data[317]", "fab_rsp_data[318]", "fab_rsp_data[319]",
    "fab_rsp_data[349]", "fab_rsp_data[350]", "fab_rsp_data[351]", "fab_rsp_data[381]", "fab_rsp_data[382]", "fab_rsp_data[383]",
    "fab_rsp_data[413]", "fab_rsp_data[414]", "fab_rsp_data[415]", "fab_rsp_data[445]", "fab_rsp_data[446]", "fab_rsp_data[447]",
    "fab_rsp_data[477]", "fab_rsp_data[478]", "fab_rsp_data[479]", "fab_rsp_data[509]", "fab_rsp_data[510]", "fab_rsp_data[511]"
]
reason = "reserved bits 31:29 of each of the sixteen entries in a fetched beat, ignored by the interface"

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

# GATE BENCH
# The design's bench may not look inside the design, and the mutants' design is
# flat, so the regional gates are probed by a bind into their clock gating cell,
# which both keep. It counts for coverage and mutants, but not at a release.
[[extra_bench]]
top = "gate_bench"
files = [
    "tb/ref_model.sv", "tb/fabric_model.sv", "tb/core_model.sv", "tb/host_model.sv", "tb/port_checker.sv",
    "tb/fetch_checker.sv", "tb/bojnurd_tb.sv", "tb/gate_probe.sv", "tb/gate_checker.sv", "tb/gate_bench.sv"
]
plusargs = ["+test=gates"]

# The design's bench holds the twelve runs that sign-off allows. Its two runs
# from a random start state are repeated here from start states in which the
# regional gates' enable registers power up closed, which their own start
# states do not give. Like the gate bench, this counts for coverage and
# mutants, but not at a release.
[[extra_bench]]
top = "bojnurd_tb"
files = [
    "tb/ref_model.sv", "tb/fabric_model.sv", "tb/core_model.sv", "tb/host_model.sv", "tb/port_checker.sv",
    "tb/fetch_checker.sv", "tb/bojnurd_tb.sv"
]
plusargs = [
    "+test=register_resets +verilator+rand+reset+2 +verilator+seed+5",
    "+test=fetch_resets +verilator+rand+reset+2 +verilator+seed+9"
]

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

# HAND-OFF VIEWS
# The views that the top reads, as committed by make views-commit, against
# the ones that make views has just built from the final database.
[[rebuilt]]
committed = "views/bojnurd.lef"
built = "build/flow/views/bojnurd.lef"

[[rebuilt]]
committed = "views/bojnurd_ss.lib"
built = "build/flow/views/bojnurd_ss.lib"

[[rebuilt]]
committed = "views/bojnurd_ff.lib"
built = "build/flow/views/bojnurd_ff.lib"

[[rebuilt]]
committed = "views/bojnurd_func.sdc"
built = "build/flow/views/bojnurd_func.sdc"

[[rebuilt]]
committed = "views/bojnurd_shift.sdc"
built = "build/flow/views/bojnurd_shift.sdc"

[[rebuilt]]
committed = "views/bojnurd_pins.csv"
built = "build/flow/views/bojnurd_pins.csv"

[[rebuilt]]
committed = "views/bojnurd_spares.csv"
built = "build/flow/views/bojnurd_spares.csv"
