# ------------------------------------------------------------------------------
# pair.mk : test top checks and the hand-off target
# ------------------------------------------------------------------------------
# Included by the top Makefile after scripts/checks.mk, whose flat clock
# script writes each level's netlist here too.

PAIR_CHECKS        := $(BUILD)/pair/checks
PAIR_CORNERS       := slow fast
PAIR_COMPARE_LIMIT ?= 0.050
PAIR_SETTING_NAMES := DESIGN_NAME SLOW_LIB_FILES FAST_LIB_FILES PARTITION_MASTERS \
                      RCX_RULES PLATFORM_DIR SDC_FILE
PAIR_REPORTS       := $(BUILD)/pair/reports/$(PLATFORM)/pair/base
PAIR_LOGS          := $(BUILD)/pair/logs/$(PLATFORM)/pair/base

.PHONY: pair-checks pair-drc pair-slack pair-compare check-negative-pair

pair-checks: pair-drc pair-slack pair-compare

# ------------------------------------------------------------------------------
# Final netlists and parasitics of the three levels
# ------------------------------------------------------------------------------
# Each level's final layout, its netlist written with the diodes that its
# SPEF connects, and the flow's SPEF where it is newer than the layout, else
# one extracted here. spef.txt names the file that the timing runs read.
define pair_level_rules

.PHONY: pair-level-$(1)
pair-level-$(1):
	test -f $($(1)_RESULTS)/6_final.odb || (echo "pair checks: no final $(1) layout"; exit 1)
	mkdir -p $(PAIR_CHECKS)/$(1)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$($(1)_CONFIG) \
	  WORK_HOME=$(PAIR_CHECKS)/$(1) $(addprefix print-,$(PAIR_SETTING_NAMES)) > $(PAIR_CHECKS)/$(1)/settings.txt
	layout=$($(1)_RESULTS)/6_final.odb; \
	  netlist=$(PAIR_CHECKS)/$(1)/6_final.v; \
	  spef=$($(1)_RESULTS)/6_final.spef; \
	  written=; \
	  if [ ! -f $$$$spef ] || [ $$$$layout -nt $$$$spef ]; then spef=$(PAIR_CHECKS)/$(1)/6_final.spef; written=$$$$spef; fi; \
	  if [ $$$$layout -nt $$$$netlist ] || [ -n "$$$$written" -a $$$$layout -nt "$$$$written" ]; then \
	    FLAT_CLOCK_STEP=level FLAT_CLOCK_SETTINGS=$(PAIR_CHECKS)/$(1)/settings.txt FLAT_CLOCK_LAYOUT=$$$$layout \
	    FLAT_CLOCK_NETLIST=$$$$netlist FLAT_CLOCK_SPEF=$$$$written \
	    $(call run_layout,scripts/flat_clock.tcl,$(PAIR_CHECKS)/$(1)/level.log) \
	    || (tail -5 $(PAIR_CHECKS)/$(1)/level.log; exit 1); \
	  fi; \
	  echo $$$$spef > $(PAIR_CHECKS)/$(1)/spef.txt

endef

$(foreach level,slot cluster pair,$(eval $(call pair_level_rules,$(level))))

# $(call pair_libraries,LEVEL,CORNER): the level's Liberty files at the corner
pair_libraries = $$(sed -n 's/^$(subst slow,SLOW,$(subst fast,FAST,$(2)))_LIB_FILES: //p' $(PAIR_CHECKS)/$(1)/settings.txt)

# ------------------------------------------------------------------------------
# Timing runs
# ------------------------------------------------------------------------------
# The model run times the routed pair with the cluster views. The flat run
# times the same pair netlist and SPEF with the cluster netlist and SPEF on
# both instances and the slot's on all eight; its Liberty is the cluster's
# less the slot views.
PAIR_TIMING_ENV = PAIR_TOP=aplite_pair CLUSTER_VIEWS=$(CLUSTER_VIEWS) \
                  PAIR_SDC=$(PROJECT_ROOT)/constraints/aplite_pair.sdc \
                  PAIR_SPEF=$$(cat $(PAIR_CHECKS)/pair/spef.txt)

.PHONY: $(foreach corner,$(PAIR_CORNERS),pair-timing-model-$(corner) pair-timing-flat-$(corner))

$(foreach corner,$(PAIR_CORNERS),pair-timing-model-$(corner)): pair-timing-model-%: pair-level-pair
	rm -f $(PAIR_CHECKS)/model_$*.txt
	$(PAIR_TIMING_ENV) PAIR_RUN=model PAIR_CORNER=$* \
	  PAIR_LIBERTY="$(call pair_libraries,pair,$*)" \
	  PAIR_LAYOUT=$(pair_RESULTS)/6_final.odb PAIR_REPORT=$(PAIR_CHECKS)/model_$*.txt \
	  $(call run_layout,scripts/pair_timing.tcl,$(PAIR_CHECKS)/model_$*.log) \
	  || (grep '^ERROR' $(PAIR_CHECKS)/model_$*.log; tail -3 $(PAIR_CHECKS)/model_$*.log; exit 1)

