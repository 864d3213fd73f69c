# ------------------------------------------------------------------------------
# checks.mk : the project's own floorplan, scan and reset checks
# ------------------------------------------------------------------------------
# Included by the top Makefile after its level rules, whose results folders,
# settings files and DEF export it uses.

include $(PROJECT_ROOT)/tools/checks.mk

CHECKS           := $(BUILD)/checks
CHECK_STAGE      ?= 3_place
SLOT_CHECK_STAGE ?= $(or $(SLOT_VIEW_STAGE),$(CHECK_STAGE))
PENDING          := $(PROJECT_ROOT)/signoff/pending
# Unused spare flops stay off the chains (flow/spare_cells.mk)
CHECK_SPARE_PREFIX := $(shell sed -n 's/^export SPARE_PREFIX *= *//p' $(PROJECT_ROOT)/flow/spare_cells.mk)

SETTING_NAMES := DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS DIE_AREA CORE_AREA \
                 PARTITION_MASTERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACE_HALO \
                 SCAN_FLOP SCAN_CHAINS

# Kit models: the SRAM's functional view and the standard cells
KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS    := $(call check_define,FUNCTIONAL) \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_CELLS     := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CLUSTER_RTL   := $(addprefix $(PROJECT_ROOT)/,$(shell cat $(PROJECT_ROOT)/rtl/files_cluster.f))

# Netlists for the four-state run, for example both synthesized levels:
#   make check-fourstate FOURSTATE_NETLISTS="build/cluster/synth/aplite_cluster.v build/slot/synth/aplite_slot.v"
FOURSTATE_NETLISTS ?=

# $(call write_filelist,FILE,SOURCES)
write_filelist = printf '%s\n' $(KIT_MODELS) '$(call check_library,$(KIT_CELLS))' $(2) > $(1)

# The flow's own values of the settings that the checks read
# $(call write_settings,LEVEL)
write_settings = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$($(1)_CONFIG) \
                 $(addprefix print-,$(SETTING_NAMES)) > $(CHECKS)/$(1)/settings.txt

# A stage's DEF, written again from its database when it is missing or older
# $(call fresh_def,LEVEL,STAGE)
fresh_def = test -f $($(1)_RESULTS)/$(2).odb -o -f $($(1)_RESULTS)/$(2).def \
              || (echo "no $(1) layout at stage $(2)"; exit 1); \
            if [ -f $($(1)_RESULTS)/$(2).odb ] && [ ! $($(1)_RESULTS)/$(2).def -nt $($(1)_RESULTS)/$(2).odb ]; \
              then $(MAKE) --no-print-directory export-def-$(1) EXPORT_STAGE=$(2); fi

.PHONY: checks check-fourstate check-negative check-negative-utilization check-negative-floorplan check-negative-scan \
        check-negative-fourstate check-negative-flat-clock

checks: check-negative check-fourstate check-floorplan-slot check-floorplan-cluster \
        check-scan-slot check-scan-cluster

# ------------------------------------------------------------------------------
# Floorplan, utilization and scan of each level
# ------------------------------------------------------------------------------
define check_rules

.PHONY: check-floorplan-$(1) check-scan-$(1) check-settings-$(1) scan-data-$(1)

check-settings-$(1):
	mkdir -p $(CHECKS)/$(1)
	$(call write_settings,$(1))

check-floorplan-$(1): check-settings-$(1)
	$(call fresh_def,$(1),$(CHECK_STAGE))
	python3 scripts/check_floorplan.py --level $(1) --def $($(1)_RESULTS)/$(CHECK_STAGE).def \
	  --settings $(CHECKS)/$(1)/settings.txt --pending $(PENDING) \
	  --chains-out $(CHECKS)/$(1)/$(CHECK_STAGE)_chains.tsv > $(CHECKS)/$(1)/$(CHECK_STAGE)_floorplan.txt; \
	  status=$$$$?; cat $(CHECKS)/$(1)/$(CHECK_STAGE)_floorplan.txt; exit $$$$status

scan-data-$(1): scan-data-$(1)-$(CHECK_STAGE)

endef

