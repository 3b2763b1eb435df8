# Top level flow settings

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = ifu_top
export DESIGN_NICKNAME = ifu_top
export PLATFORM        = asap7

# Netlist and constraints
#
# The flow reads the core clock constraints without the modes' scan enable,
# so that the shift paths get hold repair. Their setup stays at the core
# clock, as the func mode times it in sign-off. TOP_SDC keeps the path for
# the step after the clock tree.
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
# + 3 x 9.936 = 415.152 um; the spine between the rows carries every
# east-west net of the top. The die is a rectangle of about 2:1, as the
# specification asks: the rows and the spine of TOP_SPINE_HEIGHT take
# 2 x 93.96 + spine, with the rows 4.32 um from the south edge and 3.24 um
# from the north (centred on the 2.16 um grid), so the die is 237.6 um high
# and 1.90 times that wide at least. The width beyond the columns goes to the two ends, where
# the data flow needs it (Floorplan and budgets, sections Outline and
# Unit placement): TOP_WEST_END from the west edge to column 0 for the
# splitter beside the fetch pins (rows of at least 14 um for their taps),
# and the rest east of column 3 for the window stages and the return
# buffer beside the decode pins. The core lies 2.16 um inside the die,
# which keeps the partitions' x on a multiple of the M5 pitch and the site
# width (0.432 um); the partitions' y is on a 2.16 um grid (rows and M4
# tracks, also when mirrored), so the spine is an odd multiple of 1.08 um.
export DIE_AREA  = 0 0 470.016 237.600
export CORE_AREA = 2.160 2.160 467.856 235.440

export TOP_CHANNEL_WIDTH = 9.936
export TOP_SPINE_HEIGHT  = 42.12
export TOP_WEST_END      = 19.008

# Unit regions of the global placement (flow/scripts/top_macro_place.tcl
# and top_units.tcl; Floorplan and budgets, section Unit placement). The
# window queue and the reassembly pointer go east with the window stages
# (TOP_UNIT_PLAN east; west keeps them with the splitter, as in release
# 1.2): at placement the east plan crossed the five cuts with 176, 1,161,
# 1,308, 1,593 and 723 nets and the west plan with 545, 1,156, 1,485, 1,569
# and 697, with 92.9 against 71.5 ps of setup slack.
export TOP_UNIT_PLAN       = east
# Columns whose stretches of the spine hold fill receive, each box from the
# middle of the channel west of it to the middle of the channel east of it,
# with the fill pins above them. Around the middle channel (85 um each side
# in release 1.3), its own nets crossed the cut between columns 1 and 2; in
# column 2 alone it stood at 54% and global routing ran 30 edges over at its
# corners, beside the partitions' fill and slot pins.
export TOP_FILL_COLUMNS    = 1 2
# Margin between a unit region and a cut. The placer keeps every cell that
# is no member out of a region, so the shared logic, lockup latches and
# broadcast drivers around fill receive stood at its edges: with the edges
# 1 um inside the cuts, 700 of fill receive's nets crossed them.
export TOP_CUT_MARGIN      = 8
# Control and status stands west of the channel between columns 0 and 1,
# TOP_CUT_MARGIN from its middle and 2 x TOP_CSR_HALF_WIDTH wide: around the
# channel, its own nets crossed that cut
export TOP_CSR_HALF_WIDTH  = 20
# Gap between the east end's region and the partitions' corners at the
# spine's mouth: flush, the corners ran 25 edges over
export TOP_EAST_CORNER     = 8.64
# Height of the slot data buses' bands along the spine's edges (12.96 um
# gave 64 edges against 57 for 8.64 um)
export TOP_SLOT_BAND       = 12.96

