# Bank partition: sign-off configuration
include = "signoff/ifu_bank.limits.toml"
design = "designs/ifu_bank.json"

[files]
synth = "build/ifu_bank/synth/ifu_bank.v"
def = "build/ifu_bank/ifu_bank_final.def"
gds = "build/ifu_bank/results/asap7/ifu_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifu_bank/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ifu_bank/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifu_bank/shift.sdc"]

# Port budgets of the partition, as the constraints give them (see Port
# budgets of the bank partition); counted from the mean clock arrival
[[timing.port]]
name = "slot_rdata*"
modes = ["func", "bist"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "slot_read"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "fill_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# The partition alone, with its request queue filled behind fills
[[extra_bench]]
top = "bank_tb"
files = ["sim/models/sram_fault_pkg.sv", "sim/models/fakeram_256x128.sv", "sim/models/fakeregfile_32x46.sv",
         "tests/bank/bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# The kit's macros, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/sram_fault_pkg.sv", "sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/models/sram_fault_pkg.sv", "sim/models/fakeregfile_32x46.sv"]

# Scan is added by the layout flow
[[inserted]]
hold = { tst_scan_en = 0 }
ports = ["tst_scan_in*", "tst_scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains, with their lockup latches, after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"
