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

# The latest saved stage of a level, for utilization on routed layouts
latest_stage = $(basename $(notdir $(lastword $(wildcard $(foreach stage,3_place 3_6_place_repair_timing 4_cts 5_route 6_final,$($(1)_RESULTS)/$(stage).odb $($(1)_RESULTS)/$(stage).def)))))

.PHONY: checks check-fourstate check-negative check-negative-floorplan check-negative-scan \
        check-negative-fourstate

checks: check-negative check-fourstate check-floorplan-slot check-floorplan-cluster \
        check-scan-slot check-scan-cluster

# ------------------------------------------------------------------------------
# Floorplan, utilization and scan of each level
# ------------------------------------------------------------------------------
define check_rules

.PHONY: check-floorplan-$(1) utilization-$(1) check-scan-$(1) check-settings-$(1) scan-data-$(1)

check-settings-$(1):
	mkdir -p $(CHECKS)/$(1)
	$(call write_settings,$(1))

check-floorplan-$(1): check-settings-$(1)
	$(call fresh_def,$(1),$(CHECK_STAGE))
	python3 scripts/check_floorplan.py --level $(1) --def $($(1)_RESULTS)/$(CHECK_STAGE).def \
	  --settings $(CHECKS)/$(1)/settings.txt --pending $(PENDING) \
	  --chains-out $(CHECKS)/$(1)/$(CHECK_STAGE)_chains.tsv > $(CHECKS)/$(1)/$(CHECK_STAGE)_floorplan.txt; \
	  status=$$$$?; cat $(CHECKS)/$(1)/$(CHECK_STAGE)_floorplan.txt; exit $$$$status

utilization-$(1): check-settings-$(1)
	test -n "$$(call latest_stage,$(1))" || (echo "no saved $(1) layout"; exit 1)
	$$(call fresh_def,$(1),$$(call latest_stage,$(1)))
	python3 scripts/utilization.py --level $(1) --def $($(1)_RESULTS)/$$(call latest_stage,$(1)).def \
	  --settings $(CHECKS)/$(1)/settings.txt --out $(CHECKS)/$(1)/$$(call latest_stage,$(1))_utilization.txt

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
	  --settings $(CHECKS)/$(1)/settings.txt \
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
# Negative tests: each check must fail on a bad input
# ------------------------------------------------------------------------------
NEGATIVE      := $(CHECKS)/negative
SMALL_LENGTHS := +length0=4 +length1=3 +length2=2 +length3=2 +invert3=1

check-negative: check-negative-floorplan check-negative-scan check-negative-fourstate

check-negative-floorplan:
	python3 scripts/negative_checks.py --cases tests/checks/floorplan_cases.txt --work $(NEGATIVE)

# The small slot passes. Without the test-mode choice at its reset root, and
# with a chain length one too long, it must fail.
check-negative-scan:
	mkdir -p $(NEGATIVE)
	$(call write_filelist,$(NEGATIVE)/scan_good.f,tests/checks/scan_slot_small.v scripts/scan_shift_tb.sv)
	$(call check_simulate,$(NEGATIVE)/scan_good.f,scan_shift_tb,$(SMALL_LENGTHS),$(NEGATIVE)/scan_good.log)
	grep -q '^scan shift: 4 chains passed' $(NEGATIVE)/scan_good.log
	sed 's/\.S(test_mode)/.S(zero)/' tests/checks/scan_slot_small.v > $(NEGATIVE)/scan_no_bypass.v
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
	$(call write_filelist,$(NEGATIVE)/fourstate.f,tests/checks/fourstate_unreset.sv scripts/fourstate_tb.sv)
	! $(call check_simulate,$(NEGATIVE)/fourstate.f,fourstate_tb,,$(NEGATIVE)/fourstate.log)
	grep -m 1 '^FAIL op_ready is x' $(NEGATIVE)/fourstate.log
	@echo "negative four-state cases: 1 passed, 0 failed"
