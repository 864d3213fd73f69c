# ------------------------------------------------------------------------------
# reset_checks.mk : asynchronous reset paths into the SRAM macros
# ------------------------------------------------------------------------------
# Included by the top Makefile after scripts/checks.mk, whose check folders
# and layout run it uses.

RESET_MACROS               := $(CHECKS)/reset-macros
RESET_MACROS_NETLIST       ?= $(cluster_RESULTS)/6_final.v
RESET_MACROS_PATHS_PER_PIN ?= 16
RESET_MACROS_SETTING_NAMES := DESIGN_NAME SLOW_LIB_FILES SRAM_MASTER

# The cluster's reset and clock pins, and the functional mode's test pins
RESET_MACROS_PORTS  := core_rst_n ring_rst_n
RESET_MACROS_CLOCKS := core_clk ring_clk
RESET_MACROS_HOLD   := test_mode=0 scan_en=0

# $(call reset_macros_run,SETTINGS,NETLIST,REPORT,LOG)
reset_macros_run = RESET_MACROS_SETTINGS=$(1) RESET_MACROS_NETLIST=$(2) RESET_MACROS_REPORT=$(3) \
                   RESET_MACROS_PORTS="$(RESET_MACROS_PORTS)" RESET_MACROS_CLOCKS="$(RESET_MACROS_CLOCKS)" \
                   RESET_MACROS_HOLD="$(RESET_MACROS_HOLD)" RESET_MACROS_PATHS_PER_PIN=$(RESET_MACROS_PATHS_PER_PIN) \
                   $(call run_layout,scripts/reset_macro_paths.tcl,$(4))

# $(call reset_macros_report,LOG,REPORT): the errors, and the report when there is one
reset_macros_report = status=$$?; grep -E '^(ERROR|Error)' $(1); test -f $(2) && cat $(2); exit $$status

.PHONY: check-reset-macros check-negative-reset-macros

# A netlist written before its layout was saved again is refused
check-reset-macros:
	mkdir -p $(RESET_MACROS)
	rm -f $(RESET_MACROS)/report.txt $(RESET_MACROS)/report_paths.txt
	test -f $(RESET_MACROS_NETLIST) || (echo "no netlist $(RESET_MACROS_NETLIST)"; exit 2)
	layout=$(basename $(RESET_MACROS_NETLIST)).odb; \
	  test ! -f $$layout -o ! $$layout -nt $(RESET_MACROS_NETLIST) \
	  || (echo "$(RESET_MACROS_NETLIST) is older than $$layout"; exit 2)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(cluster_CONFIG) \
	  WORK_HOME=$(RESET_MACROS) $(addprefix print-,$(RESET_MACROS_SETTING_NAMES)) > $(RESET_MACROS)/settings.txt
	$(call reset_macros_run,$(RESET_MACROS)/settings.txt,$(RESET_MACROS_NETLIST),$(RESET_MACROS)/report.txt,$(RESET_MACROS)/run.log); \
	  $(call reset_macros_report,$(RESET_MACROS)/run.log,$(RESET_MACROS)/report.txt)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# The small bank must fail on its write enable, cleared by the core reset;
# with that clear tied off it passes. Without the macro, or without the
# macro's Liberty, the check cannot run and fails.
RESET_MACROS_CASE     := tests/cases/checks/reset_macro_small
RESET_MACROS_NEGATIVE := $(NEGATIVE)/reset-macros

# $(call reset_macros_small,NAME,SETTINGS,NETLIST)
reset_macros_small = $(call reset_macros_run,$(2),$(3),$(RESET_MACROS_NEGATIVE)/$(1).txt,$(RESET_MACROS_NEGATIVE)/$(1).log)

check-negative-reset-macros:
	rm -rf $(RESET_MACROS_NEGATIVE)
	mkdir -p $(RESET_MACROS_NEGATIVE)
	$(call reset_macros_small,bad,$(RESET_MACROS_CASE).settings,$(RESET_MACROS_CASE).v); test $$? -eq 1
	grep '^FAIL core_rst_n reaches 2 port-B pins through 1 registers' $(RESET_MACROS_NEGATIVE)/bad.txt
	grep -q '^core_rst_n  *u_sram/B_MEN  *core_sync_2 > write_valid_reg$$' $(RESET_MACROS_NEGATIVE)/bad_paths.txt
	! grep -q 'B_ADDR' $(RESET_MACROS_NEGATIVE)/bad_paths.txt
	grep -q '^PASS ring_rst_n reaches no port-B pin' $(RESET_MACROS_NEGATIVE)/bad.txt
	sed 's/\.RESET_B(core_reset_n), \.Q(write_valid)/.RESET_B(tie_high), .Q(write_valid)/' \
	  $(RESET_MACROS_CASE).v > $(RESET_MACROS_NEGATIVE)/synchronous.v
	grep -q 'RESET_B(tie_high), .Q(write_valid)' $(RESET_MACROS_NEGATIVE)/synchronous.v
	$(call reset_macros_small,synchronous,$(RESET_MACROS_CASE).settings,$(RESET_MACROS_NEGATIVE)/synchronous.v)
	grep -q '^PASS core_rst_n reaches no port-B pin' $(RESET_MACROS_NEGATIVE)/synchronous.txt
	sed '/^  RM_IHPSG13_2P_256x32_c2_bm_bist/,/;$$/d' $(RESET_MACROS_CASE).v > $(RESET_MACROS_NEGATIVE)/no_macro.v
	! grep -q 'RM_IHPSG13' $(RESET_MACROS_NEGATIVE)/no_macro.v
	$(call reset_macros_small,no_macro,$(RESET_MACROS_CASE).settings,$(RESET_MACROS_NEGATIVE)/no_macro.v); test $$? -eq 2
	grep '^ERROR reset macro paths: no instance of' $(RESET_MACROS_NEGATIVE)/no_macro.log
	sed 's|sg13g2_sram/lib/|sg13g2_sram/missing/|' $(RESET_MACROS_CASE).settings > $(RESET_MACROS_NEGATIVE)/no_library.settings
	$(call reset_macros_small,no_library,$(RESET_MACROS_NEGATIVE)/no_library.settings,$(RESET_MACROS_CASE).v); test $$? -eq 2
	grep '^ERROR reset macro paths: cannot read' $(RESET_MACROS_NEGATIVE)/no_library.log
	@echo "negative reset macro cases: 3 bad inputs failed and 1 good one passed, as expected"
