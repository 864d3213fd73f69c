# ------------------------------------------------------------------------------
# Makefile : build targets of the Aplite-DSP cluster
# ------------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD        := $(PROJECT_ROOT)/build
PLATFORM     := ihp-sg13g2
LEVELS       := slot cluster

include $(PROJECT_ROOT)/tools/tools.mk

PICTURE_EXE   ?= openroad
PICTURE_WIDTH ?= 500
REPORT_MODE   ?= func
REPORT_STAGE  ?= 6_final
ROUTED_CHECKS ?= sdc,constrained,macros,grid,routing,slack,electrical

.PHONY: all test signoff model cases bench-checks flow-checks early-checks routed-checks own-checks
all: flow-checks

# ------------------------------------------------------------------------------
# Continuous integration: the README's test command
# ------------------------------------------------------------------------------
test: model cases bench-checks flow-checks equivalence early-checks routed-checks own-checks

# Reference model and its own tests
model:
	cd model && python3 -m unittest discover -s tests

# The committed cases equal what their generators write, and the model
# agrees with every case
cases:
	python3 tests/gen/make_cases.py
	git diff --exit-code --stat -- tests/cases
	PYTHONPATH=model python3 -m aplite_model tests/cases/*/

# Sign-off's function checks on the RTL and the testbench, each in its own
# folder (a run empties its folder)
bench-checks:
	signoff run signoff/aplite_slot.toml --only lock,design,bench,mutants --out $(BUILD)/ci/slot-bench
	signoff run signoff/aplite_cluster.toml --only lock,design,bench,mutants --out $(BUILD)/ci/cluster-bench

# The flow at full size to GDS: the slot first, its views, then the cluster,
# with the slack and utilization reports of both modes
flow-checks:
	$(MAKE) synth-slot
	$(MAKE) layout-slot
	$(MAKE) report-slot REPORT_MODE=func
	$(MAKE) report-slot REPORT_MODE=shift
	$(MAKE) views-slot
	$(MAKE) synth-cluster
	$(MAKE) layout-cluster
	$(MAKE) report-cluster REPORT_MODE=func
	$(MAKE) report-cluster REPORT_MODE=shift

# The last netlist of each level is proved equal to its RTL by the make
# include in tools/ (targets equivalence-slot and equivalence-cluster).

# Sign-off's checks of the routed levels that CI can afford: constraints,
# macros, supplies, routing and slack. A miss fails unless signoff/pending
# lists it.
routed-checks:
	signoff run signoff/aplite_slot.toml --only $(ROUTED_CHECKS) --out $(BUILD)/ci/slot-routed
	signoff run signoff/aplite_cluster.toml --only $(ROUTED_CHECKS) --out $(BUILD)/ci/cluster-routed

# Constraints and taps of each placed level
early-checks:
	$(MAKE) export-def-slot EXPORT_STAGE=3_place
	$(MAKE) export-def-cluster EXPORT_STAGE=3_place
	signoff run signoff/aplite_slot.toml --early $(slot_RESULTS)/3_place.def --out $(BUILD)/ci/slot-early
	signoff run signoff/aplite_cluster.toml --early $(cluster_RESULTS)/3_place.def --out $(BUILD)/ci/cluster-early

# The project's own checks on the placed levels: floorplan and scan targets,
# scan shift through every chain, the four-state reset check, and each check
# against its bad inputs
own-checks:
	$(MAKE) check-negative
	$(MAKE) check-floorplan-slot
	$(MAKE) check-floorplan-cluster
	$(MAKE) check-scan-slot
	$(MAKE) check-scan-cluster
	$(MAKE) check-fourstate

# Both levels from the sources to GDS, then a whole sign-off run of each,
# the slot first, and the project's own checks
signoff:
	$(MAKE) flow-checks
	signoff run signoff/aplite_slot.toml
	signoff run signoff/aplite_cluster.toml
	$(MAKE) own-checks

# ------------------------------------------------------------------------------
# Level rules
# ------------------------------------------------------------------------------
# $(1) is the level. The flow's results for a level lie in build/LEVEL/results.
define level_rules

$(1)_CONFIG  := $(PROJECT_ROOT)/flow/$(1)/config.mk
$(1)_RESULTS := $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/base
$(1)_FLOW     = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$$($(1)_CONFIG) $$(FLOW_TOOL_ARGS) $$(FLOW_OVERRIDES) \
                -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: synth-$(1) floorplan-$(1) place-$(1) layout-$(1) cts-$(1) route-$(1) final-$(1) report-$(1) picture-$(1)

synth-$(1):
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile -f $$(PROJECT_ROOT)/tools/tools.mk \
	  DESIGN_CONFIG=$$($(1)_CONFIG) $$(FLOW_OVERRIDES) netlist

floorplan-$(1):
	$$($(1)_FLOW) floorplan

# Placement ends with a timing repair on the placed design (the flow's
# 3_6_place_repair_timing stage), which the reports and the slot views read.
place-$(1):
	$$($(1)_FLOW) place place_repair_timing

cts-$(1):
	$$($(1)_FLOW) cts

# The whole layout to GDS, placement first
layout-$(1): place-$(1)
	$$($(1)_FLOW) finish

route-$(1):
	$$($(1)_FLOW) route

final-$(1):
	$$($(1)_FLOW) finish

# Slack in the mode REPORT_MODE (func unless given) at both corners.
report-$(1):
	$$(foreach corner,slow fast,$$($(1)_FLOW) run CORNERS=$$(corner) SIGNOFF_MODE=$$(REPORT_MODE) \
	  RUN_SCRIPT=$$(PROJECT_ROOT)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_$$(corner) \
	  REPORT_STAGE=$$(REPORT_STAGE) > /dev/null;)
	head -13 $$(BUILD)/$(1)/reports/$$(PLATFORM)/$(1)/base/$$(REPORT_STAGE)_$$(REPORT_MODE)_*.txt

# A saved stage written as DEF, which other tools read.
export-def-$(1):
	$$($(1)_FLOW) run RUN_SCRIPT=$$(PROJECT_ROOT)/flow/scripts/export_def.tcl \
	  RUN_LOG_NAME_STEM=export_def EXPORT_STAGE=$$(or $$(EXPORT_STAGE),3_place) > /dev/null

# A picture of the placed level, for the run records.
picture-$(1):
	$$($(1)_FLOW) run RUN_SCRIPT=$$(PROJECT_ROOT)/flow/scripts/export_def.tcl \
	  RUN_LOG_NAME_STEM=export_def EXPORT_STAGE=$$(or $$(PICTURE_STAGE),$$(REPORT_STAGE)) > /dev/null
	mkdir -p $$(PROJECT_ROOT)/runs/pictures
	QT_QPA_PLATFORM=offscreen $$($(1)_FLOW) run OPENROAD_EXE=$$(PICTURE_EXE) \
	  RUN_SCRIPT=$$(PROJECT_ROOT)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture \
	  EXPORT_STAGE=$$(or $$(PICTURE_STAGE),$$(REPORT_STAGE)) PICTURE_WIDTH=$$(PICTURE_WIDTH) \
	  PICTURE_FILE=$$(PROJECT_ROOT)/runs/pictures/$(1)_placed.png > /dev/null
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

include $(PROJECT_ROOT)/tools/equivalence.mk

# ------------------------------------------------------------------------------
# Slot views for the cluster
# ------------------------------------------------------------------------------
# LEF and Liberty at three corners, one session each, from the latest saved
# slot layout.
SLOT_VIEWS      := $(BUILD)/slot/views
SLOT_VIEW_STAGE ?= $(basename $(notdir $(lastword $(wildcard $(foreach stage,3_6_place_repair_timing 4_cts 6_final,$(slot_RESULTS)/$(stage).odb)))))

.PHONY: views-slot
views-slot:
	test -n "$(SLOT_VIEW_STAGE)" || (echo "views-slot: no saved slot layout"; exit 1)
	grep -v '^set_driving_cell' $(slot_RESULTS)/$(patsubst 3_6_place_repair_timing,3_place,$(SLOT_VIEW_STAGE)).sdc > $(slot_RESULTS)/$(SLOT_VIEW_STAGE)_views.sdc
	$(foreach corner,slow typ fast,$(slot_FLOW) run CORNERS=$(corner) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	  VIEW_STAGE=$(SLOT_VIEW_STAGE) VIEW_DIR=$(SLOT_VIEWS) > /dev/null;)
	ls -l $(SLOT_VIEWS)

include $(PROJECT_ROOT)/scripts/checks.mk
