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
PAIR_GDS            = $(pair_RESULTS)/6_final.gds
PAIR_THREADS       ?= 4

# The grade whose constraints the test top's timing checks and sign-off run
# take (150 or 166); the layout is one for both grades. Each grade has its
# own timing folder, sign-off run and summary.
PAIR_GRADE  ?= $(FLOW_GRADE)
pair_tag     = $(call grade_name,$(PAIR_GRADE))
PAIR_TIMING  = $(PAIR_CHECKS)/grade$(PAIR_GRADE)

# The kit's layout decks
KIT_PYTHON   ?= $(or $(PYTHON_EXE),python3)
KIT_KLAYOUT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech

.PHONY: pair-checks pair-layout-drc pair-signoff-run pair-abutment pair-compare \
        pair-settings pair-windows check-negative-pair

pair-checks: pair-layout-drc pair-compare pair-signoff-run pair-abutment

# ------------------------------------------------------------------------------
# Final netlists and parasitics of the three levels
# ------------------------------------------------------------------------------
# Each level's netlist, written from its final layout with the diodes that
# its parasitics connect. A hardened level's parasitics are those of its
# views at each corner, which its timing model was written from, so that a
# flat run differs from the model by the model alone; the test top's are the
# flow's, or extracted here where the flow's are older than the layout. The
# SPEF writer leaves bare the brackets of net names made with them
# (scan_out[0]_scan), which the netlist escapes, so the timer would find no
# parasitics for them: spef_CORNER.txt names a copy with those names
# escaped. Everything is written again when a source file's name, size or
# time differs from the last run's (source.txt), whichever is newer, since
# layouts are also copied in with their old times.
# $(call pair_level_rules,LEVEL,VIEWS)
define pair_level_rules

