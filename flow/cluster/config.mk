# ------------------------------------------------------------------------------
# flow/cluster/config.mk : layout settings of the cluster
# ------------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = aplite_cluster
export DESIGN_NICKNAME = cluster
export PLATFORM        = ihp-sg13g2
export WORK_HOME      ?= $(PROJECT_ROOT)/build/cluster
export FLOW_SCRIPTS    = $(PROJECT_ROOT)/flow/scripts

# Every flop stays the scan flop of the plan (sg13g2_sdfrbpq_1): repair may
# not upsize it. The platform appends its own list to this one.
export DONT_USE_CELLS  = sg13g2_sdfrbpq_2

# ------------------------------------------------------------------------------
# Macros and the slot partition
# ------------------------------------------------------------------------------
export SRAM_MASTER = RM_IHPSG13_2P_256x32_c2_bm_bist
export SLOT_MASTER = aplite_slot
export PARTITION_MASTERS = $(SLOT_MASTER)
SRAM_DIR           = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOT_VIEWS        ?= $(PROJECT_ROOT)/build/slot/views
SLOT_GDS          ?= $(PROJECT_ROOT)/build/slot/results/ihp-sg13g2/slot/base/6_final.gds

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef \
                              $(SLOT_VIEWS)/$(SLOT_MASTER).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib \
                              $(SLOT_VIEWS)/$(SLOT_MASTER)_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib \
                              $(SLOT_VIEWS)/$(SLOT_MASTER)_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib \
                              $(SLOT_VIEWS)/$(SLOT_MASTER)_typ.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds \
                              $(SLOT_GDS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The slot is a hardened partition: a black box here, without its layout views.
export RTL_FILELIST       ?= $(PROJECT_ROOT)/rtl/files_cluster.f
export RTL_BLACKBOXES      = $(SLOT_MASTER)
export RTL_BLACKBOX_VIEWS  = $(SLOT_VIEWS)/%
export SDC_FILE           ?= $(PROJECT_ROOT)/constraints/aplite_cluster.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/aplite_cluster.v
export CORNERS             = slow fast
export SIGNOFF_MODE        = merged

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# 2,552 sites by 972 rows (1224.96 x 3674.16 um, aspect 2.999), the outline at
# RTL freeze that 62% utilization in the top and 68% in the slots give (plan,
# Section 7.2.1). The row count must be even so that the north and south edge
# rails are both VSS: a copy stacked on either side then meets a rail of the
# same net. The north slots start on row 704.
export CLUSTER_SITES  = 2552
export CLUSTER_ROWS   = 972
export SITE_WIDTH     = 0.48
export ROW_HEIGHT     = 3.78
export DIE_AREA       = 0 0 $(shell awk 'BEGIN { printf "%.2f %.2f", $(CLUSTER_SITES) * $(SITE_WIDTH), $(CLUSTER_ROWS) * $(ROW_HEIGHT) }')
export CORE_AREA      = $(DIE_AREA)

# Slots lie against the north and south edges with a 39.84 um channel
# (83 sites) between the columns; the band between them holds the banks.
export SLOT_EDGE_GAP    = 0.0
export SLOT_CHANNEL     = 39.84
export BAND_STRIP       = 30.24
export SRAM_PIN_CHANNEL = 86.0
export SRAM_CHANNEL_DENSITY = 40
export RESULT_PIN_SPAN  = 400.0
export MACRO_PLACE_HALO = 2.0 2.0
# Registers at block pins keep clear of the halo (pin_registers.tcl)
export PIN_REGISTER_CLEARANCE = 2.0
# SRAM output registers stay free: fixed at the output pins, they crowded
# the pin channels that carry the band's east-west wires (global route 441
# overflowed tracks against 83), and the detours cost more than the pin's
# short wire saved. The output pins' load is held by CAP_MARGIN instead.
export SRAM_REGISTER_PINS     =

# Extraction and estimates take the technology LEF's via resistance
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/route_layers.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/pins_cluster.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_cluster.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/cut_rows.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn_cluster.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Four core chains and one ring chain of the cluster's own flops; the slots'
# chains reach scan_in and scan_out[15:0] through the RTL.
export SCAN_FLOP            = sg13g2_sdfrbpq_1
export SCAN_ENABLE_PORT     = scan_en
export SCAN_CHAINS          = core_clk:16,17,18,19 ring_clk:20
export SCAN_OUT_BUFFER      = sg13g2_buf_1
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/post_gp_cluster.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY      = 0.65
# Tie cells of the SRAM inputs go beside their pins before legalization, the
# cascade and ring port buffers into the channel strips at the die edge, and
# the west and east port buffers into the rows beside their pins, within
# PORT_BUFFER_DEPTH um of the edge.
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_dp_cluster.tcl
export PORT_BUFFER_ROWS     = 10
export PORT_BUFFER_DEPTH    = 20
export PORT_BUFFER_CELL     = sg13g2_buf_2
export TIE_CELLS            = sg13g2_tielo sg13g2_tiehi
export TIE_FANOUT           = 8
# Routability-driven placement sees the capacity that global routing has.
export PLACE_ROUTE_ADJUSTMENT = $(ROUTE_ADJUSTMENT)
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN  = 0.1
# Extraction at sign-off reads 12% more wire capacitance than the flow's
# nominal rules, and routed wires detour round the crowded channel mouths,
# so repairs keep margin on setup and on the load and slew limits.
export SETUP_SLACK_MARGIN = 0.15
export CAP_MARGIN         = 40
export SLEW_MARGIN        = 20

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The slots are sinks with the latency of their timing view. The SRAM clock
# pins join the tree afterwards, SRAM_CLOCK_LEAD ahead of the bank's output
# registers, through one buffer a bank.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# The tree's cells are named, buffers and inverters. Left to pick them, the
# tree builder kept to the buffers alone in some runs (CTS-0934): the slot's
# tree then came 0.4 ns later and the cluster's core tree took 2,079 cells
# where 1,542 had served.
export CTS_BUF_LIST           = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
                                sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts_cluster.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts_cluster.tcl
export LEVEL_SDC              = $(SDC_FILE)
export SRAM_CLOCK_PORT        = core_clk
export SRAM_CLOCK_LEAD        = 0.8
# The buffer and its wire to four SRAM clock pins took 0.45 to 0.6 ns.
export SRAM_CLOCK_STAGE       = 0.5
export SRAM_CLOCK_BUFFER      = sg13g2_buf_4
export SRAM_CLOCK_TRIES       = 12
# A feed's push on the tree net's other loads counts four times its miss of
# the SRAM target: the push moves every register behind those loads.
export SRAM_CLOCK_PUSH_WEIGHT = 4

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Grids over the logic columns and the band's edge strips that keep every
# place within SPARE_REACH um of a group, one group in the die-edge port
# strip of each center channel, three in each bank's pin channel and in each
# gap between banks (spare_cells.tcl). The reach leaves 50 um of the 200 um
# goal for the legalizer's displacement of a group's cells, which reached
# 50 um in the logic columns. The groups go in after the clock tree: placed
# before it, their flops made the tree builder add 23,800 um2 of buffers
# (utilization 63.04%). A flop then joins the nearest tree net with a free
# sink within SPARE_LEAF_REACH um; the 182 um wire of one such flop gave a
# clock slew of 170 ps against 150 ps. A flop with no such tree net gets a
# branch of its own in the first routed ECO round, which the tree builder
# does not balance. By global routing the die-edge port strips are full of
# port buffers and diodes, so their groups are placed before the tree. No
# tree net stands within 900 um of them, and their flops on the tree cost
# 0.3 to 0.4 points of the top's utilization in repair. Their branches'
# buffers stand at the tap and SPARE_BRANCH_END um from each end of the
# blocked center channel, since a buffer in the middle of the channel would
# stand 440 um from any group, and a buf_16 drives the 730 um between them.
include $(PROJECT_ROOT)/flow/spare_cells.mk
export SPARE_REGIONS        = cluster
export SPARE_REACH          = 150
export SPARE_EARLY_REGIONS  = port_*
export SPARE_LEAF_REACH     = 120
export SPARE_BRANCH_REGIONS = *
export SPARE_BRANCH_CELLS   = sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_4
export SPARE_BRANCH_END     = 150
export SPARE_BRANCH_SEARCH  = 60

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_grt_cluster.tcl
# Global routing repairs only hold misses beyond this (pre_grt_cluster.tcl)
export GRT_HOLD_SLACK_MARGIN = -0.5
export ROUTE_ADJUSTMENT     = Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.05
export SLOT_DIODE_CELL      = sg13g2_antennanp
# Slot inputs driven from farther away get a buffer at the pin
# (pre_grt_cluster.tcl)
export SLOT_INPUT_REACH     = 150
export SLOT_INPUT_BUFFER    = sg13g2_buf_2
# Wide metal in the slot's edge band (wide_obstructions.tcl): the slot's
# abstract is detailed 2 um deep (its config.mk), and its shapes reach
# 0.22 um past the outline. The kit's LEF asks 0.24 um beside lines from
# 0.39 um wide on Metal2 to Metal5, 0.03 um over the 0.21 um that the router
# keeps from an obstruction.
export PARTITION_EDGE_BAND     = 2.3
export WIDE_OBS_LAYERS         = Metal2 Metal3 Metal4 Metal5
export WIDE_OBS_WIDTH          = 0.39
export WIDE_OBS_BLOAT          = 0.03
export WIDE_OBS_PIN_CLEARANCE  = 0.24
export SRAM_OUTPUT_REACH    = 40
export SRAM_OUTPUT_BUFFER   = sg13g2_buf_4
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/post_route.tcl
# Sign-off reads 12% more wire capacitance at the slow corner than the
# flow's extraction, which put long-wire paths up to 0.48 ns behind the
# flow's own slack.
export ROUTED_SETUP_MARGIN  = 0.45
export ROUTED_HOLD_MARGIN   = 0.05
export ROUTED_LIMIT_MARGIN  = 15
# Filler only: decap cells placed after routing break rule M1.b.
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# ------------------------------------------------------------------------------
# Routed ECO
# ------------------------------------------------------------------------------
# Repairs on the sign-off parasitics aim past zero; limits keep a little
# margin for the changed nets, which are routed again. At the 166 MHz grade
# the configuration read mux came out 0.07 ns worse after the ECO's routing
# than the ECO had estimated, and sign-off keeps 0.10 ns of setup at 6.0 ns,
# so setup aims 0.20 ns past zero.
export ECO_SETUP_MARGIN       = 0.20
export ECO_HOLD_MARGIN        = 0.03
export ECO_ROUTE_CALLS        = 6
export ECO_LIMIT_MARGIN       = 5
export ECO_DIODE_REACH        = 100
# The core clock's pin gets a buffer of its own beside it (the ring clock's
# root already stands at its pin).
export ECO_CLOCK_INPUT_PORTS  = core_clk
export ECO_CLOCK_INPUT_BUFFER = sg13g2_buf_16
# Hold is repaired in the flow's merged mode, then in capture (scan_en 0,
# test_mode 1), where every reset root passes its raw pin on: merged holds
# test_mode at 0, so only capture times the removal of the resets at the
# reset synchronizers and registers. After the tree and in the routed ECO.
export LEVEL_HOLD_MODES = merged capture
