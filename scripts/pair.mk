# ------------------------------------------------------------------------------
# pair.mk : test top checks and the hand-off target
# ------------------------------------------------------------------------------
# Included by the top Makefile after scripts/checks.mk, whose flat clock
# script writes each level's netlist here too.

PAIR_CHECKS        := $(BUILD)/pair/checks
PAIR_CORNERS       := slow fast
PAIR_MODES         := func shift
PAIR_COMPARE_LIMIT ?= 0.050
PAIR_SETTING_NAMES := DESIGN_NAME SLOW_LIB_FILES FAST_LIB_FILES PARTITION_MASTERS \
                      RCX_RULES PLATFORM_DIR SDC_FILE
PAIR_REPORTS       := $(BUILD)/pair/reports/$(PLATFORM)/pair/base
PAIR_LOGS          := $(BUILD)/pair/logs/$(PLATFORM)/pair/base
PAIR_GDS            = $(pair_RESULTS)/6_final.gds
PAIR_THREADS       ?= 4

# The kit's layout decks
KIT_PYTHON   ?= $(or $(PYTHON_EXE),python3)
KIT_KLAYOUT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech

.PHONY: pair-checks pair-drc pair-layout-drc pair-connect pair-lvs pair-slack pair-compare \
        pair-settings pair-windows check-negative-pair

pair-checks: pair-drc pair-layout-drc pair-connect pair-lvs pair-slack pair-compare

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
# The model run times the routed pair with the cluster views, in each mode.
# The flat run times the same pair netlist and SPEF with the cluster netlist
# and SPEF on both instances and the slot's on all eight, in func; its
# Liberty is the cluster's less the slot views.
# $(call pair_timing_env,CORNER)
pair_timing_env = PAIR_TOP=aplite_pair CLUSTER_VIEWS=$(CLUSTER_VIEWS) \
                  PAIR_SDC=$(PROJECT_ROOT)/constraints/aplite_pair.sdc \
                  PAIR_SPEF=$$(cat $(PAIR_CHECKS)/pair/spef_$(1).txt)

PAIR_MODEL_RUNS := $(foreach mode,$(PAIR_MODES),$(foreach corner,$(PAIR_CORNERS),$(mode)_$(corner)))

.PHONY: $(addprefix pair-timing-model-,$(PAIR_MODEL_RUNS)) $(addprefix pair-timing-flat-func_,$(PAIR_CORNERS))

# $(call pair_model_rule,MODE,CORNER)
define pair_model_rule

pair-timing-model-$(1)_$(2): pair-level-pair
	rm -f $(PAIR_CHECKS)/model_$(1)_$(2).txt
	$$(call pair_timing_env,$(2)) PAIR_RUN=model PAIR_MODE=$(1) PAIR_CORNER=$(2) \
	  PAIR_LIBERTY="$$(call pair_libraries,pair,$(2))" \
	  PAIR_LAYOUT=$(pair_RESULTS)/6_final.odb PAIR_REPORT=$(PAIR_CHECKS)/model_$(1)_$(2).txt \
	  $(call run_layout,scripts/pair_timing.tcl,$(PAIR_CHECKS)/model_$(1)_$(2).log) \
	  || (grep '^ERROR' $(PAIR_CHECKS)/model_$(1)_$(2).log; tail -3 $(PAIR_CHECKS)/model_$(1)_$(2).log; exit 1)

endef

$(foreach mode,$(PAIR_MODES),$(foreach corner,$(PAIR_CORNERS),$(eval $(call pair_model_rule,$(mode),$(corner)))))

