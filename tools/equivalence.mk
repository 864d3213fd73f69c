# ------------------------------------------------------------------------------
# equivalence.mk : layout netlist of each level against its RTL
# ------------------------------------------------------------------------------
# Included by the top Makefile after its level rules, whose results folders
# it reads.

EQ_EXE     ?= eqcheck
EQ_THREADS ?= 4
EQ_BUDGET  ?= 600
EQ_MEMORY  ?= 8

# The checker refuses a working folder reached through a symbolic link.
EQ_DIR := $(shell readlink -m $(BUILD))/eq

# Stages by preference, the latest first. EQ_STAGE=NAME picks one, and
# EQ_STAGE=1_2_yosys the synthesized netlist, which is read as it stands.
EQ_STAGES      := 6_final 5_route 4_cts 3_6_place_repair_timing 3_place
EQ_SYNTH_STAGE := 1_2_yosys

# Fill, decap and antenna cells, which have no logic. The kit has no tap cell.
EQ_PHYSICAL_CELLS := sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp

# Unused spare cells have no partner in the RTL. The netlist copy drops the
# instances of the flow's spare prefix, and fails where one of them drives a
# net that anything else reads. The bad copy joins a spare buffer's output
# to scan_en.
EQ_SPARE_PREFIX := spare_
EQ_SPARE_BAD    := spare_g00_buf

# The chains are stitched in the layout only, so scan_out is taken off both
# sides and scan_en is held at 0. test_mode stays free: the reset roots and
# clock gates that it steers are the same in the RTL and the netlist.
EQ_SCAN_PORTS := scan_out
EQ_CONSTANTS  := scan_en=0

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
EQ_CELL_LIB := $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

EQ_TOP_slot       := aplite_slot
EQ_FILES_slot     := rtl/files_slot.f
EQ_BOXES_slot     :=
EQ_LIBS_slot      := $(EQ_CELL_LIB)
EQ_CLOCKS_slot    := clk
EQ_REGISTERS_slot := --registers paired
EQ_SWAP_slot      := res_valid sat_flag

# The slot is compared at its pins, and so is every SRAM. Registers are not
# paired here: synthesis removes the dispatch bits of op_bundle that no logic
# reads, and a paired proof refuses a register without partner.
EQ_TOP_cluster       := aplite_cluster
EQ_FILES_cluster     := rtl/files_cluster.f
EQ_BOXES_cluster     := aplite_slot
EQ_LIBS_cluster      := $(EQ_CELL_LIB) $(EQ_SRAM_LIB)
EQ_CLOCKS_cluster    := core_clk ring_clk
EQ_REGISTERS_cluster := --registers free --mode strict
EQ_SWAP_cluster      := op_ready res_valid

# $(call eq_stage,LEVEL)
eq_stage = $(or $(EQ_STAGE),$(basename $(notdir $(firstword $(wildcard \
             $(foreach stage,$(EQ_STAGES),$($(1)_RESULTS)/$(stage).odb))))))

# $(call eq_file,LEVEL): the stage's database, or the synthesized netlist
eq_file = $($(1)_RESULTS)/$(call eq_stage,$(1)).$(if $(filter $(EQ_SYNTH_STAGE),$(call eq_stage,$(1))),v,odb)

# $(call eq_job,LEVEL,CANDIDATE,JOB,NAME)
eq_job = python3 $(PROJECT_ROOT)/tools/eqcheck.py job $(EQ_DIR)/$(1)/$(3) \
           --golden ref/$(EQ_TOP_$(1)).v --boxes ref/$(EQ_TOP_$(1)).v.boxes \
           --candidate $(2) --top $(EQ_TOP_$(1)) --library $(EQ_LIBS_$(1)) \
           --clock $(EQ_CLOCKS_$(1)) --constant $(EQ_CONSTANTS) $(EQ_REGISTERS_$(1)) \
           --report out/$(4).json --log out/$(4).log --threads $(EQ_THREADS) \
           --budget $(EQ_BUDGET) --memory $(EQ_MEMORY)

# $(call eq_run,LEVEL,JOB,NAME), which leaves the exit status in status
eq_run = cd $(EQ_DIR)/$(1) && $(EQ_EXE) --config $(2) > out/$(3).txt 2>&1; \
         status=$$$$?; grep -h 'Verdict' out/$(3).txt || tail -5 out/$(3).txt

.PHONY: equivalence

equivalence: $(addprefix equivalence-,$(SIGNOFF_LEVELS))

# ------------------------------------------------------------------------------
# Proof and its bad input
# ------------------------------------------------------------------------------
# Only exit 0 passes, and 2 (no answer) fails like 1. The bad copy exchanges
# the port buffers of two outputs (EQ_SWAP_LEVEL), and its proof must end in
# 1, a counterexample. With free registers, a wrong scan flop alone ended in
# 2 on the cluster, since no relation of its registers was found. In the
# synthesized netlist the outputs leave their flops without a buffer, so
# the exchange takes either pin.
define eq_rules

.PHONY: equivalence-$(1)