# The rows within 4.32 um of the partitions' spine edges are left out,
# where the wires of the partitions' pins turn into the spine. With 1.08 um,
# global routing after the clock tree ran 302 gcell edges over the adjusted
# capacity in release 1.0, with 3.24 um 95; at the 2:1 outline 3.24 um left
# 54 edges and 4.32 um 57 in one trial each (the runs vary by about as much).
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/scripts/top_macro_place.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 4.32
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
# Global placement without its timing-driven buffering: that repair runs
# inside the placer, its buffers join no unit region, and the placer keeps
# them out of every region. With the east end held for the return buffer,
# 900 um2 of them stood in the spine west of it, and 6,551 nets crossed into
# the east end. Timing repair follows the placement (resize, detailed
# placement and setup repair), once the regions are released.
export GPL_TIMING_DRIVEN             = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_ROOT)/flow/scripts/top_scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(TOP_ROOT)/flow/scripts/top_pins.tcl
export IO_PLACER_H                   = M4 M6
export IO_PLACER_V                   = M7
export PRE_GLOBAL_PLACE_TCL          = $(TOP_ROOT)/flow/scripts/top_unit_ports.tcl
export PRE_RESIZE_TCL                = $(TOP_ROOT)/flow/scripts/top_regions_release.tcl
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
# The top's register roots hang on the spine's centre buffer directly
# (TOP_REGISTER_FEED none; release 1.2 put a BUFx16f feed ahead of each).
# At the 2:1 outline the top's registers spread over the ends, and with the
# feed their mean came 28.8 ps after the partitions' (558.1 against 529.3 ps
# at SS, latest 587.3 ps); without it 13.0 ps (538.9 against 525.9 ps).
# The partition gates are ICGx1, one pin each, which put 8.6 ps on the
# partitions' branches: 2.3 ps apart (537.2 against 534.9 ps). A BUFx4
# ahead of each partition gate (TOP_BANK_GATE_DELAY) with the feed came
# to 3.4 ps, but latest at 586.2 ps. With the fill gate clocked later
# (TOP_LATE_GATES below) the top's mean rose to 548.2 ps against 537.0 ps,
# so release 1.3 took the RVT ICGx1, a few ps slower. With the trunk in
# SLVT and each partition's clock pin on its gate alone, the partitions'
# registers came 11.1 ps after the top's with that gate (502.5 against
# 491.4 ps), so the partition gates are the LVT ICGx1 again.
export TOP_REGISTER_FEED      = none
export TOP_BANK_GATE_DELAY    = none
export TOP_BANK_GATE          = ICGx1_ASAP7_75t_L
export POST_CTS_TCL           = $(TOP_ROOT)/flow/scripts/top_cts_post.tcl
# The fill unit's gate, whose enable comes from a port, clocked a buffer
# later (flow/scripts/top_cts_post.tcl): flat port setup at SS went from
# +23.8 to +39.8 ps
export TOP_LATE_GATES         = u_fill.u_gate.u_icg
export TOP_LATE_GATE_BUFFER   = BUFx2_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10

# Port paths under 60 ps of setup slack with the tree, placement
# parasitics, go to SLVT, and those still under the setup margin once
# routed, in the hold ECO
export PORT_SLVT_SLACK      = 60

# Hold at the input ports: pads of one hold buffer (about 12 ps at FF and
# 30 ps at SS) behind a port's buffer, while 170 ps of setup is left. The
# branch step then buffers a short path's own branch only where 170 ps of
# setup is left after the buffer (HOLD_BRANCH_SETUP_KEEP), and hold repair
# runs in a round that keeps 170 ps of setup slack on what it delays, and
# last the flow's 30 ps (HOLD_KEEP_SETUP). The top's 100 worst setup paths
# at SS lie within about 135 ps of slack: with the pads and the branch step
# kept at 60 ps, and rounds at 150 and 90 ps, their buffers went inside that
# band, 273 on 73 of the 100 paths in the release 1.3 run.
export HOLD_PAD_PS            = 12
export HOLD_PAD_SETUP_PS      = 30
export HOLD_PAD_SETUP_KEEP    = 170
export HOLD_KEEP_SETUP        = 170
export HOLD_BRANCH_SETUP_KEEP = 170

# Hold margin of the routed hold repair (make top-eco). Flat timing counts
# the ports' hold from the mean arrival of the partitions' registers too,
# which came about 2 ps earlier than the flow's view at FF: at 10 ps the
# fill ports met +8.4 ps flat.
export ECO_HOLD_MARGIN        = 13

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
