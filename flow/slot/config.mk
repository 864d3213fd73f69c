# ------------------------------------------------------------------------------
# flow/slot/config.mk : layout settings of the slot partition
# ------------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = aplite_slot
export DESIGN_NICKNAME = slot
export PLATFORM        = ihp-sg13g2
export WORK_HOME      ?= $(PROJECT_ROOT)/build/slot
export FLOW_SCRIPTS    = $(PROJECT_ROOT)/flow/scripts

# Every flop stays the scan flop of the plan (sg13g2_sdfrbpq_1): repair may
# not upsize it. The platform appends its own list to this one.
export DONT_USE_CELLS  = sg13g2_sdfrbpq_2

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export RTL_FILELIST       ?= $(PROJECT_ROOT)/rtl/files_slot.f
export RTL_BLACKBOXES      =
export SDC_FILE           ?= $(PROJECT_ROOT)/constraints/aplite_slot.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/aplite_slot.v
export CORNERS             = slow fast
export SIGNOFF_MODE        = merged

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# 1,234 sites by 268 rows (592.32 x 1013.04 um), the outline at RTL freeze
# that 68% utilization gives (plan, Section 7.2.1). The row count is even, so
# both the north and the south edge rail are VSS and the slot can be mirrored
# about x in the cluster without a rail of the other net meeting the band.
export SLOT_SITES     = 1234
export SLOT_ROWS      = 268
export SITE_WIDTH     = 0.48
export ROW_HEIGHT     = 3.78
export DIE_AREA       = 0 0 $(shell awk 'BEGIN { printf "%.2f %.2f", $(SLOT_SITES) * $(SITE_WIDTH), $(SLOT_ROWS) * $(ROW_HEIGHT) }')
export CORE_AREA      = $(DIE_AREA)
export MACRO_PLACE_HALO = 0 0
# Extraction and estimates take the technology LEF's via resistance
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl
export MAKE_TRACKS    = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL  = $(FLOW_SCRIPTS)/route_layers.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins_slot.tcl
export TAPCELL_TCL    = $(FLOW_SCRIPTS)/cut_rows.tcl
export PDN_TCL        = $(FLOW_SCRIPTS)/pdn_slot.tcl

# Ports lie on the south edge over the first 252 um from the west corner,
# which is the part of the slot that faces a logic column of the bank band
# (about 261 um wide on the frozen outline).
export PIN_EDGE_START = 8.0
export PIN_EDGE_END   = 252.0

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
export SCAN_FLOP            = sg13g2_sdfrbpq_1
export SCAN_ENABLE_PORT     = scan_en
export SCAN_CHAINS          = clk:0,1,2,3
export SCAN_OUT_BUFFER      = sg13g2_buf_1
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY       = 0.72
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN   = 0.1
export SETUP_SLACK_MARGIN  = 0.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The library's fanout limit of 8 binds the clock nets too, so leaf clusters
# hold at most 8 sinks. The SDC is read again after the tree (post_cts.tcl),
# which then repairs timing in place of the flow's own repair.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# The tree's cells are named, buffers and inverters. Left to pick them, the
# tree builder kept to the buffers alone in some runs (CTS-0934): the slot's
# tree then came 0.4 ns later and the cluster's core tree took 2,079 cells
# where 1,542 had served.
export CTS_BUF_LIST           = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
                                sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts_slot.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export LEVEL_SDC              = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# 20 groups on a 4 by 5 grid (148 x 203 um cells), so that no cell is more
# than 176 um from the centre of a group. The groups go in before the clock
# tree, which gives each flop a leaf of its neighbourhood. Joined to a leaf
# after the tree, the flops stood up to 172 um from the nearest leaf with a
# free sink, and the slot's repairs grew by 1,500 um2 (utilization 68.61%
# against 68.5%).
include $(PROJECT_ROOT)/flow/spare_cells.mk
export SPARE_REGIONS = slot
export SPARE_GRID    = 4 5
export SPARE_TREE_REGIONS = *

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------
# No Metal5 signal routing in the slot, so Metal3 keeps the low adjustment.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_grt_slot.tcl
export ROUTE_ADJUSTMENT     = Metal2 0.65 Metal3 0.15 Metal4 0.15
# Filler only: decap cells placed after routing break rule M1.b.
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Obstruction shapes in the abstract are detailed only near the outline (um),
# where the cluster's wires reach the slot pins (Metal2, 0.72 um deep). At
# 10 um the cluster's router ran a wire 0.215 um beside a 1 um Metal4 stripe
# inside the slot, where the kit's rule M4.e wants 0.24 um: it read the
# obstruction without its wide-line spacing.
export VIEW_EDGE_DETAIL = 2

# ------------------------------------------------------------------------------
# Routed ECO
# ------------------------------------------------------------------------------
# Repairs on the sign-off parasitics aim past zero, as at the cluster; limits
# keep a little margin for the changed nets, which are routed again.
export ECO_SETUP_MARGIN = 0.10
export ECO_HOLD_MARGIN  = 0.03
export ECO_ROUTE_CALLS  = 6
export ECO_LIMIT_MARGIN = 5
# Hold is repaired in the flow's merged mode alone: it leaves scan_en and
# test_mode free, so it holds the shift and capture paths too.
export LEVEL_HOLD_MODES = merged
