# Top level: sign-off configuration
include = ["signoff/ifu_top.limits.toml", "signoff/ifu_top_bumps.toml"]
design = "designs/ifu_top.json"

# Views of the bank partition. Until its routed views exist in
# build/ifu_bank/views, the flow places the top with an abstract of the
# partition's placed database, and make passes that folder here by -D.
[vars]
bank_views = "build/ifu_top/bank_abstract"

[files]
synth = "build/ifu_top/synth/ifu_top.v"
def = "build/ifu_top/ifu_top_final.def"
gds = "build/ifu_top/results/asap7/ifu_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifu_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ifu_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifu_top/shift.sdc"]

# The reverse handshakes and the AXI clock phase, as the constraints give
# them (see the integration notes, section Port budgets); counted from the
# mean clock arrival
[[timing.port]]
name = "ftq_ready"
modes = ["func", "bist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dec_ready"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "fill_credit"
modes = ["func", "bist"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "fill_link_rst"
modes = ["func", "bist"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "clk_axi_en"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]

# Scan ports outside shift, which the constraints time as the fetch ports
[[timing.port]]
name = "tst_scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Every port is driven by the top's usual repeater and drives 3 fF (see
# Port budgets of the bank partition, section Drivers and loads)
[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# In scan shift every port gets a fifth of the test period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# The hardened partition, with the project's models of its macros
[[macro]]
name = "ifu_bank"
lef = "$bank_views/ifu_bank.lef"
gds = "build/ifu_bank/results/asap7/ifu_bank/base/6_final.gds"
lib = { slow = "$bank_views/ifu_bank_slow.lib", typical = "$bank_views/ifu_bank_typical.lib", fast = "$bank_views/ifu_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/sram_fault_pkg.sv", "sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/models/sram_fault_pkg.sv", "sim/models/fakeregfile_32x46.sv"]

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["tst_bist_start"]
reason = "the tester's memory test start, asynchronous to the core clock; two flops in the memory test control, then an edge detector"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the asynchronous reset, which a two-flop synchronizer on the core clock turns into the synchronous internal reset"

# Scan is added by the layout flow
[[inserted]]
hold = { tst_scan_en = 0, tst_scan_in = 0, "u_bank*/tst_scan_in" = 0 }
ports = ["tst_scan_in*", "tst_scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top's flops, with their lockup latches, at the head of each chain after the first placement; the partitions' scan inputs then come from the top's chain segments, so with scan held off they are compared at 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, into a partition or out of one"

# Power enters at the chip's bumps, 50 um apart for each rail with VSS
# 25 um east and north of VDD, over M9 straps of each rail every 4.8 um.
# The feed points are generated (make bump-array) for the array's place
# over the block that the integration notes give.

# Port bits the function does not use (see the interface specification)
[[allow]]
what = "unread_input"
names = ["ftq_start[14]", "ftq_start[15]", "ftq_start[16]", "ftq_start[17]", "ftq_start[18]", "ftq_start[19]", "ftq_start[20]", "ftq_start[21]", "ftq_start[22]", "ftq_start[23]", "ftq_start[24]", "ftq_start[25]", "ftq_start[26]", "ftq_start[27]", "ftq_start[28]", "ftq_start[29]", "ftq_start[30]", "ftq_start[31]", "ftq_start[32]", "ftq_start[33]", "ftq_start[34]", "ftq_start[35]", "ftq_start[36]", "ftq_start[37]", "ftq_start[38]", "ftq_start[39]", "ftq_start[40]", "ftq_start[41]", "ftq_start[42]", "ftq_start[43]", "ftq_start[44]", "ftq_start[45]", "ftq_start[46]", "ftq_start[47]", "axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wstrb[1]", "axi_wstrb[2]"]
reason = "the tag bits of the fetch address are decided ahead of the block; AXI addresses are word aligned; the registers use only write data bits 7:0 and 31 and their byte strobes 0 and 3"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

# The project's own checks, each on a damaged build: a partition database
# with 40% of its cells swapped to SLVT
[[fault]]
name = "slvt_partition"
build = "make -f tests/faults/slvt_swap.mk"
command = "make vt-share"
says = "SLVT over 32%"
needs = ["build/ifu_bank/results/asap7/ifu_bank/base/6_final.odb", "build/ifu_top/results/asap7/ifu_top/base/6_final.odb"]