# Chains from the floorplan check, whose other items do not matter here, and
# the netlist of one saved stage
# $(call scan_data_rules,LEVEL,STAGE)
define scan_data_rules

.PHONY: scan-data-$(1)-$(2)

scan-data-$(1)-$(2): check-settings-$(1)
	$(call fresh_def,$(1),$(2))
	rm -f $(CHECKS)/$(1)/$(2)_chains.tsv
	-python3 scripts/check_floorplan.py --level $(1) --def $($(1)_RESULTS)/$(2).def \
	  --settings $(CHECKS)/$(1)/settings.txt --spare-prefix $(CHECK_SPARE_PREFIX) \
	  --chains-out $(CHECKS)/$(1)/$(2)_chains.tsv > $(CHECKS)/$(1)/$(2)_scan_trace.txt
	test -s $(CHECKS)/$(1)/$(2)_chains.tsv || (cat $(CHECKS)/$(1)/$(2)_scan_trace.txt; exit 1)
	CHECK_LAYOUT=$($(1)_RESULTS)/$(2).odb CHECK_NETLIST=$(CHECKS)/$(1)/$(2).v \
	  $(call run_layout,scripts/write_netlist.tcl,$(CHECKS)/$(1)/$(2)_netlist.log)

endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,3_place 3_6_place_repair_timing 4_cts 5_route 6_final, \
  $(eval $(call scan_data_rules,$(level),$(stage)))))

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# test_mode = 1 and scan_en = 1 from a reset through the raw pin; random bits
# through every chain, compared at scan_out after the chain's length.
SLOT_SCAN    := $(CHECKS)/slot/$(CHECK_STAGE)
CLUSTER_SCAN := $(CHECKS)/cluster/$(CHECK_STAGE)

check-scan-slot: scan-data-slot
	python3 scripts/scan_lengths.py --chains $(SLOT_SCAN)_chains.tsv > $(SLOT_SCAN)_lengths.txt
	$(call write_filelist,$(SLOT_SCAN)_scan.f,$(SLOT_SCAN).v scripts/scan_shift_tb.sv)
	$(call check_simulate,$(SLOT_SCAN)_scan.f,scan_shift_tb,$$(cat $(SLOT_SCAN)_lengths.txt),$(SLOT_SCAN)_scan.log); \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR|scan shift)' $(SLOT_SCAN)_scan.log; \
	  test $$status -eq 0 && grep -q '^scan shift: 4 chains passed' $(SLOT_SCAN)_scan.log

# The slots run as the netlist of the stage whose views the cluster was built from
check-scan-cluster: scan-data-cluster scan-data-slot-$(SLOT_CHECK_STAGE)
	python3 scripts/scan_lengths.py --chains $(CLUSTER_SCAN)_chains.tsv \
	  --slot-chains $(CHECKS)/slot/$(SLOT_CHECK_STAGE)_chains.tsv > $(CLUSTER_SCAN)_lengths.txt
	$(call write_filelist,$(CLUSTER_SCAN)_scan.f,$(call check_define,SCAN_CLUSTER) $(CLUSTER_SCAN).v \
	  $(CHECKS)/slot/$(SLOT_CHECK_STAGE).v scripts/scan_shift_tb.sv)
	$(call check_simulate,$(CLUSTER_SCAN)_scan.f,scan_shift_tb,$$(cat $(CLUSTER_SCAN)_lengths.txt),$(CLUSTER_SCAN)_scan.log); \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR|scan shift)' $(CLUSTER_SCAN)_scan.log; \
	  test $$status -eq 0 && grep -q '^scan shift: 21 chains passed' $(CLUSTER_SCAN)_scan.log

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------
# Both resets at their minimum length from an unknown start, on the RTL and on
# the netlists when given.
FOURSTATE := $(CHECKS)/fourstate

# $(call fourstate_run,NAME,SOURCES)
define fourstate_run
	$(call write_filelist,$(FOURSTATE)/$(1).f,$(2) scripts/fourstate_tb.sv)
	$(call check_simulate,$(FOURSTATE)/$(1).f,fourstate_tb,,$(FOURSTATE)/$(1).log); \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR|resets)' $(FOURSTATE)/$(1).log; \
	  test $$status -eq 0 && grep -q '^PASS control outputs known' $(FOURSTATE)/$(1).log
