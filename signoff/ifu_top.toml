# Top level: sign-off configuration
include = "signoff/ifu_top.limits.toml"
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
hold = { tst_scan_en = 0 }
ports = ["tst_scan_in*", "tst_scan_out*", "u_bank*/tst_scan_in*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top's flops, with their lockup latches, at the head of each chain after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, into a partition or out of one"

# Power enters at the bumps: 50 um apart for each rail, VSS 25 um east and
# north of VDD. Each pad feeds the two M9 straps of its rail beneath it,
# 5 um either side of its centre, at three points each.
[power]
sources.VDD = [
  ["M9", 12.5, 12], ["M9", 12.5, 17], ["M9", 12.5, 22], ["M9", 22.5, 12], ["M9", 22.5, 17], ["M9", 22.5, 22],
  ["M9", 62.5, 12], ["M9", 62.5, 17], ["M9", 62.5, 22], ["M9", 72.5, 12], ["M9", 72.5, 17], ["M9", 72.5, 22],
  ["M9", 112.5, 12], ["M9", 112.5, 17], ["M9", 112.5, 22], ["M9", 122.5, 12], ["M9", 122.5, 17], ["M9", 122.5, 22],
  ["M9", 162.5, 12], ["M9", 162.5, 17], ["M9", 162.5, 22], ["M9", 172.5, 12], ["M9", 172.5, 17], ["M9", 172.5, 22],
  ["M9", 212.5, 12], ["M9", 212.5, 17], ["M9", 212.5, 22], ["M9", 222.5, 12], ["M9", 222.5, 17], ["M9", 222.5, 22],
  ["M9", 262.5, 12], ["M9", 262.5, 17], ["M9", 262.5, 22], ["M9", 272.5, 12], ["M9", 272.5, 17], ["M9", 272.5, 22],
  ["M9", 312.5, 12], ["M9", 312.5, 17], ["M9", 312.5, 22], ["M9", 322.5, 12], ["M9", 322.5, 17], ["M9", 322.5, 22],
  ["M9", 362.5, 12], ["M9", 362.5, 17], ["M9", 362.5, 22], ["M9", 372.5, 12], ["M9", 372.5, 17], ["M9", 372.5, 22],
  ["M9", 12.5, 62], ["M9", 12.5, 67], ["M9", 12.5, 72], ["M9", 22.5, 62], ["M9", 22.5, 67], ["M9", 22.5, 72],
  ["M9", 62.5, 62], ["M9", 62.5, 67], ["M9", 62.5, 72], ["M9", 72.5, 62], ["M9", 72.5, 67], ["M9", 72.5, 72],
  ["M9", 112.5, 62], ["M9", 112.5, 67], ["M9", 112.5, 72], ["M9", 122.5, 62], ["M9", 122.5, 67], ["M9", 122.5, 72],
  ["M9", 162.5, 62], ["M9", 162.5, 67], ["M9", 162.5, 72], ["M9", 172.5, 62], ["M9", 172.5, 67], ["M9", 172.5, 72],
  ["M9", 212.5, 62], ["M9", 212.5, 67], ["M9", 212.5, 72], ["M9", 222.5, 62], ["M9", 222.5, 67], ["M9", 222.5, 72],
  ["M9", 262.5, 62], ["M9", 262.5, 67], ["M9", 262.5, 72], ["M9", 272.5, 62], ["M9", 272.5, 67], ["M9", 272.5, 72],
  ["M9", 312.5, 62], ["M9", 312.5, 67], ["M9", 312.5, 72], ["M9", 322.5, 62], ["M9", 322.5, 67], ["M9", 322.5, 72],
  ["M9", 362.5, 62], ["M9", 362.5, 67], ["M9", 362.5, 72], ["M9", 372.5, 62], ["M9", 372.5, 67], ["M9", 372.5, 72],
  ["M9", 12.5, 112], ["M9", 12.5, 117], ["M9", 12.5, 122], ["M9", 22.5, 112], ["M9", 22.5, 117], ["M9", 22.5, 122],
  ["M9", 62.5, 112], ["M9", 62.5, 117], ["M9", 62.5, 122], ["M9", 72.5, 112], ["M9", 72.5, 117], ["M9", 72.5, 122],
  ["M9", 112.5, 112], ["M9", 112.5, 117], ["M9", 112.5, 122], ["M9", 122.5, 112], ["M9", 122.5, 117], ["M9", 122.5, 122],
  ["M9", 162.5, 112], ["M9", 162.5, 117], ["M9", 162.5, 122], ["M9", 172.5, 112], ["M9", 172.5, 117], ["M9", 172.5, 122],
  ["M9", 212.5, 112], ["M9", 212.5, 117], ["M9", 212.5, 122], ["M9", 222.5, 112], ["M9", 222.5, 117], ["M9", 222.5, 122],
  ["M9", 262.5, 112], ["M9", 262.5, 117], ["M9", 262.5, 122], ["M9", 272.5, 112], ["M9", 272.5, 117], ["M9", 272.5, 122],
  ["M9", 312.5, 112], ["M9", 312.5, 117], ["M9", 312.5, 122], ["M9", 322.5, 112], ["M9", 322.5, 117], ["M9", 322.5, 122],
  ["M9", 362.5, 112], ["M9", 362.5, 117], ["M9", 362.5, 122], ["M9", 372.5, 112], ["M9", 372.5, 117], ["M9", 372.5, 122],
  ["M9", 12.5, 162], ["M9", 12.5, 167], ["M9", 12.5, 172], ["M9", 22.5, 162], ["M9", 22.5, 167], ["M9", 22.5, 172],
  ["M9", 62.5, 162], ["M9", 62.5, 167], ["M9", 62.5, 172], ["M9", 72.5, 162], ["M9", 72.5, 167], ["M9", 72.5, 172],
  ["M9", 112.5, 162], ["M9", 112.5, 167], ["M9", 112.5, 172], ["M9", 122.5, 162], ["M9", 122.5, 167], ["M9", 122.5, 172],
  ["M9", 162.5, 162], ["M9", 162.5, 167], ["M9", 162.5, 172], ["M9", 172.5, 162], ["M9", 172.5, 167], ["M9", 172.5, 172],
  ["M9", 212.5, 162], ["M9", 212.5, 167], ["M9", 212.5, 172], ["M9", 222.5, 162], ["M9", 222.5, 167], ["M9", 222.5, 172],
  ["M9", 262.5, 162], ["M9", 262.5, 167], ["M9", 262.5, 172], ["M9", 272.5, 162], ["M9", 272.5, 167], ["M9", 272.5, 172],
  ["M9", 312.5, 162], ["M9", 312.5, 167], ["M9", 312.5, 172], ["M9", 322.5, 162], ["M9", 322.5, 167], ["M9", 322.5, 172],
  ["M9", 362.5, 162], ["M9", 362.5, 167], ["M9", 362.5, 172], ["M9", 372.5, 162], ["M9", 372.5, 167], ["M9", 372.5, 172],
  ["M9", 12.5, 212], ["M9", 12.5, 217], ["M9", 12.5, 222], ["M9", 22.5, 212], ["M9", 22.5, 217], ["M9", 22.5, 222],
  ["M9", 62.5, 212], ["M9", 62.5, 217], ["M9", 62.5, 222], ["M9", 72.5, 212], ["M9", 72.5, 217], ["M9", 72.5, 222],
  ["M9", 112.5, 212], ["M9", 112.5, 217], ["M9", 112.5, 222], ["M9", 122.5, 212], ["M9", 122.5, 217], ["M9", 122.5, 222],
  ["M9", 162.5, 212], ["M9", 162.5, 217], ["M9", 162.5, 222], ["M9", 172.5, 212], ["M9", 172.5, 217], ["M9", 172.5, 222],
  ["M9", 212.5, 212], ["M9", 212.5, 217], ["M9", 212.5, 222], ["M9", 222.5, 212], ["M9", 222.5, 217], ["M9", 222.5, 222],
  ["M9", 262.5, 212], ["M9", 262.5, 217], ["M9", 262.5, 222], ["M9", 272.5, 212], ["M9", 272.5, 217], ["M9", 272.5, 222],
  ["M9", 312.5, 212], ["M9", 312.5, 217], ["M9", 312.5, 222], ["M9", 322.5, 212], ["M9", 322.5, 217], ["M9", 322.5, 222],
  ["M9", 362.5, 212], ["M9", 362.5, 217], ["M9", 362.5, 222], ["M9", 372.5, 212], ["M9", 372.5, 217], ["M9", 372.5, 222],
]
sources.VSS = [
  ["M9", 37.5, 37], ["M9", 37.5, 42], ["M9", 37.5, 47], ["M9", 47.5, 37], ["M9", 47.5, 42], ["M9", 47.5, 47],
  ["M9", 87.5, 37], ["M9", 87.5, 42], ["M9", 87.5, 47], ["M9", 97.5, 37], ["M9", 97.5, 42], ["M9", 97.5, 47],
  ["M9", 137.5, 37], ["M9", 137.5, 42], ["M9", 137.5, 47], ["M9", 147.5, 37], ["M9", 147.5, 42], ["M9", 147.5, 47],
  ["M9", 187.5, 37], ["M9", 187.5, 42], ["M9", 187.5, 47], ["M9", 197.5, 37], ["M9", 197.5, 42], ["M9", 197.5, 47],
  ["M9", 237.5, 37], ["M9", 237.5, 42], ["M9", 237.5, 47], ["M9", 247.5, 37], ["M9", 247.5, 42], ["M9", 247.5, 47],
  ["M9", 287.5, 37], ["M9", 287.5, 42], ["M9", 287.5, 47], ["M9", 297.5, 37], ["M9", 297.5, 42], ["M9", 297.5, 47],
  ["M9", 337.5, 37], ["M9", 337.5, 42], ["M9", 337.5, 47], ["M9", 347.5, 37], ["M9", 347.5, 42], ["M9", 347.5, 47],
  ["M9", 387.5, 37], ["M9", 387.5, 42], ["M9", 387.5, 47], ["M9", 397.5, 37], ["M9", 397.5, 42], ["M9", 397.5, 47],
  ["M9", 37.5, 87], ["M9", 37.5, 92], ["M9", 37.5, 97], ["M9", 47.5, 87], ["M9", 47.5, 92], ["M9", 47.5, 97],
  ["M9", 87.5, 87], ["M9", 87.5, 92], ["M9", 87.5, 97], ["M9", 97.5, 87], ["M9", 97.5, 92], ["M9", 97.5, 97],
  ["M9", 137.5, 87], ["M9", 137.5, 92], ["M9", 137.5, 97], ["M9", 147.5, 87], ["M9", 147.5, 92], ["M9", 147.5, 97],
  ["M9", 187.5, 87], ["M9", 187.5, 92], ["M9", 187.5, 97], ["M9", 197.5, 87], ["M9", 197.5, 92], ["M9", 197.5, 97],
  ["M9", 237.5, 87], ["M9", 237.5, 92], ["M9", 237.5, 97], ["M9", 247.5, 87], ["M9", 247.5, 92], ["M9", 247.5, 97],
  ["M9", 287.5, 87], ["M9", 287.5, 92], ["M9", 287.5, 97], ["M9", 297.5, 87], ["M9", 297.5, 92], ["M9", 297.5, 97],
  ["M9", 337.5, 87], ["M9", 337.5, 92], ["M9", 337.5, 97], ["M9", 347.5, 87], ["M9", 347.5, 92], ["M9", 347.5, 97],
  ["M9", 387.5, 87], ["M9", 387.5, 92], ["M9", 387.5, 97], ["M9", 397.5, 87], ["M9", 397.5, 92], ["M9", 397.5, 97],
  ["M9", 37.5, 137], ["M9", 37.5, 142], ["M9", 37.5, 147], ["M9", 47.5, 137], ["M9", 47.5, 142], ["M9", 47.5, 147],
  ["M9", 87.5, 137], ["M9", 87.5, 142], ["M9", 87.5, 147], ["M9", 97.5, 137], ["M9", 97.5, 142], ["M9", 97.5, 147],
  ["M9", 137.5, 137], ["M9", 137.5, 142], ["M9", 137.5, 147], ["M9", 147.5, 137], ["M9", 147.5, 142], ["M9", 147.5, 147],
  ["M9", 187.5, 137], ["M9", 187.5, 142], ["M9", 187.5, 147], ["M9", 197.5, 137], ["M9", 197.5, 142], ["M9", 197.5, 147],
  ["M9", 237.5, 137], ["M9", 237.5, 142], ["M9", 237.5, 147], ["M9", 247.5, 137], ["M9", 247.5, 142], ["M9", 247.5, 147],
  ["M9", 287.5, 137], ["M9", 287.5, 142], ["M9", 287.5, 147], ["M9", 297.5, 137], ["M9", 297.5, 142], ["M9", 297.5, 147],
  ["M9", 337.5, 137], ["M9", 337.5, 142], ["M9", 337.5, 147], ["M9", 347.5, 137], ["M9", 347.5, 142], ["M9", 347.5, 147],
  ["M9", 387.5, 137], ["M9", 387.5, 142], ["M9", 387.5, 147], ["M9", 397.5, 137], ["M9", 397.5, 142], ["M9", 397.5, 147],
  ["M9", 37.5, 187], ["M9", 37.5, 192], ["M9", 37.5, 197], ["M9", 47.5, 187], ["M9", 47.5, 192], ["M9", 47.5, 197],
  ["M9", 87.5, 187], ["M9", 87.5, 192], ["M9", 87.5, 197], ["M9", 97.5, 187], ["M9", 97.5, 192], ["M9", 97.5, 197],
  ["M9", 137.5, 187], ["M9", 137.5, 192], ["M9", 137.5, 197], ["M9", 147.5, 187], ["M9", 147.5, 192], ["M9", 147.5, 197],
  ["M9", 187.5, 187], ["M9", 187.5, 192], ["M9", 187.5, 197], ["M9", 197.5, 187], ["M9", 197.5, 192], ["M9", 197.5, 197],
  ["M9", 237.5, 187], ["M9", 237.5, 192], ["M9", 237.5, 197], ["M9", 247.5, 187], ["M9", 247.5, 192], ["M9", 247.5, 197],
  ["M9", 287.5, 187], ["M9", 287.5, 192], ["M9", 287.5, 197], ["M9", 297.5, 187], ["M9", 297.5, 192], ["M9", 297.5, 197],
  ["M9", 337.5, 187], ["M9", 337.5, 192], ["M9", 337.5, 197], ["M9", 347.5, 187], ["M9", 347.5, 192], ["M9", 347.5, 197],
  ["M9", 387.5, 187], ["M9", 387.5, 192], ["M9", 387.5, 197], ["M9", 397.5, 187], ["M9", 397.5, 192], ["M9", 397.5, 197],
]

# Port bits the function does not use (see the interface specification)
[[allow]]
what = "unread_input"
names = ["ftq_start[14]", "ftq_start[15]", "ftq_start[16]", "ftq_start[17]", "ftq_start[18]", "ftq_start[19]", "ftq_start[20]", "ftq_start[21]", "ftq_start[22]", "ftq_start[23]", "ftq_start[24]", "ftq_start[25]", "ftq_start[26]", "ftq_start[27]", "ftq_start[28]", "ftq_start[29]", "ftq_start[30]", "ftq_start[31]", "ftq_start[32]", "ftq_start[33]", "ftq_start[34]", "ftq_start[35]", "ftq_start[36]", "ftq_start[37]", "ftq_start[38]", "ftq_start[39]", "ftq_start[40]", "ftq_start[41]", "ftq_start[42]", "ftq_start[43]", "ftq_start[44]", "ftq_start[45]", "ftq_start[46]", "ftq_start[47]", "axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wstrb[1]", "axi_wstrb[2]"]
reason = "the tag bits of the fetch address are decided ahead of the block; AXI addresses are word aligned; the registers use only write data bits 7:0 and 31 and their byte strobes 0 and 3"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"
