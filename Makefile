# ------------------------------------------------------------------------------
# Makefile : build targets of the Aplite-DSP cluster
# ------------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD        := $(PROJECT_ROOT)/build
PLATFORM     := ihp-sg13g2
LEVELS       := slot cluster pair
# The levels that are signed off. The pair is the test top of two abutted
# clusters, built from the cluster's views, and gets a sign-off run of the
# checks that apply to it (scripts/pair.mk).
SIGNOFF_LEVELS := slot cluster

# Speed grades. One layout serves both: the flow closes it at the faster
# grade's constraints (166 MHz, core period 6.0 ns), and each grade signs it
# off with its own. The constraints read the grade from APLITE_GRADE.
GRADES      := 150 166
FLOW_GRADE  ?= 166
export APLITE_GRADE := $(FLOW_GRADE)
# $(call grade_period,GRADE): the grade's core period in func, ns
grade_period = $(if $(filter 150,$(1)),6.666,$(if $(filter 166,$(1)),6.0,$(error unknown grade $(1))))
# $(call grade_name,GRADE): the suffix of a grade's configurations
grade_name = $(if $(filter 150,$(1)),,_$(1))

include $(PROJECT_ROOT)/tools/tools.mk

# Corners of the parasitics that the routed ECO reads, by the sign-off
# command's names
ECO_CORNER_SLOW := slow_1p08V_125C
ECO_CORNER_FAST := fast_1p32V_m40C

PICTURE_EXE   ?= openroad
PICTURE_WIDTH ?= 500
REPORT_MODE   ?= func
REPORT_STAGE  ?= 6_final
ROUTED_CHECKS ?= sdc,constrained,macros,grid,routing,slack,electrical

.PHONY: all test signoff model cases designs bench-checks flow-checks early-checks routed-checks own-checks
all: flow-checks

# ------------------------------------------------------------------------------
# Continuous integration: the README's test command
# ------------------------------------------------------------------------------
test: model cases designs bench-checks flow-checks equivalence early-checks routed-checks own-checks

# Reference model and its own tests
model:
	cd model && python3 -m unittest discover -s tests

