# Bank partition flow settings

BANK_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = ifu_bank
export DESIGN_NICKNAME = ifu_bank
export PLATFORM        = asap7

# Netlist and constraints
#
# The flow reads the core clock constraints without the modes' case
# analysis, so that the scan enable stays free and the shift paths get
# hold repair. BANK_SDC keeps the path for the step after the clock tree.
export SYNTH_NETLIST_FILES = $(BANK_ROOT)/build/ifu_bank/synth/ifu_bank.v
export SDC_FILE            = $(BANK_ROOT)/constraints/ifu_bank/core_clk.sdc
export BANK_SDC            = $(SDC_FILE)

# Libraries: RVT for the flops, taps and ties, LVT for late paths and the clock tree
export ASAP7_USE_VT   = RVT LVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical corner serves the abstract views and the clock slew check only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib \
                         $(LIB_DIR)/fakeregfile_32x46.lib

# Floorplan
#
# The core width holds the two data RAMs (16.72 um each) and, between them,
# the six slot register files (6.08 um each, in pairs 12.18 um wide) with
# four channels. The height stays at 89.64 um, set by the data RAMs (84 um)
# and the register file row, so the growth at a request queue depth of 24
# goes into the width. The macros' outlines (3,422 um2) and about 950 um2
# of placed cells and taps fill 53.0% of a 92.016 um wide core at
# placement, and 53.6% once routed, against 54% +-1. One more site step
# (92.448 um) leaves 52.8% at placement. The channels then share 22.0 um:
# each inner one takes the pins of two register files (about 210 wires)
# and gets 5.95 um, and each end channel 5.06 um (flow/scripts/macro_place.tcl).
# The core lies 2.16 um inside the die, a multiple of the row height and
# the M4 pitch, so macros flush with its edge have their pins on track.
# The die is 96.336 um wide, a multiple of the site width and the M5 pitch,
# and 93.96 um high, an odd multiple of 1.08 um, so that a copy mirrored
# about the x axis keeps its rows and M4 tracks.
export DIE_AREA  = 0 0 96.336 93.960
export CORE_AREA = 2.160 2.160 94.176 91.800

export MACRO_PLACEMENT_TCL = $(BANK_ROOT)/flow/scripts/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export TAPCELL_TCL         = $(BANK_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL             = $(BANK_ROOT)/flow/scripts/pdn.tcl
export POST_PDN_TCL        = $(BANK_ROOT)/flow/scripts/pdn_check.tcl
export POST_FLOORPLAN_TCL  = $(BANK_ROOT)/flow/scripts/scan_swap.tcl

# Signal routing on M2 to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_ROOT)/flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(BANK_ROOT)/flow/scripts/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export POST_DETAIL_PLACE_TCL         = $(BANK_ROOT)/flow/scripts/place_repair.tcl

# Spare cells: 8 clusters of 16 cells and 2 tie cells (13.5 um2, 1.4% of
# the standard cells), centred on the registers so that none is more than
# about 25 um from a cluster (Integration notes, section Spare cells)
export SPARE_CLUSTERS = 8
export TNS_END_PERCENT               = 100

# Clock tree
export PRE_CTS_TCL            = $(BANK_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(BANK_ROOT)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10

# Final layout: the kit's macros have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# Runs
export OR_SEED             = 1
export SKIP_REPORT_METRICS = 1