$(addprefix pair-timing-flat-func_,$(PAIR_CORNERS)): pair-timing-flat-func_%: pair-level-pair pair-level-cluster pair-level-slot
	rm -f $(PAIR_CHECKS)/flat_func_$*.txt
	$(call pair_timing_env,$*) PAIR_RUN=flat PAIR_MODE=func PAIR_CORNER=$* \
	  PAIR_LIBERTY="$$(for path in $(call pair_libraries,cluster,$*); do case $$path in */aplite_slot_*) ;; *) echo $$path ;; esac; done)" \
	  PAIR_NETLISTS="$(PAIR_CHECKS)/slot/6_final.v $(PAIR_CHECKS)/cluster/6_final.v $(PAIR_CHECKS)/pair/6_final.v" \
	  PAIR_PARTITION_SPEFS="aplite_cluster $$(cat $(PAIR_CHECKS)/cluster/spef_$*.txt) aplite_slot $$(cat $(PAIR_CHECKS)/slot/spef_$*.txt)" \
	  PAIR_REPORT=$(PAIR_CHECKS)/flat_func_$*.txt \
	  $(call run_layout,scripts/pair_timing.tcl,$(PAIR_CHECKS)/flat_func_$*.log) \
	  || (grep '^ERROR' $(PAIR_CHECKS)/flat_func_$*.log; tail -3 $(PAIR_CHECKS)/flat_func_$*.log; exit 1)

# ------------------------------------------------------------------------------
# Exit criterion: routing and layout
# ------------------------------------------------------------------------------
# The die and the layout windows of the deck: the shared edge, which lies
# halfway up the die, with PAIR_EDGE_REACH um on each side, each strip with
# 10 um of the clusters beside it, and the whole die for the top metals.
# Windows reach 10 um past the die, because edge rails and their vias stand
# out of it, and a cut through them would read as a fault.
PAIR_EDGE_REACH ?= 30

