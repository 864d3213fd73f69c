# ------------------------------------------------------------------------------
# metal_change.mk : metal-only change of a released level
# ------------------------------------------------------------------------------
# Included by the top Makefile after its level rules.
#   make change-slot                          the trial change of the slot
#   make change-cluster CHANGE=eco/NAME.changes CHANGE_VARIANT=NAME
# The released layout is read from the flow folder slot_CHANGE_HOME or
# cluster_CHANGE_HOME (build/LEVEL unless given), in results/.../base, and
# the change is written as the flow variant CHANGE_VARIANT beside it.

CHANGE_VARIANT    ?= trial_change
CHANGE            ?=
CHANGE_REFUSED    ?= eco/refused_resize.changes
# The library's fanout limit, kept by the scan enable that a used spare
# flop joins
CHANGE_MAX_FANOUT ?= 8
CHANGE_CORNERS    := slow fast
CHANGE_SPARE_PREFIX := $(shell sed -n 's/^export SPARE_PREFIX *= *//p' $(PROJECT_ROOT)/flow/spare_cells.mk)

# ------------------------------------------------------------------------------
# Rules of each level
# ------------------------------------------------------------------------------
# $(call change_rules,LEVEL)
define change_rules

$(1)_CHANGE_HOME    ?= $$(BUILD)/$(1)
$(1)_CHANGE_BASE     = $$($(1)_CHANGE_HOME)/results/$$(PLATFORM)/$(1)/base
$(1)_CHANGE_RESULTS  = $$($(1)_CHANGE_HOME)/results/$$(PLATFORM)/$(1)/$$(CHANGE_VARIANT)
$(1)_CHANGE_REPORTS  = $$($(1)_CHANGE_HOME)/reports/$$(PLATFORM)/$(1)/$$(CHANGE_VARIANT)
$(1)_CHANGE_LOGS     = $$($(1)_CHANGE_HOME)/logs/$$(PLATFORM)/$(1)/$$(CHANGE_VARIANT)
$(1)_CHANGE_FLOW     = $$($(1)_FLOW) WORK_HOME=$$($(1)_CHANGE_HOME)
$(1)_CHANGE_LIST     = $$(abspath $$(or $$(CHANGE),eco/trial_$(1).changes))

.PHONY: change-$(1) change-refused-$(1) change-slack-$(1) check-scan-change-$(1) check-negative-change-$(1)