endef

check-fourstate:
	mkdir -p $(FOURSTATE)
	$(call fourstate_run,rtl,$(CLUSTER_RTL))
	$(if $(FOURSTATE_NETLISTS),$(call fourstate_run,netlist,$(FOURSTATE_NETLISTS)))

# ------------------------------------------------------------------------------
# Utilization of placed and routed layouts
# ------------------------------------------------------------------------------
# STAGE names the saved stage, for example 3_place or 6_final, and is the
# latest one of each level when not given. The flow's DEF of the stage is read
# where it is newer than the database, else one written here.
UTILIZATION               := $(BUILD)/checks2/utilization
UTILIZATION_SETTING_NAMES := DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS CORE_AREA PARTITION_MASTERS

# The saved stage of a level written last, so that a stage left over from an
# earlier run is never taken: $(call newest_stage,LEVEL,STAGES)
stage_layouts = $(wildcard $(foreach stage,$(2),$($(1)_RESULTS)/$(stage).odb))
newest_stage  = $(basename $(notdir $(firstword $(if $(call stage_layouts,$(1),$(2)),$(shell ls -t $(call stage_layouts,$(1),$(2)))))))
SAVED_STAGES := 3_place 3_6_place_repair_timing 4_cts 5_route 6_final

utilization_stage = $(or $(STAGE),$(call newest_stage,$(1),$(SAVED_STAGES)))

# $(call utilization_measure,LEVEL): figures in UTILIZATION/LEVEL/STAGE_utilization.txt,
# exit 1 above the target and 2 on an input that cannot be read
define utilization_measure
	test -n "$(call utilization_stage,$(1))" || (echo "no saved $(1) layout"; exit 2)
	mkdir -p $(UTILIZATION)/$(1)
	rm -f $(UTILIZATION)/$(1)/$(call utilization_stage,$(1))_utilization.txt
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$($(1)_CONFIG) \
	  WORK_HOME=$(UTILIZATION)/$(1) $(addprefix print-,$(UTILIZATION_SETTING_NAMES)) > $(UTILIZATION)/$(1)/settings.txt
	stage=$(call utilization_stage,$(1)); \
	  layout=$($(1)_RESULTS)/$$$$stage.odb; \
	  def=$($(1)_RESULTS)/$$$$stage.def; \
	  if [ -f $$$$layout ] && [ ! $$$$def -nt $$$$layout ]; then \
	    def=$(UTILIZATION)/$(1)/$$$$stage.def; \
	    if [ ! $$$$def -nt $$$$layout ]; then \
	      UTILIZATION_LAYOUT=$$$$layout UTILIZATION_DEF=$$$$def \
	      $(call run_layout,scripts/utilization_def.tcl,$(UTILIZATION)/$(1)/$$$$stage.def.log) \
	      || (tail -5 $(UTILIZATION)/$(1)/$$$$stage.def.log; exit 2); \
	    fi; \
	  fi; \
	  python3 scripts/utilization.py --level $(1) --def $$$$def --settings $(UTILIZATION)/$(1)/settings.txt --pending $(PENDING) \
	    --out $(UTILIZATION)/$(1)/$$$${stage}_utilization.txt
endef

define utilization_rules

.PHONY: utilization-$(1)
utilization-$(1):
$(call utilization_measure,$(1))

endef

$(foreach level,$(LEVELS),$(eval $(call utilization_rules,$(level))))

# Outline at the targets from the measured areas of both levels. A level over
# its target still gives its figures here.
.PHONY: utilization-outline
utilization-outline:
	-$(MAKE) --no-print-directory utilization-slot
	-$(MAKE) --no-print-directory utilization-cluster
	python3 scripts/utilization_outline.py \
	  --slot $(UTILIZATION)/slot/$(call utilization_stage,slot)_utilization.txt \
	  --cluster $(UTILIZATION)/cluster/$(call utilization_stage,cluster)_utilization.txt