equivalence-$(1):
	test -n "$$(call eq_stage,$(1))" -a -f "$$(call eq_file,$(1))" \
	  || (echo "equivalence-$(1): no saved $(1) layout or netlist"; exit 1)
	! grep -q '^[[:space:]]*[-+]' $(PROJECT_ROOT)/$(EQ_FILES_$(1)) \
	  || (echo "$(EQ_FILES_$(1)): options are not read here"; exit 1)
	rm -rf $(EQ_DIR)/$(1)
	mkdir -p $(EQ_DIR)/$(1)/ref $(EQ_DIR)/$(1)/net $(EQ_DIR)/$(1)/bad $(EQ_DIR)/$(1)/out
	@echo "equivalence-$(1): RTL against stage $$(call eq_stage,$(1))"

	$(SYNTH_EXE) ref --top $(EQ_TOP_$(1)) $(addprefix --lib ,$(EQ_LIBS_$(1))) \
	  $(addprefix --blackbox ,$(EQ_BOXES_$(1))) $(addprefix --remove-port ,$(EQ_SCAN_PORTS)) \
	  -o $(EQ_DIR)/$(1)/ref/$(EQ_TOP_$(1)).v --findings $(EQ_DIR)/$(1)/ref/findings.txt \
	  $$(addprefix $(PROJECT_ROOT)/,$$(shell grep -v -e '^[[:space:]]*$$$$' -e '^[[:space:]]*//' $(PROJECT_ROOT)/$(EQ_FILES_$(1)))) \
	  > $(EQ_DIR)/$(1)/ref/ref.log 2>&1 || (tail -20 $(EQ_DIR)/$(1)/ref/ref.log; exit 1)

	if [ "$$(call eq_stage,$(1))" = "$(EQ_SYNTH_STAGE)" ]; then \
	  cp $$(call eq_file,$(1)) $(EQ_DIR)/$(1)/net/$(EQ_SYNTH_STAGE).v; \
	else \
	  CHECK_LAYOUT=$$(call eq_file,$(1)) \
	  CHECK_NETLIST=$(EQ_DIR)/$(1)/net/$$(call eq_stage,$(1)).v \
	    $(call run_layout,$(PROJECT_ROOT)/scripts/write_netlist.tcl,$(EQ_DIR)/$(1)/net/write.log) \
	    || (tail -20 $(EQ_DIR)/$(1)/net/write.log; exit 1); \
	fi
	python3 $(PROJECT_ROOT)/tools/eqcheck.py netlist $(EQ_DIR)/$(1)/net/$$(call eq_stage,$(1)).v \
	  $(EQ_DIR)/$(1)/net/$(EQ_TOP_$(1)).v --drop-cell $(EQ_PHYSICAL_CELLS) --remove-port $(EQ_SCAN_PORTS) \
	  --drop-spare $(EQ_SPARE_PREFIX) --liberty $(EQ_CELL_LIB)
	if [ "$$(call eq_stage,$(1))" != "$(EQ_SYNTH_STAGE)" ]; then \
	  sed 's/\(\b$(EQ_SPARE_BAD) ([^;]*\)));/\1, .X(scan_en));/' $(EQ_DIR)/$(1)/net/$$(call eq_stage,$(1)).v \
	    > $(EQ_DIR)/$(1)/bad/spare.v; \
	  ! cmp -s $(EQ_DIR)/$(1)/net/$$(call eq_stage,$(1)).v $(EQ_DIR)/$(1)/bad/spare.v \
	    || (echo "equivalence-$(1): no $(EQ_SPARE_BAD) to connect"; exit 1); \
	  ! python3 $(PROJECT_ROOT)/tools/eqcheck.py netlist $(EQ_DIR)/$(1)/bad/spare.v $(EQ_DIR)/$(1)/bad/spare_copy.v \
	    --drop-spare $(EQ_SPARE_PREFIX) --liberty $(EQ_CELL_LIB) > $(EQ_DIR)/$(1)/bad/spare.log 2>&1 \
	    || (echo "equivalence-$(1): a connected spare was dropped"; exit 1); \
	  grep 'drives scan_en' $(EQ_DIR)/$(1)/bad/spare.log; \
	fi

	$(call eq_job,$(1),net/$(EQ_TOP_$(1)).v,job.yaml,proof)
	$(call eq_run,$(1),job.yaml,proof); test $$$$status -eq 0

	sed -e 's/\.\([XQ]\)($$(word 1,$$(EQ_SWAP_$(1))))/.\1(swapped_output)/' \
	  -e 's/\.\([XQ]\)($$(word 2,$$(EQ_SWAP_$(1))))/.\1($$(word 1,$$(EQ_SWAP_$(1))))/' \
	  -e 's/\.\([XQ]\)(swapped_output)/.\1($$(word 2,$$(EQ_SWAP_$(1))))/' \
	  $(EQ_DIR)/$(1)/net/$(EQ_TOP_$(1)).v > $(EQ_DIR)/$(1)/bad/$(EQ_TOP_$(1)).v
	! cmp -s $(EQ_DIR)/$(1)/net/$(EQ_TOP_$(1)).v $(EQ_DIR)/$(1)/bad/$(EQ_TOP_$(1)).v
	$(call eq_job,$(1),bad/$(EQ_TOP_$(1)).v,job_bad.yaml,bad)
	$(call eq_run,$(1),job_bad.yaml,bad); test $$$$status -eq 1
	@echo "equivalence-$(1): stage $$(call eq_stage,$(1)) proved, bad copy rejected"

endef

$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call eq_rules,$(level))))