# The committed cases equal what their generators write, and the model
# agrees with every case (the checks' bad inputs are not cases)
cases:
	python3 tests/gen/make_cases.py
	git diff --exit-code --stat -- tests/cases
	PYTHONPATH=model python3 -m aplite_model $(filter-out tests/cases/checks/,$(wildcard tests/cases/*/))

# The 166 MHz grade's design descriptions equal what their generator writes
# from the 150 MHz ones (core clock at 6.0 ns, all else the same)
.PHONY: designs
designs:
	python3 scripts/grade_designs.py
	git diff --exit-code --stat -- designs

# Sign-off's function checks on the RTL and the testbench, each in its own
# folder (a run empties its folder), in both grades: the 166 MHz grade runs
# the same bench with the core clock at 6.0 ns. The four runs go side by
# side (CHECK_JOBS).
CHECK_JOBS    ?= 4
SIGNOFF_NAMES := $(foreach grade,$(GRADES),$(addsuffix $(call grade_name,$(grade)),$(SIGNOFF_LEVELS)))
BENCH_CHECKS  := $(addprefix bench-check-,$(SIGNOFF_NAMES))
ROUTED_CHECK_RUNS := $(addprefix routed-check-,$(SIGNOFF_NAMES))
EARLY_CHECK_RUNS  := $(addprefix early-check-,$(SIGNOFF_NAMES))

.PHONY: $(BENCH_CHECKS) $(ROUTED_CHECK_RUNS) $(EARLY_CHECK_RUNS)
bench-checks:
	$(MAKE) -k -j$(CHECK_JOBS) $(BENCH_CHECKS)

$(BENCH_CHECKS): bench-check-%:
	mkdir -p $(BUILD)/ci
	signoff run signoff/aplite_$*.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/$*-bench \
	  > $(BUILD)/ci/$*-bench.log 2>&1; status=$$?; cat $(BUILD)/ci/$*-bench.log; exit $$status

# The flow at full size to GDS: the slot first, its views, then the cluster
# and two rounds of its routed ECO, with the slack reports of the three
# modes. The second round repairs on the extraction of the first one's
# rerouted nets, which the first could only estimate.
flow-checks:
	$(MAKE) synth-slot
	$(MAKE) layout-slot
	$(MAKE) report-slot REPORT_MODE=func
	$(MAKE) report-slot REPORT_MODE=shift
	$(MAKE) report-slot REPORT_MODE=capture
	$(MAKE) views-slot
	$(MAKE) synth-cluster
	$(MAKE) layout-cluster
	$(MAKE) eco-cluster
	$(MAKE) eco-cluster
	$(MAKE) report-cluster REPORT_MODE=func
	$(MAKE) report-cluster REPORT_MODE=shift
	$(MAKE) report-cluster REPORT_MODE=capture

# The last netlist of each level is proved equal to its RTL by the make
# include in tools/ (targets equivalence-slot and equivalence-cluster).

# Sign-off's checks of the routed levels that CI can afford: constraints,
# macros, supplies, routing and slack. A miss fails unless signoff/pending
# lists it.
routed-checks:
	$(MAKE) -k -j$(CHECK_JOBS) $(ROUTED_CHECK_RUNS)

$(ROUTED_CHECK_RUNS): routed-check-%:
	mkdir -p $(BUILD)/ci
	signoff run signoff/aplite_$*.toml --only $(ROUTED_CHECKS) --out $(BUILD)/ci/$*-routed \
	  > $(BUILD)/ci/$*-routed.log 2>&1; status=$$?; cat $(BUILD)/ci/$*-routed.log; exit $$status

# Constraints and taps of each placed level
early-checks:
	$(MAKE) export-def-slot EXPORT_STAGE=3_place
	$(MAKE) export-def-cluster EXPORT_STAGE=3_place
	$(MAKE) -k -j$(CHECK_JOBS) $(EARLY_CHECK_RUNS)

# The level is the name less its grade
$(EARLY_CHECK_RUNS): early-check-%:
	mkdir -p $(BUILD)/ci
	signoff run signoff/aplite_$*.toml --early $($(firstword $(subst _, ,$*))_RESULTS)/3_place.def --out $(BUILD)/ci/$*-early \
	  > $(BUILD)/ci/$*-early.log 2>&1; status=$$?; cat $(BUILD)/ci/$*-early.log; exit $$status

# The project's own checks: floorplan and scan targets, scan shift through
# every chain, the four-state reset check, the north core reset in a
# two-cluster column, flat clock insertion and skew across both levels,
# utilization and the outline it gives, the spare cells of each level, the
# reset paths into the SRAMs' port B, the proof behind the multicycle paths,
# and each check against its bad inputs
own-checks:
	$(MAKE) check-negative
	$(MAKE) check-floorplan-slot
	$(MAKE) check-floorplan-cluster
	$(MAKE) check-scan-slot
	$(MAKE) check-scan-cluster
	$(MAKE) check-fourstate
	$(MAKE) check-pair-reset
	$(MAKE) check-negative-pair-reset
	$(MAKE) flat-clock
	$(MAKE) utilization-slot
	$(MAKE) utilization-cluster
	$(MAKE) utilization-outline
	$(MAKE) spares-slot
	$(MAKE) spares-cluster
	$(MAKE) check-reset-macros
	$(MAKE) check-negative-reset-macros
	$(MAKE) prove-read-select

# Both levels from the sources to GDS, then a whole sign-off run of each
# level in each grade, the slot first since the cluster's reads its verdict
# in the same grade, and beside them the project's own checks and the test
# top's own checks; the test top's sign-off runs last, one a grade, since
# their drc, lvs and levels read the cluster's whole run of that grade, and
# beside them the trial metal-only change of each level and its runs. Every
# part runs to its end; the run fails if any part failed. Each verdict is
# copied to runs/signoff with the commit.
.PHONY: signoff-levels signoff-extras $(addprefix signoff-grade-,$(GRADES))
signoff:
	$(MAKE) flow-checks
	$(MAKE) -k -j2 signoff-levels signoff-extras; parts=$$?; \
	  $(MAKE) -k -j2 --no-print-directory pair-verdicts-late-grades signoff-changes; late=$$?; \
	  test $$parts -eq 0 && test $$late -eq 0

# The grades side by side, each grade's levels in turn. The layout flow's own
# Makefile must run serially.
signoff-levels:
	$(MAKE) -k -j2 $(addprefix signoff-grade-,$(GRADES))

$(addprefix signoff-grade-,$(GRADES)): signoff-grade-%:
	$(MAKE) -j1 signoff-slot$(call grade_name,$*); slot=$$?; \
	  $(MAKE) -j1 signoff-cluster$(call grade_name,$*); cluster=$$?; \
	  test $$slot -eq 0 && test $$cluster -eq 0

signoff-extras:
	$(MAKE) -j1 -k own-checks pair-signoff-early

define signoff_rules

.PHONY: signoff-$(1)
signoff-$(1):
	mkdir -p $$(BUILD)/signoff $$(PROJECT_ROOT)/runs/signoff
	signoff run signoff/aplite_$(1).toml > $$(BUILD)/signoff/aplite_$(1).log 2>&1; status=$$$$?; \
	  { echo "# Whole sign-off run of aplite_$(1) (make signoff) at commit $$$$(git rev-parse --short HEAD)."; \
	    echo "# Copied from the run log, less the N/A line of the lock check, which had nothing to compare in this checkout."; \
	    grep -v '^N/A   lock ' $$(BUILD)/signoff/aplite_$(1).log \
	      | sed -e 's|$$(realpath $$(BUILD))|build|g' -e 's|$$(BUILD)|build|g'; } > $$(PROJECT_ROOT)/runs/signoff/aplite_$(1).txt; \
	  grep -E '^(FAIL|ERROR|OPEN|SIGNOFF)' $$(PROJECT_ROOT)/runs/signoff/aplite_$(1).txt; exit $$$$status

endef

$(foreach grade,$(GRADES),$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_rules,$(level)$(call grade_name,$(grade))))))

# The trial metal-only change of the slot on its released layout
# (scripts/metal_change.mk), the refusal of a list that resizes a cell, the
# scan checks of the changed netlist, one after the other, and the change's
# whole sign-off runs in both grades, two at a time. Under the parallel make
# of make signoff, the flow's report and GDS steps of a change once ran side
# by side and the GDS was never written. The cluster's trial list names cells
# of the release 1.5 layout (commit a98c341) and is kept in eco/ but not run.
CHANGE_LEVELS := slot
CHANGE_NAMES  := $(foreach grade,$(GRADES),$(foreach level,$(CHANGE_LEVELS),$(level)_change$(call grade_name,$(grade))))
$(foreach grade,$(GRADES),$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_rules,$(level)_change$(call grade_name,$(grade))))))

.PHONY: signoff-changes
signoff-changes:
	$(MAKE) -j1 -k $(foreach level,$(CHANGE_LEVELS),change-$(level) check-scan-change-$(level) check-negative-change-$(level)) \
	  change-refused-slot; stage=$$?; \
	  $(MAKE) -k -j2 $(addprefix signoff-,$(CHANGE_NAMES)); runs=$$?; \
	  test $$stage -eq 0 && test $$runs -eq 0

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

.PHONY: synth-$(1) floorplan-$(1) place-$(1) layout-$(1) cts-$(1) route-$(1) final-$(1) eco-$(1) report-$(1) picture-$(1)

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

# Routed ECO: the sign-off command extracts the final layout, the last
# misses are repaired on its parasitics, and the final stage is written
# again. The layout before the ECO is kept as 6_1_fill_routed.odb.
eco-$(1):
	mkdir -p $$(BUILD)/$(1)/eco
	-signoff run signoff/aplite_$(1)$$(call grade_name,$$(FLOW_GRADE)).toml --only slack,electrical --out $$(BUILD)/$(1)/eco/signoff \
	  > $$(BUILD)/$(1)/eco/signoff.log 2>&1
	test -f $$(BUILD)/$(1)/eco/signoff/parasitics/$$(ECO_CORNER_SLOW).spef && test -f $$(BUILD)/$(1)/eco/signoff/parasitics/$$(ECO_CORNER_FAST).spef \
	  || (tail -20 $$(BUILD)/$(1)/eco/signoff.log; echo "eco-$(1): no sign-off parasitics"; exit 1)
	cp $$($(1)_RESULTS)/6_1_fill.odb $$($(1)_RESULTS)/6_1_fill_routed.odb
	$$($(1)_FLOW) run RUN_SCRIPT=$$(PROJECT_ROOT)/flow/scripts/eco_routed.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SPEF_SLOW=$$(BUILD)/$(1)/eco/signoff/parasitics/$$(ECO_CORNER_SLOW).spef ECO_SPEF_FAST=$$(BUILD)/$(1)/eco/signoff/parasitics/$$(ECO_CORNER_FAST).spef > /dev/null
	test $$($(1)_RESULTS)/6_1_fill.odb -nt $$($(1)_RESULTS)/6_1_fill_routed.odb \
	  || (tail -20 $$(BUILD)/$(1)/logs/$$(PLATFORM)/$(1)/base/eco.log; echo "eco-$(1): no layout written"; exit 1)
	grep -A4 '^ECO ' $$(BUILD)/$(1)/logs/$$(PLATFORM)/$(1)/base/eco.log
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
	  PICTURE_FILE=$$(PROJECT_ROOT)/runs/pictures/$(1)_$$(or $$(PICTURE_NAME),placed).png > /dev/null
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ------------------------------------------------------------------------------
# Pictures of the routed levels
# ------------------------------------------------------------------------------
# Drawn from each level's final GDS with KLayout's Python module: macros,
# standard-cell density, supply stripes and pins in colours of their own.
PICTURE_PYTHON  ?= $(or $(PYTHON_EXE),python3)
PICTURE_DIR     ?= $(PROJECT_ROOT)/runs/pictures
ROUTED_PICTURES := $(addprefix routed-picture-,$(LEVELS))

.PHONY: pictures $(ROUTED_PICTURES)
pictures: $(ROUTED_PICTURES)

$(ROUTED_PICTURES): routed-picture-%:
	mkdir -p $(PICTURE_DIR)
	$(PICTURE_PYTHON) $(PROJECT_ROOT)/scripts/layout_picture.py \
	  --gds $($*_RESULTS)/6_final.gds --out $(PICTURE_DIR)/$*_routed.png

include $(PROJECT_ROOT)/tools/equivalence.mk

# ------------------------------------------------------------------------------
# Views of the hardened levels
# ------------------------------------------------------------------------------
# LEF and Liberty at three corners, one session each. The slot's come from its
# latest saved layout, the cluster's from its final layout only, since they
# are handed off.
SLOT_VIEWS          := $(BUILD)/slot/views
SLOT_VIEW_STAGES    := 3_6_place_repair_timing 4_cts 6_final
CLUSTER_VIEWS       := $(BUILD)/cluster/views
CLUSTER_VIEW_STAGES := 6_final

# $(call view_stage,LEVEL,STAGES): the last of the stages that was saved
view_stage = $(basename $(notdir $(lastword $(wildcard $(foreach stage,$(2),$($(1)_RESULTS)/$(stage).odb)))))

SLOT_VIEW_STAGE     ?= $(call view_stage,slot,$(SLOT_VIEW_STAGES))
CLUSTER_VIEW_STAGE  ?= $(call view_stage,cluster,$(CLUSTER_VIEW_STAGES))

# The cluster's abstract keeps the real shapes within 10 um of its outline,
# as the slot's does (its config.mk), so that a top's router reaches the
# edge pins. Its reset pins are bounded with the clock latency ignored at
# every level, and their functional arcs are written to match (see the
# views script).
CLUSTER_VIEW_ARGS := VIEW_EDGE_DETAIL=10 VIEW_RESETS="core_rst_n ring_rst_n"

# The views SDC is the stage's own less its set_driving_cell lines (see the
# views script). The cluster's flow mode holds test_mode at 0, as in func,
# so its views carry the functional arcs, in which core_rst_n and ring_rst_n
# reach only the reset synchronizers' clears. Its test-mode views
# (aplite_cluster_test_CORNER.lib) come from the same SDC with test_mode at
# 1, in which both reset pins reach every register through the reset roots;
# they serve shift and capture. The slot's flow leaves test_mode free, so its
# views keep the arcs of every mode for the cluster's sign-off.

# Sessions at each corner, as script, log name and view mode. The cluster
# also gets the mean clock arrival at its own registers, to which its port
# budgets count and which a top adds to the clock at its pin.
SLOT_VIEW_RUNS    := $(TOOLS_DIR)/write_views.tcl:views
CLUSTER_VIEW_RUNS := $(TOOLS_DIR)/write_views.tcl:views $(PROJECT_ROOT)/flow/scripts/view_insertion.tcl:insertion \
                     $(TOOLS_DIR)/write_views.tcl:views_test:test
CLUSTER_VIEW_TEST := 1
SLOT_VIEW_FILES    = aplite_slot.lef $(foreach corner,slow typ fast,aplite_slot_$(corner).lib)
CLUSTER_VIEW_FILES = aplite_cluster.lef $(foreach corner,slow typ fast,aplite_cluster_$(corner).lib \
                     aplite_cluster_test_$(corner).lib aplite_cluster_insertion_$(corner).txt)

# The flow's run target reports the status of its log copy, not that of the
# script, so each view must be found newer than the layout it comes from.
# $(call view_rules,LEVEL,NAME)
define view_rules

.PHONY: views-$(1)
views-$(1):
	test -n "$$($(2)_VIEW_STAGE)" || (echo "views-$(1): no saved $(1) layout"; exit 1)
	grep -v '^set_driving_cell' $$($(1)_RESULTS)/$$(patsubst 3_6_place_repair_timing,3_place,$$($(2)_VIEW_STAGE)).sdc \
	  > $$($(1)_RESULTS)/$$($(2)_VIEW_STAGE)_views.sdc
	$$(if $$($(2)_VIEW_TEST),sed 's/^set_case_analysis 0 \(.*test_mode.*\)$$$$/set_case_analysis 1 \1/' \
	  $$($(1)_RESULTS)/$$($(2)_VIEW_STAGE)_views.sdc > $$($(1)_RESULTS)/$$($(2)_VIEW_STAGE)_views_test.sdc)
	$$(if $$($(2)_VIEW_TEST),test "$$$$(grep -c '^set_case_analysis 0 .*test_mode' $$($(1)_RESULTS)/$$($(2)_VIEW_STAGE)_views.sdc)" = 1 \
	  && grep -q '^set_case_analysis 1 .*test_mode' $$($(1)_RESULTS)/$$($(2)_VIEW_STAGE)_views_test.sdc \
	  || { echo "views-$(1): the views SDC does not hold test_mode at 0 once"; exit 1; })
	$$(foreach corner,slow typ fast,$$(foreach run,$$($(2)_VIEW_RUNS),$$($(1)_FLOW) run CORNERS=$$(corner) $$($(2)_VIEW_ARGS) \
	  RUN_SCRIPT=$$(word 1,$$(subst :, ,$$(run))) RUN_LOG_NAME_STEM=$$(word 2,$$(subst :, ,$$(run)))_$$(corner) \
	  VIEW_MODE=$$(word 3,$$(subst :, ,$$(run))) VIEW_STAGE=$$($(2)_VIEW_STAGE) VIEW_DIR=$$($(2)_VIEWS) > /dev/null;))
	for view in $$($(2)_VIEW_FILES); do \
	  test $$($(2)_VIEWS)/$$$$view -nt $$($(1)_RESULTS)/$$($(2)_VIEW_STAGE).odb \
	    || { echo "views-$(1): $$$$view was not written from $$($(2)_VIEW_STAGE)"; exit 1; }; \
	done
	ls -l $$($(2)_VIEWS)

endef

$(eval $(call view_rules,slot,SLOT))
$(eval $(call view_rules,cluster,CLUSTER))

include $(PROJECT_ROOT)/scripts/checks.mk
include $(PROJECT_ROOT)/scripts/reset_checks.mk
include $(PROJECT_ROOT)/scripts/spare_checks.mk
include $(PROJECT_ROOT)/scripts/metal_change.mk
include $(PROJECT_ROOT)/scripts/pair_reset.mk
include $(PROJECT_ROOT)/scripts/bench_checks.mk
include $(PROJECT_ROOT)/scripts/formal.mk
include $(PROJECT_ROOT)/scripts/pair.mk
