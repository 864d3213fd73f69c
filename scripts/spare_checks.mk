# ------------------------------------------------------------------------------
# spare_checks.mk : spare cell listing of the routed levels
# ------------------------------------------------------------------------------
# Included by the top Makefile after scripts/checks.mk, whose checks folder,
# DEF export and negative test folder it uses.

SPARE_STAGE         ?= 6_final
SPARE_REACH_LIMIT   ?= 200
SPARE_SETTING_NAMES := DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS SPARE_PREFIX SPARE_GROUP_CELLS \
                       SPARE_FLOP_ROLE SPARE_DIODE SPARE_TIE_HIGH SPARE_TIE_LOW SPARE_TIE_FANOUT \
                       SPARE_LEAF_SINKS

# Spare instances that a metal-only change uses, for example
#   make spares-slot slot_SPARES_USED="spare_g03_inv_0 spare_g03_inv_1"
slot_SPARES_USED    ?=
cluster_SPARES_USED ?=

# $(call spare_listing,LEVEL,DEF,SETTINGS,RECORD,OPTIONS,LISTING)
spare_listing = python3 scripts/spare_listing.py --level $(1) --def $(2) --settings $(3) --record $(4) \
                --reach $(SPARE_REACH_LIMIT) $(5) > $(6) 2>&1

.PHONY: spares-slot spares-cluster check-negative-spares

check-negative: check-negative-spares

# ------------------------------------------------------------------------------
# Listing of each level
# ------------------------------------------------------------------------------
# The record is the one that the spare cell stage wrote, beside the layout.
define spare_rules

spares-$(1):
	mkdir -p $(CHECKS)/$(1)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$($(1)_CONFIG) \
	  $(addprefix print-,$(SPARE_SETTING_NAMES)) > $(CHECKS)/$(1)/spare_settings.txt
	$(call fresh_def,$(1),$(SPARE_STAGE))
	$(call spare_listing,$(1),$($(1)_RESULTS)/$(SPARE_STAGE).def,$(CHECKS)/$(1)/spare_settings.txt,$($(1)_RESULTS)/spare_cells.txt,--pending $(PENDING) $(addprefix --used ,$($(1)_SPARES_USED)),$(CHECKS)/$(1)/$(SPARE_STAGE)_spares.txt); \
	  status=$$$$?; cat $(CHECKS)/$(1)/$(SPARE_STAGE)_spares.txt; exit $$$$status

endef

$(foreach level,slot cluster,$(eval $(call spare_rules,$(level))))

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# A small routed slot with one spare group passes, and so does a connected
# spare that is named as used. Each fault is then made by a sed edit of the
# layout or the record and must fail with its own line; an unreadable record
# line and a missing layout must end in an error.
SPARE_CASE     := tests/cases/checks/spares_small
NEGATIVE_SPARE := $(NEGATIVE)/spares

# $(call spare_case,CASE,LAYOUT_EDITS,RECORD_EDITS)
spare_case  = sed $(or $(2),-e '') $(SPARE_CASE).def > $(NEGATIVE_SPARE)/$(1).def \
              && sed $(or $(3),-e '') $(SPARE_CASE).txt > $(NEGATIVE_SPARE)/$(1).record
# $(call spare_small,CASE,OPTIONS): listing in NEGATIVE_SPARE/CASE.txt
spare_small = $(call spare_listing,small,$(NEGATIVE_SPARE)/$(1).def,$(SPARE_CASE).settings,$(NEGATIVE_SPARE)/$(1).record,$(2),$(NEGATIVE_SPARE)/$(1).txt)

# Edits: the spare flop's clock pin moved to the net of the pin given, and a
# spare inverter's output joined to a register
spare_clock_edit = -e 's/ ( spare_g00_flop CLK )//' -e 's/$(1)/& ( spare_g00_flop CLK )/'
spare_output_net = -e 's/^END NETS/    - spare_out ( spare_g00_inv_0 Y ) ( u_reg2 D ) + USE SIGNAL ;\nEND NETS/'