$(foreach corner,$(PAIR_CORNERS),pair-timing-flat-$(corner)): pair-timing-flat-%: pair-level-pair pair-level-cluster pair-level-slot
	rm -f $(PAIR_CHECKS)/flat_$*.txt
	$(PAIR_TIMING_ENV) PAIR_RUN=flat PAIR_CORNER=$* \
	  PAIR_LIBERTY="$$(for path in $(call pair_libraries,cluster,$*); do case $$path in */aplite_slot_*) ;; *) echo $$path ;; esac; done)" \
	  PAIR_NETLISTS="$(PAIR_CHECKS)/slot/6_final.v $(PAIR_CHECKS)/cluster/6_final.v $(PAIR_CHECKS)/pair/6_final.v" \
	  PAIR_PARTITION_SPEFS="aplite_cluster $$(cat $(PAIR_CHECKS)/cluster/spef.txt) aplite_slot $$(cat $(PAIR_CHECKS)/slot/spef.txt)" \
	  PAIR_REPORT=$(PAIR_CHECKS)/flat_$*.txt \
	  $(call run_layout,scripts/pair_timing.tcl,$(PAIR_CHECKS)/flat_$*.log) \
	  || (grep '^ERROR' $(PAIR_CHECKS)/flat_$*.log; tail -3 $(PAIR_CHECKS)/flat_$*.log; exit 1)