# Patch, route of the touched nets, splice, then the flow's final report and
# GDS merge on the spliced layout. The merge reads the report's DEF, so the
# two run one after the other even under a parallel make.
change-$(1):
	test "$$(CHANGE_VARIANT)" != base || (echo "change-$(1): the variant may not be base"; exit 1)
	test -f $$($(1)_CHANGE_BASE)/6_final.odb -a -f $$($(1)_CHANGE_BASE)/6_final.def -a -f $$($(1)_CHANGE_BASE)/6_final.sdc \
	  || (echo "change-$(1): no released layout in $$($(1)_CHANGE_BASE)"; exit 1)
	test -f $$($(1)_CHANGE_LIST) || (echo "change-$(1): no change list $$($(1)_CHANGE_LIST)"; exit 1)
	rm -rf $$($(1)_CHANGE_RESULTS) $$($(1)_CHANGE_REPORTS) $$($(1)_CHANGE_LOGS)
	mkdir -p $$($(1)_CHANGE_RESULTS) $$($(1)_CHANGE_REPORTS) $$($(1)_CHANGE_LOGS)
	-$$($(1)_CHANGE_FLOW) run FLOW_VARIANT=$$(CHANGE_VARIANT) RUN_SCRIPT=$$(PROJECT_ROOT)/flow/scripts/metal_change.tcl \
	  RUN_LOG_NAME_STEM=metal_change CHANGE_LIST=$$($(1)_CHANGE_LIST) CHANGE_BASE=$$($(1)_CHANGE_BASE) \
	  CHANGE_MAX_FANOUT=$$(CHANGE_MAX_FANOUT) > /dev/null 2>&1
	grep -E '^\[(INFO|WARNING|ERROR) FLW-11' $$($(1)_CHANGE_LOGS)/metal_change.log || true
	test -f $$($(1)_CHANGE_RESULTS)/6_change_patched.def \
	  || (tail -5 $$($(1)_CHANGE_LOGS)/metal_change.log; echo "change-$(1): the change list was not applied"; exit 1)
	-$$($(1)_CHANGE_FLOW) run FLOW_VARIANT=$$(CHANGE_VARIANT) RUN_SCRIPT=$$(PROJECT_ROOT)/flow/scripts/metal_route.tcl \
	  RUN_LOG_NAME_STEM=metal_route > /dev/null 2>&1
	test -f $$($(1)_CHANGE_RESULTS)/6_change_routed.def -a -f $$($(1)_CHANGE_RESULTS)/change_route.txt \
	  || (tail -5 $$($(1)_CHANGE_LOGS)/metal_route.log; echo "change-$(1): the touched nets were not routed"; exit 1)
	cat $$($(1)_CHANGE_RESULTS)/change_route.txt
	python3 scripts/metal_splice.py --patched $$($(1)_CHANGE_RESULTS)/6_change_patched.def \
	  --routed $$($(1)_CHANGE_RESULTS)/6_change_routed.def --nets $$($(1)_CHANGE_RESULTS)/change_nets.txt \
	  --spare-prefix $$(CHANGE_SPARE_PREFIX) --out $$($(1)_CHANGE_RESULTS)/6_change_spliced.def
	cp $$($(1)_CHANGE_BASE)/6_final.sdc $$($(1)_CHANGE_RESULTS)/6_1_fill.sdc
	-$$($(1)_CHANGE_FLOW) run FLOW_VARIANT=$$(CHANGE_VARIANT) RUN_SCRIPT=$$(PROJECT_ROOT)/flow/scripts/metal_final.tcl \
	  RUN_LOG_NAME_STEM=metal_final > /dev/null 2>&1
	test -f $$($(1)_CHANGE_RESULTS)/6_1_fill.odb \
	  || (tail -5 $$($(1)_CHANGE_LOGS)/metal_final.log; echo "change-$(1): no spliced layout"; exit 1)
	$$($(1)_CHANGE_FLOW) -j1 FLOW_VARIANT=$$(CHANGE_VARIANT) do-6_report do-gds > $$($(1)_CHANGE_LOGS)/metal_finish.log 2>&1 \
	  || (tail -20 $$($(1)_CHANGE_LOGS)/metal_finish.log; exit 1)
	touch $$($(1)_CHANGE_RESULTS)/6_final.def
	$$($(1)_change_slack)

# Worst slack in func of the released and the changed layout, each grade and
# corner, with the flow's extraction, over the whole level and at the
# touched nets' pins. The released layout is read through a
# link in the variant, so that both are measured alike.
define $(1)_change_slack
	ln -sf $$($(1)_CHANGE_BASE)/6_final.odb $$($(1)_CHANGE_RESULTS)/6_released.odb
	$$(foreach grade,$$(GRADES),$$(foreach corner,$$(CHANGE_CORNERS),$$(foreach stage,6_released 6_final, \
	  rm -f $$($(1)_CHANGE_REPORTS)/$$(stage)_func_$$(corner)_slack.txt; \
	  APLITE_GRADE=$$(grade) $$($(1)_CHANGE_FLOW) run FLOW_VARIANT=$$(CHANGE_VARIANT) CORNERS=$$(corner) SIGNOFF_MODE=func \
	    RUN_SCRIPT=$$(PROJECT_ROOT)/flow/scripts/metal_slack.tcl RUN_LOG_NAME_STEM=metal_slack_$$(stage)_$$(corner)_$$(grade) \
	    REPORT_STAGE=$$(stage) > /dev/null 2>&1; \
	  mv $$($(1)_CHANGE_REPORTS)/$$(stage)_func_$$(corner)_slack.txt $$($(1)_CHANGE_REPORTS)/$$(stage)_func_$$(corner)_$$(grade).txt \
	    || exit 1;)))
	python3 scripts/metal_report.py --base $$($(1)_CHANGE_BASE)/6_final.def --variant $$($(1)_CHANGE_RESULTS)/6_final.def \
	  --nets $$($(1)_CHANGE_RESULTS)/change_nets.txt --edits $$($(1)_CHANGE_RESULTS)/change_edits.txt \
	  --route $$($(1)_CHANGE_RESULTS)/change_route.txt \
	  --slack $$(foreach grade,$$(GRADES),$$(foreach corner,$$(CHANGE_CORNERS),$$(grade):$$(corner):$$($(1)_CHANGE_REPORTS)/6_released_func_$$(corner)_$$(grade).txt:$$($(1)_CHANGE_REPORTS)/6_final_func_$$(corner)_$$(grade).txt)) \
	  --out $$($(1)_CHANGE_RESULTS)/metal_change.txt