.PHONY: pair-level-$(1)
pair-level-$(1):
	test -f $($(1)_RESULTS)/6_final.odb || (echo "pair checks: no final $(1) layout"; exit 1)
	mkdir -p $(PAIR_CHECKS)/$(1)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$($(1)_CONFIG) \
	  WORK_HOME=$(PAIR_CHECKS)/$(1) $(addprefix print-,$(PAIR_SETTING_NAMES)) > $(PAIR_CHECKS)/$(1)/settings.txt
	layout=$($(1)_RESULTS)/6_final.odb; \
	  netlist=$(PAIR_CHECKS)/$(1)/6_final.v; \
	  written=; \
	  $(if $(2),spefs="$(foreach corner,slow typ fast,$(2)/aplite_$(1)_$(corner).spef)"; \
	    for spef in $$$$spefs; do test $$$$spef -nt $$$$layout \
	      || { echo "pair checks: $$$$spef is older than the final $(1) layout"; exit 1; }; done;, \
	    spefs=$($(1)_RESULTS)/6_final.spef; \
	    if [ ! -f $$$$spefs ] || [ $$$$layout -nt $$$$spefs ]; then spefs=$(PAIR_CHECKS)/$(1)/6_final.spef; written=$$$$spefs; fi;) \
	  source="$$$$(stat -c '%n %s %Y' $$$$layout $$$$(test -z "$$$$written" && echo $$$$spefs))"; \
	  if [ "$$$$source" != "$$$$(cat $(PAIR_CHECKS)/$(1)/source.txt 2>/dev/null)" ]; then \
	    rm -f $(PAIR_CHECKS)/$(1)/source.txt $(PAIR_CHECKS)/$(1)/spef_*.txt \
	      $(PAIR_CHECKS)/$(1)/*_names.spef; \
	    FLAT_CLOCK_STEP=level FLAT_CLOCK_SETTINGS=$(PAIR_CHECKS)/$(1)/settings.txt FLAT_CLOCK_LAYOUT=$$$$layout \
	    FLAT_CLOCK_NETLIST=$$$$netlist FLAT_CLOCK_SPEF=$$$$written \
	    $(call run_layout,scripts/flat_clock.tcl,$(PAIR_CHECKS)/$(1)/level.log) \
	    || { tail -5 $(PAIR_CHECKS)/$(1)/level.log; exit 1; }; \
	    : > $(PAIR_CHECKS)/$(1)/names.log; \
	    for spef in $$$$spefs; do \
	      python3 scripts/pair_spef_names.py --spef $$$$spef \
	        --out $(PAIR_CHECKS)/$(1)/$$$$(basename $$$$spef .spef)_names.spef >> $(PAIR_CHECKS)/$(1)/names.log \
	      || { cat $(PAIR_CHECKS)/$(1)/names.log; exit 1; }; \
	    done; \
	    for corner in slow typ fast; do \
	      named=$(PAIR_CHECKS)/$(1)/$(if $(2),aplite_$(1)_$$$${corner},$$$$(basename $$$$spefs .spef))_names.spef; \
	      test -f $$$$named || { echo "pair checks: no $(1) parasitics at $$$$corner"; exit 1; }; \
	      echo $$$$named > $(PAIR_CHECKS)/$(1)/spef_$$$$corner.txt; \
	    done; \
	    echo "$$$$source" > $(PAIR_CHECKS)/$(1)/source.txt; \
	  fi

endef

$(eval $(call pair_level_rules,slot,$(SLOT_VIEWS)))
$(eval $(call pair_level_rules,cluster,$(CLUSTER_VIEWS)))
$(eval $(call pair_level_rules,pair,))

# $(call pair_libraries,LEVEL,CORNER): the level's Liberty files at the corner
pair_libraries = $$(sed -n 's/^$(subst slow,SLOW,$(subst fast,FAST,$(2)))_LIB_FILES: //p' $(PAIR_CHECKS)/$(1)/settings.txt)

# ------------------------------------------------------------------------------
# Timing runs
# ------------------------------------------------------------------------------
# Each run times the routed pair in one mode at one corner. The model run
# reads the pair's layout and parasitics with the cluster's views, the
# functional ones in func and the test-mode ones in capture. The flat run
# reads the same pair netlist and SPEF with the cluster netlist and SPEF on
# both instances and the slot's on all eight, and the cluster's own
# crossing exceptions on each instance; its Liberty is the cluster's less
# the slot views. The sign-off command times every mode on the functional
# views.
PAIR_COMPARE_MODES := func capture
PAIR_FLAT_MODES    := func shift capture
PAIR_MODEL_RUNS    := $(foreach mode,$(PAIR_COMPARE_MODES),$(addprefix pair-timing-model-$(mode)_,$(PAIR_CORNERS)))
PAIR_FLAT_RUNS     := $(foreach mode,$(PAIR_FLAT_MODES),$(addprefix pair-timing-flat-$(mode)_,$(PAIR_CORNERS)))

# $(call pair_timing_env,CORNER)
pair_timing_env = PAIR_TOP=aplite_pair CLUSTER_VIEWS=$(CLUSTER_VIEWS) APLITE_GRADE=$(PAIR_GRADE) \
                  PAIR_SDC=$(PROJECT_ROOT)/constraints/aplite_pair.sdc \
                  PAIR_SPEF=$$(cat $(PAIR_CHECKS)/pair/spef_$(1).txt)

.PHONY: $(PAIR_MODEL_RUNS) $(PAIR_FLAT_RUNS) pair-flat

# The target's stem is MODE_CORNER. In capture the test-mode view stands in
# for the functional one, and a run without it stops.
$(PAIR_MODEL_RUNS): pair-timing-model-%: pair-level-pair
	mkdir -p $(PAIR_TIMING)
	rm -f $(PAIR_TIMING)/model_$*.txt
	libraries="$(call pair_libraries,pair,$(lastword $(subst _, ,$*)))"; \
	  $(if $(filter capture,$(firstword $(subst _, ,$*))),libraries="$$(echo $$libraries | sed 's|/aplite_cluster_\([a-z]*\)\.lib|/aplite_cluster_test_\1.lib|g')"; \
	  echo "$$libraries" | grep -q aplite_cluster_test_ || { echo "pair timing: no test-mode cluster view"; exit 1; };) \
	  $(call pair_timing_env,$(lastword $(subst _, ,$*))) PAIR_RUN=model PAIR_MODE=$(firstword $(subst _, ,$*)) \
	  PAIR_CORNER=$(lastword $(subst _, ,$*)) PAIR_LIBERTY="$$libraries" \
	  PAIR_LAYOUT=$(pair_RESULTS)/6_final.odb PAIR_REPORT=$(PAIR_TIMING)/model_$*.txt \
	  $(call run_layout,scripts/pair_timing.tcl,$(PAIR_TIMING)/model_$*.log) \
	  || (grep '^ERROR' $(PAIR_TIMING)/model_$*.log; tail -3 $(PAIR_TIMING)/model_$*.log; exit 1)

# The target's stem is MODE_CORNER
$(PAIR_FLAT_RUNS): pair-timing-flat-%: pair-level-pair pair-level-cluster pair-level-slot
	mkdir -p $(PAIR_TIMING)
	rm -f $(PAIR_TIMING)/flat_$*.txt
	$(call pair_timing_env,$(lastword $(subst _, ,$*))) PAIR_RUN=flat PAIR_MODE=$(firstword $(subst _, ,$*)) \
	  PAIR_CORNER=$(lastword $(subst _, ,$*)) CLUSTER_SDC=$(PROJECT_ROOT)/constraints/aplite_cluster.sdc \
	  PAIR_LIBERTY="$$(for path in $(call pair_libraries,cluster,$(lastword $(subst _, ,$*))); do case $$path in */aplite_slot_*) ;; *) echo $$path ;; esac; done)" \
	  PAIR_NETLISTS="$(PAIR_CHECKS)/slot/6_final.v $(PAIR_CHECKS)/cluster/6_final.v $(PAIR_CHECKS)/pair/6_final.v" \
	  PAIR_PARTITION_SPEFS="aplite_cluster $$(cat $(PAIR_CHECKS)/cluster/spef_$(lastword $(subst _, ,$*)).txt) aplite_slot $$(cat $(PAIR_CHECKS)/slot/spef_$(lastword $(subst _, ,$*)).txt)" \
	  PAIR_REPORT=$(PAIR_TIMING)/flat_$*.txt \
	  $(call run_layout,scripts/pair_timing.tcl,$(PAIR_TIMING)/flat_$*.log) \
	  || (grep '^ERROR' $(PAIR_TIMING)/flat_$*.log; tail -3 $(PAIR_TIMING)/flat_$*.log; exit 1)

