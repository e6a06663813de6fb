# Sign-off configuration of the derivative with a parity-protected dictionary at the 1.15 GHz grade
# (core_clk 869 ps): the layout that signoff/dcmp_parity.toml judges at 943 ps (make LAYOUT=parity,
# settings flow/parity.mk), with the 1.15 GHz entry files of the constraints, the port budgets at
# 869 ps and a design file whose core_clk runs the bench, and so the power workload, at 869 ps
include = "signoff/dcmp_parity_fast.limits.toml"
design = "design_parity_fast.json"

# layout folder: a run on a kept copy of the layout takes -D layout=FOLDER
[vars]
layout = "build/parity/flow"

[files]
synth = "build/parity/syn/dcmp.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift_fast.sdc"]

# drivers and loads of every port, and the budgets that the locked limits leave to the specification
[[timing.port]]
name = ["scan_in[14]", "scan_in[15]", "scan_out[14]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.348]
output_ns = [0.0, 0.348]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# macro models
[[macro]]
name = "fakeram7_256x34"
model = ["parity/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronised by two flops in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_hold.rst_n_q", "u_sync_apb_rst.second_stage"]
reason = "each domain's synchronised reset into the other domain: the held core reset and the APB reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_slave.request", "u_apb.u_regs.acknowledge"]
reason = "request and acknowledge toggles of the register crossing"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_slave.hold_write", "u_apb.u_slave.hold_address", "u_apb.u_slave.hold_data", "u_apb.u_regs.read_data"]
reason = "held request and read words, stable from before the toggle until the acknowledge returns"

# activity for power
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# hand-off views of the derivative kept in views/parity, each equal to the one that make LAYOUT=parity
# handoff has just built; its pin order is also release 1.3's (the drop-in keeps every pin)
[[rebuilt]]
committed = "views/parity/dcmp.lef"
built = "build/parity/handoff/dcmp.lef"

[[rebuilt]]
committed = "views/parity/dcmp_pins.csv"
built = "build/parity/handoff/dcmp_pins.csv"

[[rebuilt]]
committed = "views/dcmp_pins.csv"
built = "build/parity/handoff/dcmp_pins.csv"

# the hold that the block keeps for the chip (specification, section Targets: the hold margin's rule):
# the chip's flat timing reads hold inside a block 4 to 6 ps worse than the block alone, so a layout
# whose worst hold slack is under 6 ps fails here, in either grade
[[goal]]
figure = "hold_slack_ns"
min = 0.006
