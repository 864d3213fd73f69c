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

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef \
                              $(SLOT_VIEWS)/$(SLOT_MASTER).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib \
                              $(SLOT_VIEWS)/$(SLOT_MASTER)_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib \
                              $(SLOT_VIEWS)/$(SLOT_MASTER)_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib \
                              $(SLOT_VIEWS)/$(SLOT_MASTER)_typ.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds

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
# 2,796 sites by 1,064 rows (1342.08 x 4021.92 um, 3:1). The row count must be
# even so that the north and south edge rails are both VSS: a copy stacked
# on either side then meets a rail of the same net. 1,065 rows would put VDD
# against VSS, and 1,064 is the nearer even count under the 3:1 outline.
export CLUSTER_SITES  = 2796
export CLUSTER_ROWS   = 1064
export SITE_WIDTH     = 0.48
export ROW_HEIGHT     = 3.78
export DIE_AREA       = 0 0 $(shell awk 'BEGIN { printf "%.2f %.2f", $(CLUSTER_SITES) * $(SITE_WIDTH), $(CLUSTER_ROWS) * $(ROW_HEIGHT) }')
export CORE_AREA      = $(DIE_AREA)

# Slots lie against the north and south edges with a 39.84 um channel
# (83 sites) between the columns; the band between them holds the banks.
export SLOT_EDGE_GAP    = 0.0
export SLOT_CHANNEL     = 39.84
export BAND_STRIP       = 30.24
export SRAM_PIN_CHANNEL = 60.0
export RESULT_PIN_SPAN  = 400.0
export MACRO_PLACE_HALO = 2.0 2.0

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
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY      = 0.65
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.0