# ------------------------------------------------------------------------------
# Flat core clock across both levels
# ------------------------------------------------------------------------------
# The cluster netlist with the slot netlist under each slot instance, each
# level with its own parasitics, at one corner a session. By default each level
# is read at its latest saved stage, which must have a clock tree, for example
#   make flat-clock-slow cluster_CLOCK_STAGE=4_cts
FLAT_CLOCK                 := $(BUILD)/checks2/flat_clock
FLAT_CLOCK_NAME            ?= core_clk
FLAT_CLOCK_INSERTION_LIMIT ?= 4.6
FLAT_CLOCK_SKEW_LIMIT      ?= 0.7
FLAT_CLOCK_SETTING_NAMES   := DESIGN_NAME SLOW_LIB_FILES FAST_LIB_FILES PARTITION_MASTERS \
                              SRAM_MASTER RCX_RULES PLATFORM_DIR SDC_FILE

slot_CLOCK_STAGE    ?= $(call newest_stage,slot,$(SAVED_STAGES))
cluster_CLOCK_STAGE ?= $(call newest_stage,cluster,$(SAVED_STAGES))

# $(call flat_clock_env,SETTINGS,NETLISTS,TOP_SPEF,PARTITION_SPEF,STAGES,CORNER,REPORT)
flat_clock_env = FLAT_CLOCK_STEP=measure FLAT_CLOCK_SETTINGS=$(1) FLAT_CLOCK_NETLISTS="$(2)" \
                 FLAT_CLOCK_TOP_SPEF=$(3) FLAT_CLOCK_PARTITION_SPEF=$(4) FLAT_CLOCK_STAGES="$(5)" \
                 FLAT_CLOCK_CORNER=$(6) FLAT_CLOCK_REPORT=$(7) FLAT_CLOCK_NAME=$(FLAT_CLOCK_NAME) \
                 FLAT_CLOCK_INSERTION_LIMIT=$(FLAT_CLOCK_INSERTION_LIMIT) \
                 FLAT_CLOCK_SKEW_LIMIT=$(FLAT_CLOCK_SKEW_LIMIT) FLAT_CLOCK_SPARE_PREFIX=$(CHECK_SPARE_PREFIX)

# The netlist of a level's stage, and its parasitics: the flow's own SPEF
# where it is newer than the layout, else one written here, in a copy whose
# bracketed net names are escaped as the netlist reads them (without it the
# slots' four scan output nets had no parasitics). spef.txt names the file
# that the measurement reads.
define flat_clock_level_rules

.PHONY: flat-clock-level-$(1)
flat-clock-level-$(1):
	case "$$($(1)_CLOCK_STAGE)" in 4_cts|5_route|6_final) ;; \
	  *) echo "no $(1) layout with a clock tree, the latest is '$$($(1)_CLOCK_STAGE)'"; exit 1 ;; esac
	mkdir -p $(FLAT_CLOCK)/$(1)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$($(1)_CONFIG) \
	  WORK_HOME=$(FLAT_CLOCK)/$(1) $(addprefix print-,$(FLAT_CLOCK_SETTING_NAMES)) > $(FLAT_CLOCK)/$(1)/settings.txt
	layout=$($(1)_RESULTS)/$$($(1)_CLOCK_STAGE).odb; \
	  netlist=$(FLAT_CLOCK)/$(1)/$$($(1)_CLOCK_STAGE).v; \
	  spef=$($(1)_RESULTS)/$$($(1)_CLOCK_STAGE).spef; \
	  written=; \
	  if [ ! -f $$$$spef ] || [ $$$$layout -nt $$$$spef ]; then spef=$(FLAT_CLOCK)/$(1)/$$($(1)_CLOCK_STAGE).spef; written=$$$$spef; fi; \
	  if [ $$$$layout -nt $$$$netlist ] || [ -n "$$$$written" -a $$$$layout -nt "$$$$written" ]; then \
	    FLAT_CLOCK_STEP=level FLAT_CLOCK_SETTINGS=$(FLAT_CLOCK)/$(1)/settings.txt FLAT_CLOCK_LAYOUT=$$$$layout \
	    FLAT_CLOCK_NETLIST=$$$$netlist FLAT_CLOCK_SPEF=$$$$written \
	    $(call run_layout,scripts/flat_clock.tcl,$(FLAT_CLOCK)/$(1)/$$($(1)_CLOCK_STAGE)_level.log) \
	    || (tail -5 $(FLAT_CLOCK)/$(1)/$$($(1)_CLOCK_STAGE)_level.log; exit 1); \
	  fi; \
	  python3 scripts/pair_spef_names.py --spef $$$$spef --out $(FLAT_CLOCK)/$(1)/names.spef \
	    > $(FLAT_CLOCK)/$(1)/names.log || { cat $(FLAT_CLOCK)/$(1)/names.log; exit 1; }; \
	  echo $(FLAT_CLOCK)/$(1)/names.spef > $(FLAT_CLOCK)/$(1)/spef.txt

