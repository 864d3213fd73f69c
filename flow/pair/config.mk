# ------------------------------------------------------------------------------
# flow/pair/config.mk : layout settings of the two-cluster test top
# ------------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = aplite_pair
export DESIGN_NICKNAME = pair
export PLATFORM        = ihp-sg13g2
export WORK_HOME      ?= $(PROJECT_ROOT)/build/pair
export FLOW_SCRIPTS    = $(PROJECT_ROOT)/flow/scripts

# ------------------------------------------------------------------------------
# Cluster views
# ------------------------------------------------------------------------------
# Both clusters are the hard macro as handed off: its LEF abstract, its
# Liberty models and its final GDS, which already holds the slots and SRAMs.
export CLUSTER_MASTER   = aplite_cluster
export PARTITION_MASTERS = $(CLUSTER_MASTER)
export CLUSTER_VIEWS   ?= $(PROJECT_ROOT)/build/cluster/views
CLUSTER_GDS            ?= $(PROJECT_ROOT)/build/cluster/results/ihp-sg13g2/cluster/base/6_final.gds

export ADDITIONAL_LEFS      = $(CLUSTER_VIEWS)/$(CLUSTER_MASTER).lef
export ADDITIONAL_SLOW_LIBS = $(CLUSTER_VIEWS)/$(CLUSTER_MASTER)_slow.lib
export ADDITIONAL_FAST_LIBS = $(CLUSTER_VIEWS)/$(CLUSTER_MASTER)_fast.lib
export ADDITIONAL_TYP_LIBS  = $(CLUSTER_VIEWS)/$(CLUSTER_MASTER)_typ.lib
export ADDITIONAL_GDS       = $(CLUSTER_GDS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The cluster is a black box here, without its layout views.
export RTL_FILELIST       ?= $(PROJECT_ROOT)/rtl/files_pair.f
export RTL_BLACKBOXES      = $(CLUSTER_MASTER)
export RTL_BLACKBOX_VIEWS  = $(CLUSTER_VIEWS)/%
export SDC_FILE           ?= $(PROJECT_ROOT)/constraints/aplite_pair.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/aplite_pair.v
export CORNERS             = slow fast
export SIGNOFF_MODE        = merged

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Exactly two cluster outlines tall (2 x 972 rows), with a strip of 84 sites
# (40.32 um) on the west and on the east for the port buffers, the clock
# trees and the shared nets. The clusters lie between the strips, abutted at
# y = 3674.16 um, so their own grid stays on the pair's site and row grid.
export CLUSTER_SITES  = 2552
export CLUSTER_ROWS   = 972
export STRIP_SITES    = 84
export SITE_WIDTH     = 0.48
export ROW_HEIGHT     = 3.78
export DIE_AREA       = 0 0 $(shell awk 'BEGIN { printf "%.2f %.2f", ($(CLUSTER_SITES) + 2 * $(STRIP_SITES)) * $(SITE_WIDTH), 2 * $(CLUSTER_ROWS) * $(ROW_HEIGHT) }')
export CORE_AREA      = $(DIE_AREA)
export MACRO_PLACE_HALO = 2.0 2.0

# Shared inputs sit on the west edge around the shared edge, where the
# clusters have no west pins; each other port faces the cluster pin it drives.
export SHARED_PIN_SPAN = 60.0

export MAKE_TRACKS         = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/route_layers.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/pair_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pair_macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/cut_rows.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pair_pdn.tcl

export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/pair_edge_nets.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 0
export GPL_ROUTABILITY_DRIVEN = 0
export HOLD_SLACK_MARGIN  = 0.05
export SETUP_SLACK_MARGIN = 0.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The sinks are the two clusters' clock pins, each with the insertion delay
# of the cluster view. The SDC is read again after the tree
# (pair_post_cts.tcl), since the port budgets count from the clock at the
# cluster registers, and no repair follows there or at global routing.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/pair_post_cts.tcl
export LEVEL_SDC              = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_adjust.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export ROUTE_ADJUSTMENT     = Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.05
# Filler only: decap cells placed after routing break rule M1.b.
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2