# Port, reset and edge slack of the models against the flat netlists, per
# mode, corner and path group, with the clock arrival at each cluster's
# registers that the port budgets count from. The ports without a timed path
# must end at cluster inputs that the cluster's configuration lists as
# unread.
pair-compare: $(PAIR_MODEL_RUNS) $(foreach mode,$(PAIR_COMPARE_MODES),$(addprefix pair-timing-flat-$(mode)_,$(PAIR_CORNERS)))
	python3 scripts/pair_check.py compare --limit $(PAIR_COMPARE_LIMIT) --unread signoff/aplite_cluster.shared.toml \
	  $(foreach mode,$(PAIR_COMPARE_MODES),$(foreach corner,$(PAIR_CORNERS),$(PAIR_TIMING)/model_$(mode)_$(corner).txt $(PAIR_TIMING)/flat_$(mode)_$(corner).txt))

# Worst setup and hold slack of the flat netlists over every path, in each
# mode at both corners of the grade. It covers the paths between the
# cluster's top and its slots, and the reset through the reset roots in
# shift and capture, which the views alone do not time. Each mode runs
# after the other, so that only one flat session is loaded at a time.
pair-flat:
	$(foreach run,$(PAIR_FLAT_RUNS),$(MAKE) --no-print-directory $(run) &&) true
	python3 scripts/pair_check.py flat --grade $(PAIR_GRADE) --modes $(subst $(pair_empty) $(pair_empty),$(pair_comma),$(PAIR_FLAT_MODES)) \
	  --corners $(subst $(pair_empty) $(pair_empty),$(pair_comma),$(PAIR_CORNERS)) $(foreach run,$(PAIR_FLAT_RUNS),$(PAIR_TIMING)/flat_$(patsubst pair-timing-flat-%,%,$(run)).txt)

# ------------------------------------------------------------------------------
# Kit deck across the shared edge
# ------------------------------------------------------------------------------
# The sign-off command's drc reads each cluster as a black box: its deck
# gets only the clusters' metal and well shapes near the rest of the layout,
# so the vias and devices on both sides of the shared edge are not judged
# there. This window runs the kit's whole deck on the merged GDS across the
# shared edge, which lies halfway up the die, with PAIR_EDGE_REACH um on each
# side and the clusters, slots and SRAMs inside.
# It reaches 10 um past the die, because edge rails and their vias stand out
# of it, and a cut through them would read as a fault. The density rules,
# which judge a whole chip, are left out. Markers within PAIR_DRC_GUARD um of
# the window's cut lines come from the cut and are not judged.
PAIR_EDGE_REACH ?= 30
PAIR_DRC        := $(PAIR_CHECKS)/drc
PAIR_DRC_GUARD  ?= 5
PAIR_DRC_ARGS   := --mp=$(PAIR_THREADS) --density_thr=1 --disable_extra_rules --no_density
PAIR_WINDOWS    := $(PAIR_CHECKS)/windows