endef

change-slack-$(1):
	$$($(1)_change_slack)

# A list that resizes a cell must be refused, with its message, before
# anything is written
change-refused-$(1):
	rm -rf $$($(1)_CHANGE_HOME)/results/$$(PLATFORM)/$(1)/refused_change $$($(1)_CHANGE_HOME)/logs/$$(PLATFORM)/$(1)/refused_change
	-$$($(1)_CHANGE_FLOW) run FLOW_VARIANT=refused_change RUN_SCRIPT=$$(PROJECT_ROOT)/flow/scripts/metal_change.tcl \
	  RUN_LOG_NAME_STEM=metal_change CHANGE_LIST=$$(abspath $$(CHANGE_REFUSED)) CHANGE_BASE=$$($(1)_CHANGE_BASE) \
	  CHANGE_MAX_FANOUT=$$(CHANGE_MAX_FANOUT) > /dev/null 2>&1
	grep -E 'FLW-1101.*refused' $$($(1)_CHANGE_HOME)/logs/$$(PLATFORM)/$(1)/refused_change/metal_change.log
	test -z "$$$$(ls -A $$($(1)_CHANGE_HOME)/results/$$(PLATFORM)/$(1)/refused_change)" \
	  || (echo "change-refused-$(1): the refused list wrote files"; exit 1)
	@echo "change-refused-$(1): $$(CHANGE_REFUSED) was refused, nothing written"

# The report must fail when one untouched net's wiring has moved
check-negative-change-$(1):
	test -f $$($(1)_CHANGE_RESULTS)/metal_change.txt || (echo "check-negative-change-$(1): run change-$(1) first"; exit 1)
	awk 'FNR == NR { touched[$$$$1] = 1; next } /^NETS / { nets = 1 } nets && /^    - / { name = $$$$2 } \
	  nets && !done && !(name in touched) && sub(/^      NEW Metal3 \( /, "      NEW Metal3 ( 1") { done = 1 } { print }' \
	  $$($(1)_CHANGE_RESULTS)/change_nets.txt $$($(1)_CHANGE_RESULTS)/6_final.def > $$($(1)_CHANGE_RESULTS)/negative_moved.def
	! cmp -s $$($(1)_CHANGE_RESULTS)/6_final.def $$($(1)_CHANGE_RESULTS)/negative_moved.def
	! python3 scripts/metal_report.py --base $$($(1)_CHANGE_BASE)/6_final.def --variant $$($(1)_CHANGE_RESULTS)/negative_moved.def \
	  --nets $$($(1)_CHANGE_RESULTS)/change_nets.txt --edits $$($(1)_CHANGE_RESULTS)/change_edits.txt \
	  --route $$($(1)_CHANGE_RESULTS)/change_route.txt --out $$($(1)_CHANGE_RESULTS)/negative_moved.txt > /dev/null
	grep '^FAIL 1 untouched nets with other wiring' $$($(1)_CHANGE_RESULTS)/negative_moved.txt
	rm -f $$($(1)_CHANGE_RESULTS)/negative_moved.def

# The project's scan checks on the variant's netlist, in a checks folder of
# the variant
check-scan-change-$(1):
	$$(MAKE) --no-print-directory check-scan-$(1) CHECK_STAGE=6_final \
	  $(1)_RESULTS=$$($(1)_CHANGE_RESULTS) CHECKS=$$($(1)_CHANGE_HOME)/checks/$$(CHANGE_VARIANT)
	grep -E '^(PASS|FAIL|OPEN) (scan enable|scan coverage|chain )' \
	  $$($(1)_CHANGE_HOME)/checks/$$(CHANGE_VARIANT)/$(1)/6_final_scan_trace.txt
	! grep -E '^(FAIL|OPEN) (scan enable|scan coverage|chain )' \
	  $$($(1)_CHANGE_HOME)/checks/$$(CHANGE_VARIANT)/$(1)/6_final_scan_trace.txt

endef

$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call change_rules,$(level))))