# ------------------------------------------------------------------------------
# Exit criterion
# ------------------------------------------------------------------------------
# Router violations, over the whole die and near the shared edge, which lies
# halfway up the die
pair-drc:
	mkdir -p $(PAIR_CHECKS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(pair_CONFIG) \
	  WORK_HOME=$(PAIR_CHECKS) print-DIE_AREA > $(PAIR_CHECKS)/die.txt
	python3 scripts/pair_check.py drc --report $(PAIR_REPORTS)/5_route_drc.rpt --log $(PAIR_LOGS)/5_2_route.log \
	  --edge-y $$(awk '/^DIE_AREA:/ { printf "%.2f", ($$3 + $$5) / 2 }' $(PAIR_CHECKS)/die.txt)

# Setup and hold of the routed pair on the cluster views, func mode
pair-slack: $(addprefix pair-timing-model-,$(PAIR_CORNERS))
	python3 scripts/pair_check.py slack $(foreach corner,$(PAIR_CORNERS),$(PAIR_CHECKS)/model_$(corner).txt)

# Port and edge slack of the models against the flat netlists, per corner
pair-compare: $(addprefix pair-timing-model-,$(PAIR_CORNERS)) $(addprefix pair-timing-flat-,$(PAIR_CORNERS))
	python3 scripts/pair_check.py compare --limit $(PAIR_COMPARE_LIMIT) \
	  $(foreach corner,$(PAIR_CORNERS),$(PAIR_CHECKS)/model_$(corner).txt $(PAIR_CHECKS)/flat_$(corner).txt)

# ------------------------------------------------------------------------------
# Negative tests
# ------------------------------------------------------------------------------
# The small reports pass. A router violation at the shared edge, a router log
# without its count, a negative hold slack, an unparsed line, a flat slack
# 60 ps off, a path missing from the flat run and a flat run with drivers
# that lack parasitics must each fail.
PAIR_CASES    := tests/cases/checks/pair
NEGATIVE_PAIR := $(BUILD)/pair/negative

check-negative-pair:
	mkdir -p $(NEGATIVE_PAIR)
	python3 scripts/pair_check.py drc --report /dev/null --log $(PAIR_CASES)_route.log --edge-y 4021.92
	! python3 scripts/pair_check.py drc --report $(PAIR_CASES)_drc_edge.rpt --log $(PAIR_CASES)_route.log \
	  --edge-y 4021.92 > $(NEGATIVE_PAIR)/drc_edge.txt
	grep '^router violations at the edge *1 ' $(NEGATIVE_PAIR)/drc_edge.txt
	! python3 scripts/pair_check.py drc --report /dev/null --log $(PAIR_CASES)_model.txt --edge-y 4021.92 \
	  > $(NEGATIVE_PAIR)/drc_log.txt
	grep '^ERROR pair check: .* no count of violations' $(NEGATIVE_PAIR)/drc_log.txt

	python3 scripts/pair_check.py slack $(PAIR_CASES)_model.txt
	sed 's/1.5120     0.0412/1.5120    -0.0100/' $(PAIR_CASES)_model.txt > $(NEGATIVE_PAIR)/model_hold.txt
	! cmp -s $(PAIR_CASES)_model.txt $(NEGATIVE_PAIR)/model_hold.txt
	! python3 scripts/pair_check.py slack $(NEGATIVE_PAIR)/model_hold.txt > $(NEGATIVE_PAIR)/model_hold.log
	grep '^FAIL slow .* hold   -0.010 ns' $(NEGATIVE_PAIR)/model_hold.log
	sed 's/^end$$/path port  res_data_south[8]   0.1000\nend/' $(PAIR_CASES)_model.txt > $(NEGATIVE_PAIR)/model_unparsed.txt
	! python3 scripts/pair_check.py slack $(NEGATIVE_PAIR)/model_unparsed.txt > $(NEGATIVE_PAIR)/model_unparsed.log
	grep '^ERROR pair check: .* unparsed line' $(NEGATIVE_PAIR)/model_unparsed.log

	python3 scripts/pair_check.py compare --limit 0.050 $(PAIR_CASES)_model.txt $(PAIR_CASES)_flat.txt
	sed 's/1.5302     0.0287/1.4520     0.0287/' $(PAIR_CASES)_flat.txt > $(NEGATIVE_PAIR)/flat_shift.txt
	! cmp -s $(PAIR_CASES)_flat.txt $(NEGATIVE_PAIR)/flat_shift.txt
	! python3 scripts/pair_check.py compare --limit 0.050 $(PAIR_CASES)_model.txt $(NEGATIVE_PAIR)/flat_shift.txt \
	  > $(NEGATIVE_PAIR)/flat_shift.log
	grep '^FAIL slow  port setup worst model - flat    +60.0 ps' $(NEGATIVE_PAIR)/flat_shift.log
	sed -e '/res_data_south\[7\]/d' -e 's/^paths            5/paths            4/' $(PAIR_CASES)_flat.txt \
	  > $(NEGATIVE_PAIR)/flat_missing.txt
	! python3 scripts/pair_check.py compare --limit 0.050 $(PAIR_CASES)_model.txt $(NEGATIVE_PAIR)/flat_missing.txt \
	  > $(NEGATIVE_PAIR)/flat_missing.log
	grep '^FAIL slow: 1 paths in one run only' $(NEGATIVE_PAIR)/flat_missing.log
	sed 's/^unannotated      0/unannotated      5/' $(PAIR_CASES)_flat.txt > $(NEGATIVE_PAIR)/flat_unannotated.txt
	! python3 scripts/pair_check.py compare --limit 0.050 $(PAIR_CASES)_model.txt $(NEGATIVE_PAIR)/flat_unannotated.txt \
	  > $(NEGATIVE_PAIR)/flat_unannotated.log
	grep '^FAIL slow: drivers without parasitics, 0 in the model run and 5 in the flat run' $(NEGATIVE_PAIR)/flat_unannotated.log
	@echo "negative pair cases: 7 passed, 0 failed"

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
# The cluster's final layout and views, with the slot's in a folder of its
# own, though the cluster GDS already holds the slot. The netlists are those
# written from the final layouts with the antenna diodes that the SPEF
# connects. Views older than their layout stop the copy.
HANDOFF := $(BUILD)/handoff

# $(call handoff_level,LEVEL,VIEWS,FOLDER,VIEW FILES)
define handoff_level
	mkdir -p $(3)
	for view in $(4); do \
	  test $(2)/$$view -nt $($(1)_RESULTS)/6_final.odb \
	    || { echo "handoff: $(2)/$$view is older than the final $(1) layout"; exit 1; }; \
	  cp $(2)/$$view $(3)/; \
	done
	cp $($(1)_RESULTS)/6_final.gds $(3)/aplite_$(1).gds
	cp $(PAIR_CHECKS)/$(1)/6_final.v $(3)/aplite_$(1).v
	cp $$(cat $(PAIR_CHECKS)/$(1)/spef.txt) $(3)/aplite_$(1).spef
	cp $($(1)_RESULTS)/6_final.sdc $(3)/aplite_$(1).sdc
endef

.PHONY: handoff
handoff: pair-level-cluster pair-level-slot
	rm -rf $(HANDOFF)
	$(call handoff_level,cluster,$(CLUSTER_VIEWS),$(HANDOFF),$(CLUSTER_VIEW_FILES))
	$(call handoff_level,slot,$(SLOT_VIEWS),$(HANDOFF)/slot,$(SLOT_VIEW_FILES))
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"