endef

$(foreach level,$(LEVELS),$(eval $(call flat_clock_level_rules,$(level))))

FLAT_CLOCK_NETLISTS = $(FLAT_CLOCK)/slot/$(slot_CLOCK_STAGE).v $(FLAT_CLOCK)/cluster/$(cluster_CLOCK_STAGE).v
FLAT_CLOCK_STAGES   = cluster $(cluster_CLOCK_STAGE) slot $(slot_CLOCK_STAGE)

# $(call flat_clock_report,LOG,REPORT): the errors, and the report when there is one
flat_clock_report = status=$$?; grep -E '^(ERROR|Error)' $(1); test -f $(2) && cat $(2); exit $$status

.PHONY: flat-clock flat-clock-slow flat-clock-fast
flat-clock: flat-clock-slow flat-clock-fast

flat-clock-slow flat-clock-fast: flat-clock-%: flat-clock-level-slot flat-clock-level-cluster
	rm -f $(FLAT_CLOCK)/$*.txt
	$(call flat_clock_env,$(FLAT_CLOCK)/cluster/settings.txt,$(FLAT_CLOCK_NETLISTS),$$(cat $(FLAT_CLOCK)/cluster/spef.txt),$$(cat $(FLAT_CLOCK)/slot/spef.txt),$(FLAT_CLOCK_STAGES),$*,$(FLAT_CLOCK)/$*.txt) \
	  $(call run_layout,scripts/flat_clock.tcl,$(FLAT_CLOCK)/$*.log); \
	  $(call flat_clock_report,$(FLAT_CLOCK)/$*.log,$(FLAT_CLOCK)/$*.txt)

# ------------------------------------------------------------------------------
# Negative tests: each check must fail on a bad input
# ------------------------------------------------------------------------------
NEGATIVE      := $(CHECKS)/negative
SMALL_LENGTHS := +length0=4 +length1=3 +length2=2 +length3=2 +invert3=1

check-negative: check-negative-utilization check-negative-floorplan check-negative-scan check-negative-fourstate \
                check-negative-flat-clock check-negative-pair check-negative-grades \
                check-negative-power

# The path family listing and the hand-off manifest on small inputs: the
# good ones pass; a slack row that does not parse, a missing corner, a
# constraints file without a grade and a grade without constraints fail.
GRADE_CASES    := tests/cases/checks/grades
NEGATIVE_GRADE := $(NEGATIVE)/grades
families_small  = python3 scripts/path_families.py $(1) --modes func --corners slow_1p08V_125C

