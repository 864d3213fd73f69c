# ------------------------------------------------------------------------------
# tools.mk : synthesis and layout tools of the flow
# ------------------------------------------------------------------------------
# Included by the top Makefile. Everything that names a tool stays here.

SYNTH_EXE     ?= gatesyn
PNR_EXE       ?= /usr/local/bin/laypnr
SYNTH_THREADS ?= 8
FLOW_THREADS  ?= 8

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The stock flow Makefile, run by the layout tool. The synthesized netlist and
# its SDC are given as old files, so the flow never runs its own synthesis.
FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) ECO_HOLD_OPTIONS=$(ECO_HOLD_OPTIONS)

# The routed ECO repairs hold only at ends that miss its margin; by default
# the layout tool also pads every end that meets the margin narrowly
ECO_HOLD_OPTIONS ?= -hold_missed_only

# A layout script of our own, run on a saved database: $(call run_layout,SCRIPT,LOG)
run_layout = $(PNR_EXE) -exit $(1) > $(2) 2>&1

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Run with the flow Makefile and the level's config.mk loaded, so that the
# platform's libraries, LEFs and barred cells are those of the layout. The
# flow takes the netlist as an old file, so a new one removes the layout
# stages built from the last.
#   make -f $(FLOW_HOME)/Makefile -f tools/tools.mk DESIGN_CONFIG=... netlist
ifneq ($(PLATFORM_DIR),)

# Flops without a scan twin, latches and cells kept for later steps are barred.
SYNTH_DONT_USE = $(filter-out sg13g2_slgcp_1,$(DONT_USE_CELLS)) \
                 sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* \
                 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp \
                 sg13g2_decap* sg13g2_fill*

SYNTH_DIR = $(dir $(SYNTH_NETLIST_FILES))

.PHONY: netlist
netlist:
	mkdir -p $(SYNTH_DIR)
	SIGNOFF_MODE=func \
	SYNTH_TOP='$(DESIGN_NAME)' \
	SYNTH_FILELIST='$(RTL_FILELIST)' \
	SYNTH_BLACKBOXES='$(RTL_BLACKBOXES)' \
	SYNTH_SDC='$(SDC_FILE)' \
	SYNTH_NETLIST='$(SYNTH_NETLIST_FILES)' \
	SYNTH_REPORTS='$(SYNTH_DIR)reports' \
	SYNTH_ROOT='$(PROJECT_ROOT)' \
	SYNTH_LIBS='$(filter-out $(RTL_BLACKBOX_VIEWS),$(SLOW_LIB_FILES))' \
	SYNTH_LEFS='$(filter-out $(RTL_BLACKBOX_VIEWS),$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(SYNTH_DIR)synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)synth.log; exit 1)
	grep -E 'FLOW-040|ERROR' $(SYNTH_DIR)synth.log || true
	mkdir -p $(RESULTS_DIR)
	rm -f $(RESULTS_DIR)/1_synth.* $(RESULTS_DIR)/[2-6]_*
	cp $(SYNTH_NETLIST_FILES) $(RESULTS_DIR)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc

endif
