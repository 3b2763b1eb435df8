# Top level flow settings

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = ifu_top
export DESIGN_NICKNAME = ifu_top
export PLATFORM        = asap7

# Netlist and constraints
#
# The flow reads the core clock constraints without the modes' scan enable,
# so that the shift paths get hold repair. TOP_SDC keeps the path for the
# step after the clock tree.
export SYNTH_NETLIST_FILES = $(TOP_ROOT)/build/ifu_top/synth/ifu_top.v
export SDC_FILE            = $(TOP_ROOT)/constraints/ifu_top/core_clk.sdc
export TOP_SDC             = $(SDC_FILE)

# Partition views
#
# The bank partition comes as an abstract: its LEF and a Liberty view for
# each corner. Until its routed views exist, the views are those of its
# placed database (TOP_BANK_VIEWS, set by the make include).
export TOP_BANK_VIEWS ?= $(TOP_ROOT)/build/ifu_top/bank_abstract

# Libraries: RVT for the flops, taps and ties, LVT for late paths and the
# clock tree, and SLVT for the cells of the input ports' paths that stay
# under PORT_SLVT_SLACK after setup repair with the tree. Synthesis maps to
# RVT and LVT alone (TOP_SYNTH_VT in the make include).
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_BANK_VIEWS)/ifu_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_BANK_VIEWS)/ifu_bank_fast.lib
export ADDITIONAL_LEFS = $(TOP_BANK_VIEWS)/ifu_bank.lef

# Floorplan
#
# The partition is 96.336 x 93.96 um with its pins on the north edge.
# Four columns of two partitions with 9.936 um channels take 4 x 96.336
# + 3 x 9.936 = 415.152 um, and a 3.024 um margin on each side makes the
# die 421.2 um wide. The spine between the rows carries every
# east-west net of the top. The first placement (with a 37.8 um spine)
# crossed the cuts between columns 0 and 1, 1 and 2, and 2 and 3 with
# 1,438, 1,316 and 1,555 nets, against an estimate of 1,136 at most
# (Floorplan and budgets, section Spine height), and global routing
# overflowed around the last cut: the return buffer is too large for the
# east end alone and spreads over columns 2 and 3. Against 44.0 tracks
# per um on M2, M4 and M6 after the router's 25% adjustment, and with a
# quarter of the tracks kept for detours, the peak needs 1,555 / (0.75 x
# 44.0) = 47.1 um. The partitions sit on a 2.16 um grid in y (rows and
# M4 tracks, also when mirrored), so the spine is an odd multiple of
# 1.08 um. A 48.6 um spine left 94 gcell edges one track over at the
# wider partition, and 50.76 um, the most that the die area goal of
# 105,000 um2 allows, 77. With 4.32 um margins the die is 2 x 93.96 +
# 50.76 + 8.64 = 247.32 um high (104,171 um2), 1.70 to 1. The core lies
# 2.16 um inside the die, which keeps the partitions' x on a multiple of
# the M5 pitch and the site width (0.432 um).
export DIE_AREA  = 0 0 421.200 247.320
export CORE_AREA = 2.160 2.160 419.040 245.160

export TOP_CHANNEL_WIDTH = 9.936
export TOP_SPINE_HEIGHT  = 50.76

# The rows within 3.24 um of the partitions' spine edges are left out,
# where the wires of the partitions' pins turn into the spine. With 1.08 um,
# global routing after the clock tree ran 302 gcell edges over the adjusted
# capacity, with 3.24 um 95.
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/scripts/top_macro_place.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 3.24
export TAPCELL_TCL         = $(TOP_ROOT)/flow/scripts/top_tapcell.tcl
export PDN_TCL             = $(TOP_ROOT)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL        = $(TOP_ROOT)/flow/scripts/top_pdn_check.tcl
export POST_FLOORPLAN_TCL  = $(TOP_ROOT)/flow/scripts/top_scan_swap.tcl
export FOOTPRINT_TCL       = $(TOP_ROOT)/flow/scripts/top_revision_keep.tcl

# Signal routing on M2 to M7, with the spine's tracks as derived above
export MIN_ROUTING_LAYER        = M2
export MAX_ROUTING_LAYER        = M7
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Placement
#
# The top's cells take about a third of the spine's rows. A density of
# 0.45 spreads them over most of its length, where 0.60 packed them into
# the middle and left the ends empty: global routing after placement then
# showed 90 overflowing tracks in the spine instead of 244.
export PLACE_DENSITY                 = 0.45
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_ROOT)/flow/scripts/top_scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(TOP_ROOT)/flow/scripts/top_pins.tcl
export IO_PLACER_H                   = M4 M6
export IO_PLACER_V                   = M7
export POST_DETAIL_PLACE_TCL         = $(TOP_ROOT)/flow/scripts/top_place_repair.tcl

# Spare cells: 48 clusters of 16 cells and 2 tie cells (81 um2, 1.2% of
# the standard cells), centred on the registers so that none is more than
# about 25 um from a cluster, and the eight tie pairs of the metal revision
export SPARE_CLUSTERS      = 48
export SPARE_REVISION_BITS = 8
export TNS_END_PERCENT               = 100

# Clock tree
#
# The pre-CTS script places the test clock mux in the southwest corner,
# builds the trunk to the spine's centre and the balanced tree to the eight
# partition gates, and hangs the top's own sinks on a register root in each
# half. The tree builder then builds the register trees below these roots
# and balances them against the partitions' insertion from their views.
export PRE_CTS_TCL            = $(TOP_ROOT)/flow/scripts/top_cts_pre.tcl
export TOP_REGISTER_FEED      = BUFx16f_ASAP7_75t_L
export POST_CTS_TCL           = $(TOP_ROOT)/flow/scripts/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10

# Port paths under 60 ps of setup slack with the tree, placement
# parasitics, go to SLVT, and those still under the setup margin once
# routed, in the hold ECO
export PORT_SLVT_SLACK      = 60

# Hold at the input ports: pads of one hold buffer (about 12 ps at FF and
# 30 ps at SS) behind a port's buffer, while 60 ps of setup is left, and no
# hold repair on nets into data pins under 150 ps of setup slack
export HOLD_PAD_PS          = 12
export HOLD_PAD_SETUP_PS    = 30
export HOLD_PAD_SETUP_KEEP  = 60
export HOLD_KEEP_SETUP      = 150

# Repair setup to 30 ps above the limit, the margin that flat timing
# across the partitions is to keep at the ports.
export SETUP_SLACK_MARGIN     = 30

# Routing
#
# Timing is repaired after the clock tree, on placement parasitics. The
# repair after global routing is left out: on routes over the partitions
# it buffered 15,600 nets for their edges' slew (18,000 buffers), which no
# limit asks for, and overflowed the spine.
export SKIP_INCREMENTAL_REPAIR = 1

# Final layout: the partitions' GDS is merged, and the kit's macros inside
# them have no layout of their own
export ADDITIONAL_GDS  = $(TOP_ROOT)/build/ifu_bank/results/asap7/ifu_bank/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Runs
export OR_SEED             = 1
export SKIP_REPORT_METRICS = 1