.PHONY: check-negative-grades
check-negative-grades:
	rm -rf $(NEGATIVE_GRADE)
	mkdir -p $(NEGATIVE_GRADE)
	$(call families_small,$(GRADE_CASES)/run) > $(NEGATIVE_GRADE)/families.txt
	grep -q '^  setup             2     -0.009  s2_immediate\[\*\] -> w_data\[\*\]' $(NEGATIVE_GRADE)/families.txt
	! grep -q 'u_slot' $(NEGATIVE_GRADE)/families.txt
	cp -r $(GRADE_CASES)/run $(NEGATIVE_GRADE)/unparsed
	sed -i 's/\t0.002376\t/\tnone\t/' $(NEGATIVE_GRADE)/unparsed/timing/func/slow_1p08V_125C/sta.tsv
	! $(call families_small,$(NEGATIVE_GRADE)/unparsed) > $(NEGATIVE_GRADE)/unparsed.log 2>&1
	grep -q '^ERROR path families: .* slack is not a number: none' $(NEGATIVE_GRADE)/unparsed.log
	! python3 scripts/path_families.py $(GRADE_CASES)/run --modes func > $(NEGATIVE_GRADE)/corner.log 2>&1
	grep -q '^ERROR path families: .*fast_1p32V_m40C/sta.tsv: missing' $(NEGATIVE_GRADE)/corner.log
	mkdir -p $(NEGATIVE_GRADE)/handoff
	touch $(NEGATIVE_GRADE)/handoff/aplite_cluster.lef $(NEGATIVE_GRADE)/handoff/aplite_cluster_150_func.sdc \
	  $(NEGATIVE_GRADE)/handoff/aplite_cluster_166_func.sdc
	python3 scripts/handoff_manifest.py --folder $(NEGATIVE_GRADE)/handoff --grades 150:6.666 166:6.0 \
	  --out $(NEGATIVE_GRADE)/manifest.txt
	grep -q ' 166   6.0    aplite_cluster_166_func.sdc$$' $(NEGATIVE_GRADE)/manifest.txt
	grep -q ' both  -      aplite_cluster.lef$$' $(NEGATIVE_GRADE)/manifest.txt
	! python3 scripts/handoff_manifest.py --folder $(NEGATIVE_GRADE)/handoff --grades 150:6.666 \
	  --out $(NEGATIVE_GRADE)/manifest_grade.txt > $(NEGATIVE_GRADE)/manifest_grade.log 2>&1
	grep -q 'is for grade 166, not one of' $(NEGATIVE_GRADE)/manifest_grade.log
	! python3 scripts/handoff_manifest.py --folder $(NEGATIVE_GRADE)/handoff --grades 150:6.666 166:6.0 180:5.5 \
	  --out $(NEGATIVE_GRADE)/manifest_missing.txt > $(NEGATIVE_GRADE)/manifest_missing.log 2>&1
	grep -q 'no constraints for grade 180' $(NEGATIVE_GRADE)/manifest_missing.log
	touch $(NEGATIVE_GRADE)/handoff/aplite_cluster_func.sdc
	! python3 scripts/handoff_manifest.py --folder $(NEGATIVE_GRADE)/handoff --grades 150:6.666 166:6.0 \
	  --out $(NEGATIVE_GRADE)/manifest_unnamed.txt > $(NEGATIVE_GRADE)/manifest_unnamed.log 2>&1
	grep -q 'aplite_cluster_func.sdc names no grade' $(NEGATIVE_GRADE)/manifest_unnamed.log
	@echo "negative grade cases: 5 bad inputs failed and 2 good ones passed, as expected"

# The power breakdown on a three-cell run: the good one adds up; a missing
# power row, an activity line that does not parse, an unknown cell and groups
# that miss the run's figure fail.
POWER_CASES    := tests/cases/checks/power/run
NEGATIVE_POWER := $(NEGATIVE)/power
KIT_TYP_LIB    := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
power_case      = rm -rf $(NEGATIVE_POWER)/$(1) && cp -r $(POWER_CASES) $(NEGATIVE_POWER)/$(1) \
                  && sed -i 's|KIT_LIB|$(KIT_TYP_LIB)|' $(NEGATIVE_POWER)/$(1)/power/power.tcl
breakdown_small = python3 scripts/power_breakdown.py $(NEGATIVE_POWER)/$(1) > $(NEGATIVE_POWER)/$(1).log 2>&1