check-negative-spares:
	rm -rf $(NEGATIVE_SPARE)
	mkdir -p $(NEGATIVE_SPARE)
	$(call spare_case,good)
	$(call spare_small,good)
	grep '^PASS spares small: 8 recorded, 8 in the layout, 0 used, 0 faults, 0 open' $(NEGATIVE_SPARE)/good.txt
	grep '^spare_g00_flop  *clknet_leaf_0  *u_clk_leaf0/X  *3  *clk  *-  *u_reg0  *clk  *same$$' $(NEGATIVE_SPARE)/good.txt
	$(call spare_case,used,$(spare_output_net))
	$(call spare_small,used,--used spare_g00_inv_0)
	grep '^PASS spares small: 8 recorded, 8 in the layout, 1 used, 0 faults, 0 open' $(NEGATIVE_SPARE)/used.txt
	$(call spare_case,missing,-e '/spare_g00_inv_1 sg13g2_inv_2/d' -e 's/ ( spare_g00_inv_1 A )//')
	$(call spare_small,missing); test $$? -eq 1
	grep '^FAIL missing  *spare_g00_inv_1 (sg13g2_inv_2) is not in the layout' $(NEGATIVE_SPARE)/missing.txt
	$(call spare_case,moved,-e 's/( 77280 60480 ) N/( 77760 60480 ) N/')
	$(call spare_small,moved); test $$? -eq 1
	grep '^FAIL moved  *spare_g00_nand2_0 at (77.760, 60.480) N, recorded at (77.280, 60.480) N' $(NEGATIVE_SPARE)/moved.txt
	$(call spare_case,turned,-e 's/( 63360 64260 ) FS/( 63360 64260 ) S/')
	$(call spare_small,turned); test $$? -eq 1
	grep '^FAIL moved  *spare_g00_tielo_0 at (63.360, 64.260) S, recorded at (63.360, 64.260) FS' $(NEGATIVE_SPARE)/turned.txt
	$(call spare_case,resized,-e 's/spare_g00_buf sg13g2_buf_4/spare_g00_buf sg13g2_buf_8/')
	$(call spare_small,resized); test $$? -eq 1
	grep '^FAIL resized  *spare_g00_buf is sg13g2_buf_8, recorded as sg13g2_buf_4' $(NEGATIVE_SPARE)/resized.txt
	$(call spare_case,unrecorded,,-e '/^spare_g00_inv_1 /d')
	$(call spare_small,unrecorded); test $$? -eq 1
	grep '^FAIL unrecorded  *spare_g00_inv_1 (sg13g2_inv_2) is in the layout, not in the record' $(NEGATIVE_SPARE)/unrecorded.txt
	$(call spare_case,connected,$(spare_output_net))
	$(call spare_small,connected); test $$? -eq 1
	grep '^FAIL connected  *spare_g00_inv_0 Y is on net spare_out with 1 other pin$$' $(NEGATIVE_SPARE)/connected.txt
	$(call spare_case,input,-e 's/ ( spare_g00_nand2_0 B )//' -e 's/( u_logic0 A )/& ( spare_g00_nand2_0 B )/')
	$(call spare_small,input); test $$? -eq 1
	grep '^FAIL input  *spare_g00_nand2_0 B is on net reg0_q, not a tie-low net of g00' $(NEGATIVE_SPARE)/input.txt
	$(call spare_case,tie_load,-e 's/( spare_g00_buf A )/& ( u_reg2 D )/')
	$(call spare_small,tie_load); test $$? -eq 1
	grep '^FAIL tie net  *spare_g00_tie_low_0 has load u_reg2 D, not an input of a spare of g00' $(NEGATIVE_SPARE)/tie_load.txt
	grep '^FAIL tie net  *spare_g00_tie_low_0 has 9 loads, more than 8' $(NEGATIVE_SPARE)/tie_load.txt
	$(call spare_case,unreachable,-e 's/u_logic1 sg13g2_inv_2 + PLACED ( 62400 71820 ) FS/u_logic1 sg13g2_inv_2 + PLACED ( 300000 298620 ) FS/')
	$(call spare_small,unreachable); test $$? -eq 1
	grep '^FAIL reach  *sg13g2_sdfrbpq_1: u_logic1 at (301.0, 300.5) is 470.7 um from the nearest spare spare_g00_flop, more than 200' $(NEGATIVE_SPARE)/unreachable.txt
	printf 'spares-small.reach-sg13g2_sdfrbpq_1  the far cell\n' > $(NEGATIVE_SPARE)/pending
	$(call spare_small,unreachable,--pending $(NEGATIVE_SPARE)/pending) || true
	grep '^OPEN reach  *sg13g2_sdfrbpq_1: .*(pending as spares-small.reach-sg13g2_sdfrbpq_1)' $(NEGATIVE_SPARE)/unreachable.txt
	! grep '^FAIL reach  *sg13g2_sdfrbpq_1' $(NEGATIVE_SPARE)/unreachable.txt
	$(call spare_small,good,--pending $(NEGATIVE_SPARE)/pending); test $$? -eq 1
	grep '^FAIL pending  *spares-small.reach-sg13g2_sdfrbpq_1 no longer fails' $(NEGATIVE_SPARE)/good.txt
	$(call spare_case,clock_sinks,$(call spare_clock_edit,( u_reg9 CLK )))
	$(call spare_small,clock_sinks); test $$? -eq 1
	grep '^FAIL clock sinks  *spare_g00_flop clock net clknet_leaf_1 has 9 sinks, more than 8' $(NEGATIVE_SPARE)/clock_sinks.txt
	$(call spare_case,clock_gated,$(call spare_clock_edit,( u_reg10 CLK )))
	$(call spare_small,clock_gated); test $$? -eq 1
	grep '^FAIL clock gate  *spare_g00_flop clock net clknet_gated passes clock gate u_clk_gate' $(NEGATIVE_SPARE)/clock_gated.txt
	$(call spare_case,clock_port,$(call spare_clock_edit,( u_ring_reg CLK )))
	$(call spare_small,clock_port); test $$? -eq 1
	grep '^FAIL clock port  *spare_g00_flop is clocked from ring_clk, its nearest register u_reg0 from clk' $(NEGATIVE_SPARE)/clock_port.txt
	$(call spare_case,clock_root,$(call spare_clock_edit,( u_clk_gate GATE )))
	$(call spare_small,clock_root); test $$? -eq 1
	grep '^FAIL clock root  *spare_g00_flop clock net enable traces to no input clock port: u_logic0 (sg13g2_nand2_1) is not a buffer or inverter' $(NEGATIVE_SPARE)/clock_root.txt
	$(call spare_case,clock_edge,-e 's/u_clk_leaf0 sg13g2_buf_4/u_clk_leaf0 sg13g2_inv_4/' -e 's/( u_clk_leaf0 X )/( u_clk_leaf0 Y )/')
	$(call spare_small,clock_edge); test $$? -eq 1
	grep '^FAIL clock edge  *spare_g00_flop clock net clknet_leaf_0 is the inverse of clk' $(NEGATIVE_SPARE)/clock_edge.txt
	$(call spare_case,record_line,,-e 's/^\(spare_g00_buf .*\) R0 /\1 R45 /')
	$(call spare_small,record_line); test $$? -eq 2
	grep '^ERROR .*/record_line.record:[0-9]*: cannot read .spare_g00_buf ' $(NEGATIVE_SPARE)/record_line.txt
	$(call spare_case,no_layout)
	rm $(NEGATIVE_SPARE)/no_layout.def
	$(call spare_small,no_layout); test $$? -eq 2
	grep '^ERROR .*/no_layout.def: No such file' $(NEGATIVE_SPARE)/no_layout.txt
	@echo "negative spare cases: 17 bad inputs failed, 2 good ones passed and a pending row held one miss, as expected"