pair-settings:
	mkdir -p $(PAIR_CHECKS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(pair_CONFIG) \
	  WORK_HOME=$(PAIR_CHECKS) print-DIE_AREA > $(PAIR_CHECKS)/die.txt
	awk -v reach=$(PAIR_EDGE_REACH) '/^DIE_AREA:/ { x0 = $$2; y0 = $$3; x1 = $$4; y1 = $$5 } \
	  END { edge = (y0 + y1) / 2; out = 10; \
	        printf "edge,%.2f,%.2f,%.2f,%.2f\n", x0 - out, edge - reach, x1 + out, edge + reach }' \
	  $(PAIR_CHECKS)/die.txt > $(PAIR_CHECKS)/windows.txt
	cat $(PAIR_CHECKS)/windows.txt

pair_window = $$(grep "^$(1)," $(PAIR_CHECKS)/windows.txt)
pair_die    = $$(sed -n 's/^DIE_AREA: //p' $(PAIR_CHECKS)/die.txt)
pair_edge_y = $$(awk '/^DIE_AREA:/ { printf "%.2f", ($$3 + $$5) / 2 }' $(PAIR_CHECKS)/die.txt)

# The window is cut again only from a newer merged GDS
pair-windows: pair-settings
	test -f $(PAIR_GDS) || (echo "pair layout: no merged GDS $(PAIR_GDS)"; exit 1)
	mkdir -p $(PAIR_WINDOWS)
	test $(PAIR_WINDOWS)/edge.gds -nt $(PAIR_GDS) || \
	  $(KIT_PYTHON) scripts/pair_gds.py clip --gds $(PAIR_GDS) --top aplite_pair \
	  --window $(call pair_window,edge) --out-dir $(PAIR_WINDOWS)

pair-layout-drc: pair-windows
	rm -rf $(PAIR_DRC)/edge
	mkdir -p $(PAIR_DRC)
	$(KIT_PYTHON) $(KIT_KLAYOUT)/drc/run_drc.py --path=$(PAIR_WINDOWS)/edge.gds --topcell=aplite_pair_edge \
	  --run_dir=$(PAIR_DRC)/edge $(PAIR_DRC_ARGS) > $(PAIR_DRC)/edge.log 2>&1; \
	  grep -q 'Total DRC Run time' $(PAIR_DRC)/edge.log \
	    || { echo "ERROR pair layout drc: the deck did not finish on window edge"; tail -3 $(PAIR_DRC)/edge.log; exit 2; }
	python3 scripts/pair_gds.py judge $$(for rdb in $(PAIR_DRC)/edge/*.lyrdb; do echo --rdb $$rdb; done) \
	  --top aplite_pair_edge --window $(call pair_window,edge) --die $(pair_die) --guard $(PAIR_DRC_GUARD) \
	  --edge-y $(pair_edge_y)

# ------------------------------------------------------------------------------
# Sign-off run of the test top
# ------------------------------------------------------------------------------
# The sign-off command's checks that apply to the test top: placement,
# macros, supplies, routing, antennas, DRC and LVS of the merged GDS, timing
# in every mode at every corner on the cluster's Liberty views, crossings at
# its ports, its netlist against the synthesized one and the RTL, and the
# level check. The test top has no bench, workload or locked limits, so the
# function, power and project checks are left out, and the verdict line is
# PARTIAL: the exit status decides, and a failed item passes only where
# signoff/pending lists it. The cluster counts as right inside where its
# own whole run passed drc and lvs on the same GDS, and levels reads that
# run, so it comes after the cluster's.
PAIR_SIGNOFF_CHECKS := placement macros grid routing antenna drc lvs corners parasitics slack clocks electrical \
                       sdc constrained exceptions crossings structure equiv rtl levels
PAIR_SIGNOFF_OUT    ?= $(BUILD)/signoff/aplite_pair$(pair_tag)
PAIR_SIGNOFF_ARGS   ?=
pair_empty          :=
pair_comma          := ,

pair-signoff-run:
	mkdir -p $(dir $(PAIR_SIGNOFF_OUT))
	signoff run signoff/aplite_pair$(pair_tag).toml --only $(subst $(pair_empty) $(pair_empty),$(pair_comma),$(strip $(PAIR_SIGNOFF_CHECKS))) \
	  --out $(PAIR_SIGNOFF_OUT) $(PAIR_SIGNOFF_ARGS) > $(PAIR_SIGNOFF_OUT).log 2>&1; status=$$?; \
	  cat $(PAIR_SIGNOFF_OUT).log; exit $$status

# Nets that the test top joins by abutment: the cascade and ring pins at the
# shared edge, and the cascade and ring ports at the north and south die
# edges, which lie on the clusters' pins. They carry no wire, so the sign-off
# extraction writes no parasitics for them, and a port on a cluster pin
# meets no buffer of the test top, though the cluster's own port buffer
# stands behind the pin. The check holds the sign-off run's counts of both
# to these nets (signoff/pending).
pair-abutment:
	python3 scripts/pair_check.py abutment --def $(pair_RESULTS)/6_final.def \
	  --report $(PAIR_SIGNOFF_OUT)/report.json --macro aplite_cluster

# ------------------------------------------------------------------------------
# Sign-off of the test top
# ------------------------------------------------------------------------------
# From the cluster's final layout: its views, the test top synthesized and
# laid out on them, every check of the exit criterion and the hand-off. Each
# step runs to its end and gives its own status; the summary, with the
# commit and the layouts' checksums, goes to runs/ and fails on a failed
# step that signoff/pending does not list. The late steps need the
# cluster's whole sign-off run: make signoff runs the early ones beside the
# levels' runs and the late ones after them.
PAIR_SIGNOFF        = $(BUILD)/pair/signoff$(pair_tag)
PAIR_SHARED        := $(BUILD)/pair/signoff-shared
# The drc window and the hand-off serve both grades and run once; the timing
# comparison and the sign-off run are the grade's own
PAIR_SHARED_STEPS  := pair-layout-drc handoff
PAIR_GRADE_STEPS   := pair-compare pair-flat pair-signoff-run pair-abutment
PAIR_SIGNOFF_STEPS := $(PAIR_SHARED_STEPS) $(PAIR_GRADE_STEPS)
PAIR_LATE_STEPS    := pair-signoff-run pair-abutment
PAIR_EARLY_STEPS   := $(filter-out $(PAIR_LATE_STEPS) $(PAIR_SHARED_STEPS),$(PAIR_SIGNOFF_STEPS))
PAIR_SUMMARY       ?= $(PROJECT_ROOT)/runs/pair_signoff$(pair_tag).txt

.PHONY: pair-signoff pair-signoff-early pair-build pair-verdicts pair-verdicts-shared pair-verdicts-early \
        pair-verdicts-late pair-verdicts-late-grades

# $(call pair_steps,STEPS,FOLDER): each step with its log and status
pair_steps = for step in $(1); do \
	       $(MAKE) --no-print-directory $$step > $(2)/$$step.log 2>&1; \
	       echo $$? > $(2)/$$step.status; \
	     done

pair-signoff: pair-signoff-early
	$(MAKE) --no-print-directory pair-verdicts-late-grades

pair-signoff-early:
	$(MAKE) --no-print-directory views-cluster
	$(MAKE) --no-print-directory pair-build
	$(MAKE) --no-print-directory pair-verdicts-shared
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory pair-verdicts-early PAIR_GRADE=$(grade) &&) true

pair-build:
	$(MAKE) --no-print-directory synth-pair
	$(MAKE) --no-print-directory layout-pair

pair-verdicts: pair-verdicts-shared
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory pair-verdicts-early PAIR_GRADE=$(grade) &&) true
	$(MAKE) --no-print-directory pair-verdicts-late-grades

pair-verdicts-shared:
	rm -rf $(PAIR_SHARED)
	mkdir -p $(PAIR_SHARED)
	$(call pair_steps,$(PAIR_SHARED_STEPS),$(PAIR_SHARED))

# A grade's folder starts with the shared steps' logs and statuses
pair-verdicts-early:
	rm -rf $(PAIR_SIGNOFF)
	mkdir -p $(PAIR_SIGNOFF)
	cp $(PAIR_SHARED)/* $(PAIR_SIGNOFF)/
	$(call pair_steps,$(PAIR_EARLY_STEPS),$(PAIR_SIGNOFF))

pair-verdicts-late:
	mkdir -p $(PAIR_SIGNOFF)
	$(call pair_steps,$(PAIR_LATE_STEPS),$(PAIR_SIGNOFF))
	python3 scripts/pair_summary.py --folder $(PAIR_SIGNOFF) --steps $(PAIR_SIGNOFF_STEPS) --pending $(PENDING) \
	  --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!runs' || echo ' with local changes')" \
	  $(foreach level,slot cluster pair,--layout $(level) $($(level)_RESULTS)/6_final.odb) --out $(PAIR_SUMMARY)

# Each grade's late steps and summary; fails if either grade's did
pair-verdicts-late-grades:
	status=0; $(foreach grade,$(GRADES),$(MAKE) --no-print-directory pair-verdicts-late PAIR_GRADE=$(grade) || status=1;) \
	  exit $$status

# ------------------------------------------------------------------------------
# Negative tests
# ------------------------------------------------------------------------------
# The small reports, layouts and window pass, and in capture the removal
# check that the views lack is shown as skipped. A flat slack 60 ps off, a
# reset slack 60 ps off in func or in capture, reset pins missing from both
# runs, a path missing from the flat run, a flat run with a driver that
# lacks parasitics or that counts one it does not name, a clock arrival 60
# ps off, a flat run without arrivals, a port without a path at a cluster
# input that is read, or without its cluster pin, an unparsed line, a mode
# the check does not know, a negative worst setup or hold slack of the flat
# run, a flat run without the cluster's exceptions, a mode missing from the
# flat runs, a DRC marker at the edge (in a cell placed there), a net
# without wire that meets a cell, a sign-off count of nets without
# parasitics or of ports without a buffer that differs from the layout's,
# and a failed step that the pending list does not name must each fail. The
# checks of the sign-off run are the command's own and are not tested here.
PAIR_CASES    := tests/cases/checks/pair
NEGATIVE_PAIR := $(BUILD)/pair/negative

# $(call small_compare,FLAT,MODEL): the comparison of the small runs
small_compare = python3 scripts/pair_check.py compare --limit 0.050 --unread signoff/aplite_cluster.shared.toml \
                  $(or $(2),$(PAIR_CASES)_model.txt) $(1)

# $(call small_flat,FLAT,MODES): the flat check of the small run
small_flat = python3 scripts/pair_check.py flat --grade 166 --modes $(or $(2),func) --corners slow $(1)

# $(call small_window,RDB): the DRC judge on the small report
small_window = python3 scripts/pair_gds.py judge --rdb $(1) --top pair_edge_small --window edge,0,40,100,60 \
                 --die 0 0 100 100 --guard 5 --edge-y 50

# $(call small_abutment,DEF,REPORT): the abutment check on the small layout
small_abutment = python3 scripts/pair_check.py abutment --def $(1) --report $(or $(2),$(PAIR_CASES)_abutment.json) \
                   --macro small_cluster

# $(call bad_case,NAME,SOURCE,EDIT,RUN,MESSAGE): SOURCE edited by sed with
# EDIT into NAME, which must differ from it. RUN must fail, with MESSAGE in
# its log (NAME with .log).
define bad_case
	sed $(3) $(2) > $(NEGATIVE_PAIR)/$(1)
	! cmp -s $(2) $(NEGATIVE_PAIR)/$(1)
	! $(4) > $(NEGATIVE_PAIR)/$(basename $(1)).log
	grep $(5) $(NEGATIVE_PAIR)/$(basename $(1)).log
endef

check-negative-pair:
	rm -rf $(NEGATIVE_PAIR)
	mkdir -p $(NEGATIVE_PAIR)
	$(call small_compare,$(PAIR_CASES)_flat.txt) > $(NEGATIVE_PAIR)/compare.txt
	grep '^PASS slow  untimed   1 ports without a path' $(NEGATIVE_PAIR)/compare.txt
	$(call bad_case,flat_shift.txt,$(PAIR_CASES)_flat.txt,'s/1.5302     0.0287/1.4520     0.0287/', \
	  $(call small_compare,$(NEGATIVE_PAIR)/flat_shift.txt),'^FAIL slow  west_east setup worst model - flat    +60.0 ps')
	$(call bad_case,flat_reset.txt,$(PAIR_CASES)_flat.txt,'s/5.1164       none/5.0564       none/', \
	  $(call small_compare,$(NEGATIVE_PAIR)/flat_reset.txt),'^FAIL slow  reset     setup worst model - flat    +72.3 ps at core_rst_n')
	sed -e '/_rst_n /d' -e 's/^paths            7/paths            5/' $(PAIR_CASES)_flat.txt > $(NEGATIVE_PAIR)/flat_no_reset.txt
	sed -e '/_rst_n /d' -e 's/^paths            7/paths            5/' $(PAIR_CASES)_model.txt > $(NEGATIVE_PAIR)/model_no_reset.txt
	! $(call small_compare,$(NEGATIVE_PAIR)/flat_no_reset.txt,$(NEGATIVE_PAIR)/model_no_reset.txt) > $(NEGATIVE_PAIR)/no_reset.log
	grep '^FAIL slow: reset pins not compared: core_rst_n, ring_rst_n' $(NEGATIVE_PAIR)/no_reset.log
	sed -e 's/^mode             func/mode             capture/' $(PAIR_CASES)_model.txt > $(NEGATIVE_PAIR)/model_capture.txt
	sed -e 's/^mode             func/mode             capture/' -e 's/5.1164       none/5.1164     1.6085/' \
	  $(PAIR_CASES)_flat.txt > $(NEGATIVE_PAIR)/flat_capture.txt
	$(call small_compare,$(NEGATIVE_PAIR)/flat_capture.txt,$(NEGATIVE_PAIR)/model_capture.txt) > $(NEGATIVE_PAIR)/capture.txt
	grep '^SKIP slow capture reset     hold  at core_rst_n: the views carry no removal arc, flat +1.6085 ns' \
	  $(NEGATIVE_PAIR)/capture.txt
	grep '^PASS slow capture reset     setup worst model - flat    +12.3 ps' $(NEGATIVE_PAIR)/capture.txt
	sed 's/5.1164     1.6085/5.0564     1.6085/' $(NEGATIVE_PAIR)/flat_capture.txt > $(NEGATIVE_PAIR)/flat_capture_reset.txt
	! $(call small_compare,$(NEGATIVE_PAIR)/flat_capture_reset.txt,$(NEGATIVE_PAIR)/model_capture.txt) \
	  > $(NEGATIVE_PAIR)/capture_reset.log
	grep '^FAIL slow capture reset     setup worst model - flat    +72.3 ps at core_rst_n' $(NEGATIVE_PAIR)/capture_reset.log
	$(call bad_case,flat_missing.txt,$(PAIR_CASES)_flat.txt,-e '/res_data_south\[7\]/d' -e 's/^paths            7/paths            6/', \
	  $(call small_compare,$(NEGATIVE_PAIR)/flat_missing.txt),'^FAIL slow: 1 paths in one run only')
	$(call bad_case,flat_unannotated.txt,$(PAIR_CASES)_flat.txt, \
	  -e 's/^unannotated      0/unannotated      1/' -e '/^unannotated/a driver           u_north/u_slot0/_38980__1/L_LO', \
	  $(call small_compare,$(NEGATIVE_PAIR)/flat_unannotated.txt), \
	  '^FAIL slow: drivers without parasitics$(pair_comma) 0 in the model run and 1 in the flat run$(pair_comma) first u_north/u_slot0/_38980__1/L_LO')
	$(call bad_case,flat_uncounted.txt,$(PAIR_CASES)_flat.txt,'s/^unannotated      0/unannotated      5/', \
	  $(call small_compare,$(NEGATIVE_PAIR)/flat_uncounted.txt),'^ERROR pair check: .* 5 drivers without parasitics counted$(pair_comma) 0 listed')
	$(call bad_case,flat_arrival.txt,$(PAIR_CASES)_flat.txt,'s/3.3659     3.4009/3.3659     3.4259/', \
	  $(call small_compare,$(NEGATIVE_PAIR)/flat_arrival.txt),'^FAIL slow  arrival   u_north core_clk .* +60.0 ps')
	$(call bad_case,flat_no_arrival.txt,$(PAIR_CASES)_flat.txt,'/^arrival/d', \
	  $(call small_compare,$(NEGATIVE_PAIR)/flat_no_arrival.txt),'^ERROR pair check: .* no clock arrival at the cluster registers')
	$(call bad_case,model_read.txt,$(PAIR_CASES)_model.txt,'s|u_north/op_bundle\[207\]|u_north/op_bundle[3]|', \
	  $(call small_compare,$(PAIR_CASES)_flat.txt,$(NEGATIVE_PAIR)/model_read.txt), \
	  '^FAIL slow  untimed   1 ports without a path end at a cluster input that is not listed as unread')
	$(call bad_case,model_unnamed.txt,$(PAIR_CASES)_model.txt,'/^untimed/d', \
	  $(call small_compare,$(PAIR_CASES)_flat.txt,$(NEGATIVE_PAIR)/model_unnamed.txt),'^FAIL slow  untimed   1 ports without a path and without their cluster pin')
	$(call bad_case,model_unparsed.txt,$(PAIR_CASES)_model.txt,'s/^end$$/path port  res_data_south[8]   0.1000\nend/', \
	  $(call small_compare,$(PAIR_CASES)_flat.txt,$(NEGATIVE_PAIR)/model_unparsed.txt),'^ERROR pair check: .* unparsed line')
	$(call bad_case,model_mode.txt,$(PAIR_CASES)_model.txt,'s/^mode             func/mode             scan/', \
	  $(call small_compare,$(PAIR_CASES)_flat.txt,$(NEGATIVE_PAIR)/model_mode.txt),'^ERROR pair check: .* mode scan$(pair_comma) not func$(pair_comma) shift$(pair_comma) capture')

	$(call small_flat,$(PAIR_CASES)_flat.txt) > $(NEGATIVE_PAIR)/flat_good.txt
	grep '^PASS 166 func    slow  setup   +1.435 ns' $(NEGATIVE_PAIR)/flat_good.txt
	grep '^PASS 166 func    slow  hold    +0.029 ns' $(NEGATIVE_PAIR)/flat_good.txt
	$(call bad_case,flat_setup.txt,$(PAIR_CASES)_flat.txt, \
	  -e 's/^setup_worst      1.4346/setup_worst      -2.8040/' -e 's/^worst setup     1.4346/worst setup    -2.8040/', \
	  $(call small_flat,$(NEGATIVE_PAIR)/flat_setup.txt),'^FAIL 166 func    slow  setup   -2.804 ns')
	$(call bad_case,flat_hold.txt,$(PAIR_CASES)_flat.txt, \
	  -e 's/^hold_worst       0.0287/hold_worst       -0.0480/' -e 's/^worst hold      0.0287/worst hold     -0.0480/', \
	  $(call small_flat,$(NEGATIVE_PAIR)/flat_hold.txt),'^FAIL 166 func    slow  hold    -0.048 ns')
	$(call bad_case,flat_exceptions.txt,$(PAIR_CASES)_flat.txt,'s/^exceptions       16/exceptions       0/', \
	  $(call small_flat,$(NEGATIVE_PAIR)/flat_exceptions.txt),'^ERROR pair check: .* no cluster exception was applied')
	! $(call small_flat,$(PAIR_CASES)_flat.txt,func$(pair_comma)capture) > $(NEGATIVE_PAIR)/flat_modes.log
	grep '^ERROR pair check: flat runs missing: capture at slow' $(NEGATIVE_PAIR)/flat_modes.log

	$(call small_window,$(PAIR_CASES)_drc_window.lyrdb) > $(NEGATIVE_PAIR)/window_good.txt
	grep '^markers within 5 um of a cut      2 ' $(NEGATIVE_PAIR)/window_good.txt
	$(call bad_case,window_edge.lyrdb,$(PAIR_CASES)_drc_window.lyrdb,'s/r0 \*1 30$(pair_comma)41/r0 *1 30$(pair_comma)49/', \
	  $(call small_window,$(NEGATIVE_PAIR)/window_edge.lyrdb),'^markers at the edge  *1 ')
	grep '^FAIL pair layout drc edge, first M2.a at (31.00, 50.00)' $(NEGATIVE_PAIR)/window_edge.log

	$(call small_abutment,$(PAIR_CASES)_abutment.def) > $(NEGATIVE_PAIR)/abutment.txt
	grep '^PASS pair abutment' $(NEGATIVE_PAIR)/abutment.txt
	$(call bad_case,abutment_cell.def,$(PAIR_CASES)_abutment.def,'/- wired/$(pair_comma)/;/s/ + ROUTED.*/ ;/', \
	  $(call small_abutment,$(NEGATIVE_PAIR)/abutment_cell.def),'^FAIL pair abutment: 1 nets without wire join more than two pins or a cell: wired')
	$(call bad_case,abutment_count.json,$(PAIR_CASES)_abutment.json,'s/"2 of 4 loaded nets/"3 of 4 loaded nets/', \
	  $(call small_abutment,$(PAIR_CASES)_abutment.def,$(NEGATIVE_PAIR)/abutment_count.json), \
	  '^FAIL pair abutment: sign-off finds 3 nets without parasitics at slow_1p08V_125C$(pair_comma) the layout has 2')
	$(call bad_case,abutment_ports.json,$(PAIR_CASES)_abutment.json,'s/"1 ports meet logic/"2 ports meet logic/', \
	  $(call small_abutment,$(PAIR_CASES)_abutment.def,$(NEGATIVE_PAIR)/abutment_ports.json), \
	  '^FAIL pair abutment: sign-off finds 2 ports with no buffer$(pair_comma) 1 ports lie on a cluster pin')

	mkdir -p $(NEGATIVE_PAIR)/summary
	echo 'PASS pair layout drc edge' > $(NEGATIVE_PAIR)/summary/pair-layout-drc.log
	echo 0 > $(NEGATIVE_PAIR)/summary/pair-layout-drc.status
	echo 'FAIL slow  north_in  setup worst model - flat    -69.6 ps' > $(NEGATIVE_PAIR)/summary/pair-compare.log
	echo 1 > $(NEGATIVE_PAIR)/summary/pair-compare.status
	echo 'pair_model_timing  69.6 ps' > $(NEGATIVE_PAIR)/summary/listed
	echo '# no rows' > $(NEGATIVE_PAIR)/summary/empty
	python3 scripts/pair_summary.py --folder $(NEGATIVE_PAIR)/summary --steps pair-layout-drc pair-compare \
	  --pending $(NEGATIVE_PAIR)/summary/listed --commit small --out $(NEGATIVE_PAIR)/summary/listed.txt
	! python3 scripts/pair_summary.py --folder $(NEGATIVE_PAIR)/summary --steps pair-layout-drc pair-compare \
	  --pending $(NEGATIVE_PAIR)/summary/empty --commit small --out $(NEGATIVE_PAIR)/summary/empty.txt
	grep '^FAIL pair sign-off: pair-compare failed and not listed' $(NEGATIVE_PAIR)/summary/empty.txt
	@echo "negative pair cases: 22 bad inputs failed and 6 good ones passed, as expected"

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
# The cluster's final layout and views, with the slot's in a folder of its
# own, though the cluster GDS already holds the slot. The netlists are those
# written from the final layouts with the antenna diodes that the SPEF
# connects, and the SPEF of each corner is the one its Liberty view was
# written from, with names as the netlist reads them.
# The constraints of each grade (150 and 166 MHz) and mode (func, scan
# shift and scan capture) are written out resolved from the final layout at
# the slow corner, as aplite_LEVEL_GRADE_MODE.sdc; MANIFEST.txt gives each
# file's grade and checksum, and MANIFEST.sha256 the checksums alone. A view, GDS, netlist or SPEF older than its
# layout stops the copy.
HANDOFF            := $(BUILD)/handoff
PAIR_HANDOFF_MODES := func shift capture

# $(call handoff_level,LEVEL,VIEWS,FOLDER,VIEW FILES)
define handoff_level
	mkdir -p $(3)
	for file in $(addprefix $(2)/,$(4)) $($(1)_RESULTS)/6_final.gds $(PAIR_CHECKS)/$(1)/6_final.v; do \
	  test $$file -nt $($(1)_RESULTS)/6_final.odb \
	    || { echo "handoff: $$file is older than the final $(1) layout"; exit 1; }; \
	done
	cp $(addprefix $(2)/,$(4)) $(3)/
	cp $($(1)_RESULTS)/6_final.gds $(3)/aplite_$(1).gds
	cp $(PAIR_CHECKS)/$(1)/6_final.v $(3)/aplite_$(1).v
	$(foreach corner,slow typ fast,cp $$(cat $(PAIR_CHECKS)/$(1)/spef_$(corner).txt) $(3)/aplite_$(1)_$(corner).spef;)
	$(foreach grade,$(GRADES),$(foreach mode,$(PAIR_HANDOFF_MODES),PAIR_LIBERTY="$(call pair_libraries,$(1),slow)" PAIR_LAYOUT=$($(1)_RESULTS)/6_final.odb \
	  PAIR_SPEF=$$(cat $(PAIR_CHECKS)/$(1)/spef_slow.txt) PAIR_MODE=$(mode) APLITE_GRADE=$(grade) \
	  PAIR_SDC=$(PROJECT_ROOT)/constraints/aplite_$(1).sdc PAIR_OUT=$(3)/aplite_$(1)_$(grade)_$(mode).sdc \
	  $(call run_layout,scripts/pair_handoff_sdc.tcl,$(PAIR_CHECKS)/$(1)/$(grade)_$(mode)_sdc.log) \
	  || (grep -E '^(ERROR|Error)' $(PAIR_CHECKS)/$(1)/$(grade)_$(mode)_sdc.log; exit 1);))
endef

.PHONY: handoff
handoff: pair-level-cluster pair-level-slot
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(call handoff_level,cluster,$(CLUSTER_VIEWS),$(HANDOFF),$(CLUSTER_VIEW_FILES))
	$(call handoff_level,slot,$(SLOT_VIEWS),$(HANDOFF)/slot,$(SLOT_VIEW_FILES))
	cd $(HANDOFF) && find . -type f ! -name 'MANIFEST.*' | sort | xargs sha256sum > MANIFEST.sha256
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --grades $(foreach grade,$(GRADES),$(grade):$(call grade_period,$(grade))) \
	  --out $(HANDOFF)/MANIFEST.txt
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"
	cat $(HANDOFF)/MANIFEST.sha256