.PHONY: check-negative-power
check-negative-power:
	rm -rf $(NEGATIVE_POWER)
	mkdir -p $(NEGATIVE_POWER)
	$(call power_case,good)
	$(call breakdown_small,good)
	grep -q '^register clock pins  *0.000  *0.001' $(NEGATIVE_POWER)/good.log
	grep -q '^level total (mW)  *0.035' $(NEGATIVE_POWER)/good.log
	$(call power_case,row)
	sed -i '/^_1_/d' $(NEGATIVE_POWER)/row/power/instances.tsv
	! $(call breakdown_small,row)
	grep -q 'netlist instances have no power row' $(NEGATIVE_POWER)/row.log
	$(call power_case,activity)
	sed -i 's/(_1_.Y)" {1.5e+07 0.5}/(_1_.Y)" {fast}/' $(NEGATIVE_POWER)/activity/activity/activity.tcl
	! $(call breakdown_small,activity)
	grep -q 'activity line does not parse' $(NEGATIVE_POWER)/activity.log
	$(call power_case,cell)
	sed -i 's/sg13g2_nand2_1/sg13g2_nand9_1/' $(NEGATIVE_POWER)/cell/layout/final.v
	! $(call breakdown_small,cell)
	grep -q 'cell sg13g2_nand9_1 of _1_ is in no Liberty file' $(NEGATIVE_POWER)/cell.log
	$(call power_case,total)
	sed -i 's/"internal_power_mw": 0.0141/"internal_power_mw": 0.0241/' $(NEGATIVE_POWER)/total/report.json
	! $(call breakdown_small,total)
	grep -q 'groups add to 0.035 mW, the run gives 0.045 mW' $(NEGATIVE_POWER)/total.log
	@echo "negative power cases: 4 bad inputs failed and 1 good one passed, as expected"

# A row of the open items under a utilization that passes must fail
check-negative-utilization:
	mkdir -p $(NEGATIVE)/utilization
	printf 'utilization-slot  a stale row\n' > $(NEGATIVE)/utilization/pending
	! python3 scripts/utilization.py --level slot --def tests/cases/checks/slot_small.def \
	  --settings tests/cases/checks/slot_small.settings --pending $(NEGATIVE)/utilization/pending \
	  > $(NEGATIVE)/utilization/stale.txt
	grep '^FAIL pending  *utilization-slot no longer fails' $(NEGATIVE)/utilization/stale.txt

check-negative-floorplan:
	python3 scripts/negative_checks.py --cases tests/cases/checks/floorplan_cases.txt --work $(NEGATIVE)

# The small slot passes. Without the test-mode choice at its reset root, and
# with a chain length one too long, it must fail.
check-negative-scan:
	mkdir -p $(NEGATIVE)
	$(call write_filelist,$(NEGATIVE)/scan_good.f,tests/cases/checks/scan_slot_small.v scripts/scan_shift_tb.sv)
	$(call check_simulate,$(NEGATIVE)/scan_good.f,scan_shift_tb,$(SMALL_LENGTHS),$(NEGATIVE)/scan_good.log)
	grep -q '^scan shift: 4 chains passed' $(NEGATIVE)/scan_good.log
	sed 's/\.S(test_mode)/.S(zero)/' tests/cases/checks/scan_slot_small.v > $(NEGATIVE)/scan_no_bypass.v
	grep -q '\.S(zero)' $(NEGATIVE)/scan_no_bypass.v
	$(call write_filelist,$(NEGATIVE)/scan_no_bypass.f,$(NEGATIVE)/scan_no_bypass.v scripts/scan_shift_tb.sv)
	! $(call check_simulate,$(NEGATIVE)/scan_no_bypass.f,scan_shift_tb,$(SMALL_LENGTHS),$(NEGATIVE)/scan_no_bypass.log)
	grep '^FAIL chain 0' $(NEGATIVE)/scan_no_bypass.log
	! $(call check_simulate,$(NEGATIVE)/scan_good.f,scan_shift_tb,$(subst length1=3,length1=4,$(SMALL_LENGTHS)),$(NEGATIVE)/scan_length.log)
	grep '^FAIL chain 1' $(NEGATIVE)/scan_length.log
	@echo "negative scan cases: 3 passed, 0 failed"

# A stand-in cluster whose op_ready register has no reset must fail
check-negative-fourstate:
	mkdir -p $(NEGATIVE)
	$(call write_filelist,$(NEGATIVE)/fourstate.f,tests/cases/checks/fourstate_unreset.sv scripts/fourstate_tb.sv)
	! $(call check_simulate,$(NEGATIVE)/fourstate.f,fourstate_tb,,$(NEGATIVE)/fourstate.log)
	grep -m 1 '^FAIL op_ready is x' $(NEGATIVE)/fourstate.log
	@echo "negative four-state cases: 1 passed, 0 failed"