pair-settings:
	mkdir -p $(PAIR_CHECKS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(pair_CONFIG) \
	  WORK_HOME=$(PAIR_CHECKS) print-DIE_AREA print-STRIP_SITES print-SITE_WIDTH > $(PAIR_CHECKS)/die.txt
	awk -v reach=$(PAIR_EDGE_REACH) '/^DIE_AREA:/ { x0 = $$2; y0 = $$3; x1 = $$4; y1 = $$5 } \
	  /^STRIP_SITES:/ { sites = $$2 } /^SITE_WIDTH:/ { site = $$2 } \
	  END { edge = (y0 + y1) / 2; strip = sites * site + 10; out = 10; \
	        printf "edge,%.2f,%.2f,%.2f,%.2f\n", x0 - out, edge - reach, x1 + out, edge + reach; \
	        printf "west,%.2f,%.2f,%.2f,%.2f\n", x0 - out, y0 - out, x0 + strip, y1 + out; \
	        printf "east,%.2f,%.2f,%.2f,%.2f\n", x1 - strip, y0 - out, x1 + out, y1 + out; \
	        printf "die,%.2f,%.2f,%.2f,%.2f\n", x0, y0, x1, y1 }' $(PAIR_CHECKS)/die.txt > $(PAIR_CHECKS)/windows.txt
	cat $(PAIR_CHECKS)/windows.txt

pair_window = $$(grep "^$(1)," $(PAIR_CHECKS)/windows.txt)
pair_die    = $$(sed -n 's/^DIE_AREA: //p' $(PAIR_CHECKS)/die.txt)
pair_edge_y = $$(awk '/^DIE_AREA:/ { printf "%.2f", ($$3 + $$5) / 2 }' $(PAIR_CHECKS)/die.txt)

# Router violations, over the whole die and near the shared edge
pair-drc: pair-settings
	python3 scripts/pair_check.py drc --report $(PAIR_REPORTS)/5_route_drc.rpt --log $(PAIR_LOGS)/5_2_route.log \
	  --edge-y $(pair_edge_y)

# The kit's DRC deck on the merged GDS, with the clusters, slots and SRAMs
# inside. The whole deck runs on the edge window and on both strips, which
# hold every cell and wire of the test top but its straps; the top metal
# tables run over the whole die, where the straps cross the clusters. The
# density rules, which judge a whole chip, are left out. Each of the deck's
# processes gets one thread. Markers within
# PAIR_DRC_GUARD um of a window's cut lines come from the cut and are not
# judged.
PAIR_DRC        := $(PAIR_CHECKS)/drc
PAIR_DRC_GUARD  ?= 5
PAIR_DRC_ARGS   := --mp=$(PAIR_THREADS) --density_thr=1 --disable_extra_rules --no_density
PAIR_TOP_TABLES := topvia1 topmetal1 topvia2 topmetal2

PAIR_WINDOWS    := $(PAIR_CHECKS)/windows

# Windows are cut again only from a newer merged GDS
pair-windows: pair-settings
	test -f $(PAIR_GDS) || (echo "pair layout: no merged GDS $(PAIR_GDS)"; exit 1)
	mkdir -p $(PAIR_WINDOWS)
	test $(PAIR_WINDOWS)/east.gds -nt $(PAIR_GDS) || \
	  $(KIT_PYTHON) scripts/pair_gds.py clip --gds $(PAIR_GDS) --top aplite_pair \
	  $(foreach window,edge west east,--window $(call pair_window,$(window))) --out-dir $(PAIR_WINDOWS)

# $(call pair_deck,WINDOW,GDS,TOP,EXTRA): the deck on one window, then its markers judged
pair_deck = rm -rf $(PAIR_DRC)/$(1); mkdir -p $(PAIR_DRC); \
            $(KIT_PYTHON) $(KIT_KLAYOUT)/drc/run_drc.py --path=$(2) --topcell=$(3) --run_dir=$(PAIR_DRC)/$(1) \
              $(PAIR_DRC_ARGS) $(4) > $(PAIR_DRC)/$(1).log 2>&1; \
            grep -q 'Total DRC Run time' $(PAIR_DRC)/$(1).log \
              || { echo "ERROR pair layout drc: the deck did not finish on window $(1)"; tail -3 $(PAIR_DRC)/$(1).log; exit 2; }; \
            python3 scripts/pair_gds.py judge $$(for rdb in $(PAIR_DRC)/$(1)/*.lyrdb; do echo --rdb $$rdb; done) \
              --top $(3) --window $(call pair_window,$(1)) --die $(pair_die) --guard $(PAIR_DRC_GUARD)

pair-layout-drc: pair-windows
	status=0; \
	  for window in edge west east; do \
	    ( $(call pair_deck,$$window,$(PAIR_WINDOWS)/$$window.gds,aplite_pair_$$window,) \
	      $$(test $$window = edge && echo --edge-y $(pair_edge_y)) ) || status=1; \
	  done; \
	  ( $(call pair_deck,die,$(PAIR_GDS),aplite_pair,$(addprefix --table=,$(PAIR_TOP_TABLES))) ) || status=1; \
	  exit $$status

# Connectivity across the shared edge, extracted from the drawn metal of the
# edge window: each cascade and ring output of the north cluster on one net
# with the input of the south one, and the edge rails of both on VSS
pair-connect: pair-windows
	$(KIT_PYTHON) scripts/pair_gds.py connect --gds $(PAIR_WINDOWS)/edge.gds --top aplite_pair_edge \
	  --pair-gds $(PAIR_GDS) --pair-top aplite_pair --cluster aplite_cluster --lef $(CLUSTER_VIEWS)/aplite_cluster.lef

# LVS of the merged two-cluster GDS by the sign-off command (its lvs check
# alone, signoff/aplite_pair.toml): the GDS is held to the test top's
# database, and every pin of every instance, the clusters' supply, cascade
# and ring pins included, is compared with the database's net. The cluster
# is taken as right where the cluster's own whole run passed drc and lvs on
# the same GDS (build/signoff/aplite_cluster), so that run comes first. The
# verdict line is PARTIAL, since the other checks are left out: the check's
# own line decides.
PAIR_LVS := $(PAIR_CHECKS)/lvs

pair-lvs:
	test -f $(PAIR_GDS) || (echo "pair lvs: no merged GDS $(PAIR_GDS)"; exit 1)
	mkdir -p $(PAIR_CHECKS)
	signoff run signoff/aplite_pair.toml --only lvs --out $(PAIR_LVS) > $(PAIR_LVS).log 2>&1; status=$$?; \
	  cat $(PAIR_LVS).log; \
	  test $$status -eq 0 && grep -q '^PASS  lvs ' $(PAIR_LVS).log \
	    && echo "PASS pair lvs aplite_pair" || { echo "FAIL pair lvs aplite_pair (exit $$status)"; exit 1; }

# ------------------------------------------------------------------------------
# Exit criterion: timing
# ------------------------------------------------------------------------------
# Setup and hold of the routed pair on the cluster views, func at 150 MHz and
# shift at 25 MHz, at both corners
pair-slack: $(addprefix pair-timing-model-,$(PAIR_MODEL_RUNS))
	python3 scripts/pair_check.py slack $(foreach run,$(PAIR_MODEL_RUNS),$(PAIR_CHECKS)/model_$(run).txt)

# Port and edge slack of the models against the flat netlists, func, per
# corner and path group
pair-compare: $(addprefix pair-timing-model-func_,$(PAIR_CORNERS)) $(addprefix pair-timing-flat-func_,$(PAIR_CORNERS))
	python3 scripts/pair_check.py compare --limit $(PAIR_COMPARE_LIMIT) \
	  $(foreach corner,$(PAIR_CORNERS),$(PAIR_CHECKS)/model_func_$(corner).txt $(PAIR_CHECKS)/flat_func_$(corner).txt)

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
PAIR_SIGNOFF       := $(BUILD)/pair/signoff
PAIR_SIGNOFF_STEPS := pair-drc pair-layout-drc pair-connect pair-slack pair-compare handoff pair-lvs
PAIR_LATE_STEPS    := pair-lvs
PAIR_EARLY_STEPS   := $(filter-out $(PAIR_LATE_STEPS),$(PAIR_SIGNOFF_STEPS))
PAIR_SUMMARY       ?= $(PROJECT_ROOT)/runs/pair_signoff.txt

.PHONY: pair-signoff pair-signoff-early pair-build pair-verdicts pair-verdicts-early pair-verdicts-late

# $(call pair_steps,STEPS): each step with its log and status
pair_steps = for step in $(1); do \
	       $(MAKE) --no-print-directory $$step > $(PAIR_SIGNOFF)/$$step.log 2>&1; \
	       echo $$? > $(PAIR_SIGNOFF)/$$step.status; \
	     done

pair-signoff: pair-signoff-early
	$(MAKE) --no-print-directory pair-verdicts-late

pair-signoff-early:
	$(MAKE) --no-print-directory views-cluster
	$(MAKE) --no-print-directory pair-build
	$(MAKE) --no-print-directory pair-verdicts-early

pair-build:
	$(MAKE) --no-print-directory synth-pair
	$(MAKE) --no-print-directory layout-pair

pair-verdicts: pair-verdicts-early
	$(MAKE) --no-print-directory pair-verdicts-late

pair-verdicts-early:
	rm -rf $(PAIR_SIGNOFF)
	mkdir -p $(PAIR_SIGNOFF)
	$(call pair_steps,$(PAIR_EARLY_STEPS))

pair-verdicts-late:
	mkdir -p $(PAIR_SIGNOFF)
	$(call pair_steps,$(PAIR_LATE_STEPS))
	python3 scripts/pair_summary.py --folder $(PAIR_SIGNOFF) --steps $(PAIR_SIGNOFF_STEPS) --pending $(PENDING) \
	  --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!runs' || echo ' with local changes')" \
	  $(foreach level,slot cluster pair,--layout $(level) $($(level)_RESULTS)/6_final.odb) --out $(PAIR_SUMMARY)

# ------------------------------------------------------------------------------
# Negative tests
# ------------------------------------------------------------------------------
# The small reports and layouts pass. A router violation at the shared edge,
# a router log without its count, a negative hold slack, an unparsed line, a
# mode the check does not know, a flat slack 60 ps off, a path missing from
# the flat run, a flat run with a driver that lacks parasitics or that
# counts one it does not name, a DRC marker at the edge (in a cell placed
# there), an open, a short and a broken rail at the small edge, and a
# failed step that the pending list does not name must each fail. The test
# top's LVS is the sign-off command's own check and is not tested here.
PAIR_CASES    := tests/cases/checks/pair
NEGATIVE_PAIR := $(BUILD)/pair/negative

# $(call small_edge,FAULT): the small pair with one fault, its edge window and the check
small_edge = python3 $(PAIR_CASES)_edge_small.py --gds $(NEGATIVE_PAIR)/edge_$(1).gds --lef $(NEGATIVE_PAIR)/edge_$(1).lef \
               --fault $(1) && \
             python3 scripts/pair_gds.py clip --gds $(NEGATIVE_PAIR)/edge_$(1).gds --top small_pair \
               --window window_$(1),2,5,22,15 --out-dir $(NEGATIVE_PAIR) > /dev/null && \
             python3 scripts/pair_gds.py connect --gds $(NEGATIVE_PAIR)/window_$(1).gds --top small_pair_window_$(1) \
               --pair-gds $(NEGATIVE_PAIR)/edge_$(1).gds --pair-top small_pair --cluster small_cluster \
               --lef $(NEGATIVE_PAIR)/edge_$(1).lef --rail-step 2 --min-rail-points 5 > $(NEGATIVE_PAIR)/edge_$(1).txt

# $(call small_window,RDB): the DRC judge on the small report
small_window = python3 scripts/pair_gds.py judge --rdb $(1) --top pair_edge_small --window edge,0,40,100,60 \
                 --die 0 0 100 100 --guard 5 --edge-y 50

check-negative-pair:
	rm -rf $(NEGATIVE_PAIR)
	mkdir -p $(NEGATIVE_PAIR)
	python3 scripts/pair_check.py drc --report /dev/null --log $(PAIR_CASES)_route.log --edge-y 3674.16
	! python3 scripts/pair_check.py drc --report $(PAIR_CASES)_drc_edge.rpt --log $(PAIR_CASES)_route.log \
	  --edge-y 3674.16 > $(NEGATIVE_PAIR)/drc_edge.txt
	grep '^router violations at the edge *1 ' $(NEGATIVE_PAIR)/drc_edge.txt
	! python3 scripts/pair_check.py drc --report /dev/null --log $(PAIR_CASES)_model.txt --edge-y 3674.16 \
	  > $(NEGATIVE_PAIR)/drc_log.txt
	grep '^ERROR pair check: .* no count of violations' $(NEGATIVE_PAIR)/drc_log.txt

	python3 scripts/pair_check.py slack $(PAIR_CASES)_model.txt
	sed 's/^mode             func/mode             shift/' $(PAIR_CASES)_model.txt > $(NEGATIVE_PAIR)/model_shift.txt
	python3 scripts/pair_check.py slack $(NEGATIVE_PAIR)/model_shift.txt | grep '^PASS shift slow '
	sed 's/1.5120     0.0412/1.5120    -0.0100/' $(PAIR_CASES)_model.txt > $(NEGATIVE_PAIR)/model_hold.txt
	! cmp -s $(PAIR_CASES)_model.txt $(NEGATIVE_PAIR)/model_hold.txt
	! python3 scripts/pair_check.py slack $(NEGATIVE_PAIR)/model_hold.txt > $(NEGATIVE_PAIR)/model_hold.log
	grep '^FAIL func  slow .* hold   -0.010 ns' $(NEGATIVE_PAIR)/model_hold.log
	sed 's/^end$$/path port  res_data_south[8]   0.1000\nend/' $(PAIR_CASES)_model.txt > $(NEGATIVE_PAIR)/model_unparsed.txt
	! python3 scripts/pair_check.py slack $(NEGATIVE_PAIR)/model_unparsed.txt > $(NEGATIVE_PAIR)/model_unparsed.log
	grep '^ERROR pair check: .* unparsed line' $(NEGATIVE_PAIR)/model_unparsed.log
	sed 's/^mode             func/mode             scan/' $(PAIR_CASES)_model.txt > $(NEGATIVE_PAIR)/model_mode.txt
	! python3 scripts/pair_check.py slack $(NEGATIVE_PAIR)/model_mode.txt > $(NEGATIVE_PAIR)/model_mode.log
	grep '^ERROR pair check: .* mode scan, not func or shift' $(NEGATIVE_PAIR)/model_mode.log

	python3 scripts/pair_check.py compare --limit 0.050 $(PAIR_CASES)_model.txt $(PAIR_CASES)_flat.txt
	sed 's/1.5302     0.0287/1.4520     0.0287/' $(PAIR_CASES)_flat.txt > $(NEGATIVE_PAIR)/flat_shift.txt
	! cmp -s $(PAIR_CASES)_flat.txt $(NEGATIVE_PAIR)/flat_shift.txt
	! python3 scripts/pair_check.py compare --limit 0.050 $(PAIR_CASES)_model.txt $(NEGATIVE_PAIR)/flat_shift.txt \
	  > $(NEGATIVE_PAIR)/flat_shift.log
	grep '^FAIL slow  west_east setup worst model - flat    +60.0 ps' $(NEGATIVE_PAIR)/flat_shift.log
	sed -e '/res_data_south\[7\]/d' -e 's/^paths            5/paths            4/' $(PAIR_CASES)_flat.txt \
	  > $(NEGATIVE_PAIR)/flat_missing.txt
	! python3 scripts/pair_check.py compare --limit 0.050 $(PAIR_CASES)_model.txt $(NEGATIVE_PAIR)/flat_missing.txt \
	  > $(NEGATIVE_PAIR)/flat_missing.log
	grep '^FAIL slow: 1 paths in one run only' $(NEGATIVE_PAIR)/flat_missing.log
	sed -e 's/^unannotated      0/unannotated      1/' -e '/^unannotated/a driver           u_north/u_slot0/_38980__1/L_LO' \
	  $(PAIR_CASES)_flat.txt > $(NEGATIVE_PAIR)/flat_unannotated.txt
	! python3 scripts/pair_check.py compare --limit 0.050 $(PAIR_CASES)_model.txt $(NEGATIVE_PAIR)/flat_unannotated.txt \
	  > $(NEGATIVE_PAIR)/flat_unannotated.log
	grep '^FAIL slow: drivers without parasitics, 0 in the model run and 1 in the flat run, first u_north/u_slot0/_38980__1/L_LO' \
	  $(NEGATIVE_PAIR)/flat_unannotated.log
	sed 's/^unannotated      0/unannotated      5/' $(PAIR_CASES)_flat.txt > $(NEGATIVE_PAIR)/flat_uncounted.txt
	! python3 scripts/pair_check.py compare --limit 0.050 $(PAIR_CASES)_model.txt $(NEGATIVE_PAIR)/flat_uncounted.txt \
	  > $(NEGATIVE_PAIR)/flat_uncounted.log
	grep '^ERROR pair check: .* 5 drivers without parasitics counted, 0 listed' $(NEGATIVE_PAIR)/flat_uncounted.log

	$(call small_window,$(PAIR_CASES)_drc_window.lyrdb) > $(NEGATIVE_PAIR)/window_good.txt
	grep '^markers within 5 um of a cut      2 ' $(NEGATIVE_PAIR)/window_good.txt
	sed 's/r0 \*1 30,41/r0 *1 30,49/' $(PAIR_CASES)_drc_window.lyrdb > $(NEGATIVE_PAIR)/window_edge.lyrdb
	! cmp -s $(PAIR_CASES)_drc_window.lyrdb $(NEGATIVE_PAIR)/window_edge.lyrdb
	! $(call small_window,$(NEGATIVE_PAIR)/window_edge.lyrdb) > $(NEGATIVE_PAIR)/window_edge.txt
	grep '^markers at the edge  *1 ' $(NEGATIVE_PAIR)/window_edge.txt
	grep '^FAIL pair layout drc edge, first M2.a at (31.00, 50.00)' $(NEGATIVE_PAIR)/window_edge.txt

	$(call small_edge,none)
	grep '^PASS pair edge connectivity' $(NEGATIVE_PAIR)/edge_none.txt
	! ( $(call small_edge,open) )
	grep '^FAIL north casc_out_valid or south casc_in_valid: no Metal4 shape' $(NEGATIVE_PAIR)/edge_open.txt
	! ( $(call small_edge,short) )
	grep '^FAIL casc_out_valid and casc_out_data\[0\] are on one net' $(NEGATIVE_PAIR)/edge_short.txt
	! ( $(call small_edge,rail) )
	grep '^FAIL the edge rails of the two clusters do not meet on one net' $(NEGATIVE_PAIR)/edge_rail.txt

	mkdir -p $(NEGATIVE_PAIR)/summary
	echo 'PASS pair drc' > $(NEGATIVE_PAIR)/summary/pair-drc.log
	echo 0 > $(NEGATIVE_PAIR)/summary/pair-drc.status
	echo 'FAIL slow  north_in  setup worst model - flat    -69.6 ps' > $(NEGATIVE_PAIR)/summary/pair-compare.log
	echo 1 > $(NEGATIVE_PAIR)/summary/pair-compare.status
	echo 'pair_model_timing  69.6 ps' > $(NEGATIVE_PAIR)/summary/listed
	echo '# no rows' > $(NEGATIVE_PAIR)/summary/empty
	python3 scripts/pair_summary.py --folder $(NEGATIVE_PAIR)/summary --steps pair-drc pair-compare \
	  --pending $(NEGATIVE_PAIR)/summary/listed --commit small --out $(NEGATIVE_PAIR)/summary/listed.txt
	! python3 scripts/pair_summary.py --folder $(NEGATIVE_PAIR)/summary --steps pair-drc pair-compare \
	  --pending $(NEGATIVE_PAIR)/summary/empty --commit small --out $(NEGATIVE_PAIR)/summary/empty.txt
	grep '^FAIL pair sign-off: pair-compare failed and not listed' $(NEGATIVE_PAIR)/summary/empty.txt
	@echo "negative pair cases: 15 bad inputs failed and 8 good ones passed, as expected"

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
# The cluster's final layout and views, with the slot's in a folder of its
# own, though the cluster GDS already holds the slot. The netlists are those
# written from the final layouts with the antenna diodes that the SPEF
# connects, and the SPEF of each corner is the one its Liberty view was
# written from, with names as the netlist reads them.
# The constraints of each mode are written out resolved from the final
# layout at the slow corner. A view, GDS, netlist or SPEF older than its
# layout stops the copy.
HANDOFF := $(BUILD)/handoff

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
	$(foreach mode,func shift,PAIR_LIBERTY="$(call pair_libraries,$(1),slow)" PAIR_LAYOUT=$($(1)_RESULTS)/6_final.odb \
	  PAIR_SPEF=$$(cat $(PAIR_CHECKS)/$(1)/spef_slow.txt) PAIR_MODE=$(mode) \
	  PAIR_SDC=$(PROJECT_ROOT)/constraints/aplite_$(1).sdc PAIR_OUT=$(3)/aplite_$(1)_$(mode).sdc \
	  $(call run_layout,scripts/pair_handoff_sdc.tcl,$(PAIR_CHECKS)/$(1)/$(mode)_sdc.log) \
	  || (grep -E '^(ERROR|Error)' $(PAIR_CHECKS)/$(1)/$(mode)_sdc.log; exit 1);)
endef

.PHONY: handoff
handoff: pair-level-cluster pair-level-slot
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(call handoff_level,cluster,$(CLUSTER_VIEWS),$(HANDOFF),$(CLUSTER_VIEW_FILES))
	$(call handoff_level,slot,$(SLOT_VIEWS),$(HANDOFF)/slot,$(SLOT_VIEW_FILES))
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"
	cat $(HANDOFF)/MANIFEST.sha256