# The small cluster passes. Limits under its figures must fail, and so must a
# missing slot SPEF, a cluster SPEF without the clock net, the slot left as a
# box and SRAM clock pins left open.
SMALL_CLOCK    := tests/cases/checks/flat_clock
NEGATIVE_CLOCK := $(BUILD)/checks2/negative

# $(call small_clock,CASE,NETLISTS,TOP_SPEF,PARTITION_SPEF,LIMITS)
small_clock = $(call flat_clock_env,$(SMALL_CLOCK)_small.settings,$(2),$(3),$(4),small,slow,$(NEGATIVE_CLOCK)/$(1).txt) \
              $(5) $(call run_layout,scripts/flat_clock.tcl,$(NEGATIVE_CLOCK)/$(1).log)
SMALL_NETLISTS := $(SMALL_CLOCK)_slot.v $(SMALL_CLOCK)_cluster.v

check-negative-flat-clock:
	mkdir -p $(NEGATIVE_CLOCK)
	$(call small_clock,good,$(SMALL_NETLISTS),$(SMALL_CLOCK)_cluster.spef,$(SMALL_CLOCK)_slot.spef,)
	grep -q '^PASS skew' $(NEGATIVE_CLOCK)/good.txt
	! $(call small_clock,skew,$(SMALL_NETLISTS),$(SMALL_CLOCK)_cluster.spef,$(SMALL_CLOCK)_slot.spef,FLAT_CLOCK_SKEW_LIMIT=0.2)
	grep '^FAIL skew' $(NEGATIVE_CLOCK)/skew.txt
	! $(call small_clock,insertion,$(SMALL_NETLISTS),$(SMALL_CLOCK)_cluster.spef,$(SMALL_CLOCK)_slot.spef,FLAT_CLOCK_INSERTION_LIMIT=0.4)
	grep '^FAIL insertion' $(NEGATIVE_CLOCK)/insertion.txt
	! $(call small_clock,no_spef,$(SMALL_NETLISTS),$(SMALL_CLOCK)_cluster.spef,$(NEGATIVE_CLOCK)/missing.spef,)
	grep '^ERROR flat clock: cannot read' $(NEGATIVE_CLOCK)/no_spef.log
	awk '/^\*D_NET clock_root/ { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(SMALL_CLOCK)_cluster.spef > $(NEGATIVE_CLOCK)/clockless.spef
	! grep -q 'D_NET clock_root' $(NEGATIVE_CLOCK)/clockless.spef
	! $(call small_clock,clockless,$(SMALL_NETLISTS),$(NEGATIVE_CLOCK)/clockless.spef,$(SMALL_CLOCK)_slot.spef,)
	grep '^ERROR flat clock: .* lack parasitics' $(NEGATIVE_CLOCK)/clockless.log
	! $(call small_clock,slot_box,$(SMALL_CLOCK)_cluster.v,$(SMALL_CLOCK)_cluster.spef,$(SMALL_CLOCK)_slot.spef,)
	grep '^ERROR flat clock: .* linked as a leaf cell' $(NEGATIVE_CLOCK)/slot_box.log
	sed 's/\.A_CLK(clock_sram), \.B_CLK(clock_sram), //' $(SMALL_CLOCK)_cluster.v > $(NEGATIVE_CLOCK)/sram_open.v
	! grep -q A_CLK $(NEGATIVE_CLOCK)/sram_open.v
	! $(call small_clock,sram_open,$(SMALL_CLOCK)_slot.v $(NEGATIVE_CLOCK)/sram_open.v,$(SMALL_CLOCK)_cluster.spef,$(SMALL_CLOCK)_slot.spef,)
	grep '^ERROR flat clock: .* has no clock pin' $(NEGATIVE_CLOCK)/sram_open.log
	@echo "negative flat clock cases: 7 passed, 0 failed"
