# ------------------------------------------------------------------------------
# bench_checks.mk : bad inputs of the cluster testbench's runs
# ------------------------------------------------------------------------------
# Included by the top Makefile after scripts/checks.mk, whose kit models, file
# list helper and cluster sources it uses.

BENCH_NEGATIVE  := $(BUILD)/bench-negative
CLUSTER_BENCH   := $(addprefix $(PROJECT_ROOT)/tb/,aplite_tb_pkg.sv aplite_protocol_checker.sv \
                   aplite_ring_monitor.sv aplite_cluster_tb.sv)
BENCH_TOP_RTL   := $(filter %/aplite_cluster.sv,$(CLUSTER_RTL))
BENCH_OTHER_RTL := $(filter-out %/aplite_cluster.sv,$(CLUSTER_RTL))
BENCH_PERIOD_NS ?= 6.666

# Each run is held to four of the CPUs that make may use, and to five minutes
# of wall time; it takes a few seconds.
ifndef BENCH_CPUS
BENCH_CPUS      := $(shell python3 -c 'import os; print(",".join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))[:4]))')
endif
BENCH_SECONDS   ?= 300

.PHONY: check-negative-bench
check-negative: check-negative-bench

# $(call bench_run,NAME,SOURCES,PLUSARGS,SIMULATE): log in BENCH_NEGATIVE/NAME.log
define bench_run
	rm -f $(BENCH_NEGATIVE)/$(1).log
	$(call write_filelist,$(BENCH_NEGATIVE)/$(1).f,$(2) $(CLUSTER_BENCH))
	timeout $(BENCH_SECONDS) taskset -c $(BENCH_CPUS) \
	  $(call $(4),$(BENCH_NEGATIVE)/$(1).f,aplite_cluster_tb,$(3) +period_ns=$(BENCH_PERIOD_NS),$(BENCH_NEGATIVE)/$(1).log)
endef

# A run passes only when it ends by itself and prints its verdict
# $(call bench_passes,NAME,SOURCES,PLUSARGS,SIMULATE)
define bench_passes
	$(call bench_run,$(1),$(2),$(3),$(4))
	grep -q '^BENCH PASS' $(BENCH_NEGATIVE)/$(1).log
endef

# $(call bench_fails,NAME,SOURCES,PLUSARGS,SIMULATE,MESSAGE)
define bench_fails
	$(call bench_run,$(1),$(2),$(3),$(4)) || true
	! grep -q '^BENCH PASS' $(BENCH_NEGATIVE)/$(1).log
	grep -q '^BENCH FAIL [0-9]* errors' $(BENCH_NEGATIVE)/$(1).log
	grep -m 2 '$(5)' $(BENCH_NEGATIVE)/$(1).log
endef

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each bad run follows the same run on the RTL as it is, which must pass:
#   window          the write window before a core reset taken as 2 ring
#                   cycles in place of the interface's 5, so the write 93 ns
#                   before the reset, which the RTL drops, is due
#   cascade_select  cascade_write stuck at 1 in bank 2's cascade select, so
#                   port B of bank 2 keeps writing the cascade's last word
#                   there and the ring's accesses to that bank are lost
# The cascade_select runs start every register at 0. From an unknown start
# the bad select is unknown from the first cycle, and the run fails on
# unknown loads long before the accesses that it is kept for.
check-negative-bench:
	rm -rf $(BENCH_NEGATIVE)
	mkdir -p $(BENCH_NEGATIVE)
	$(call bench_passes,reset_windows,$(CLUSTER_RTL),+test=reset_windows,check_simulate)
	$(call bench_fails,window,$(CLUSTER_RTL),+test=reset_windows +window_before=2,check_simulate,ring cycles before the assertion may be dropped)
	$(call bench_passes,collide,$(CLUSTER_RTL),+test=collide,check_simulate_zero)
	sed "s/cascade_select\[bank\] = cascade_write &&/cascade_select[bank] = ((bank == 2) ? 1'b1 : cascade_write) \&\&/" \
	  $(BENCH_TOP_RTL) > $(BENCH_NEGATIVE)/cascade_select.sv
	grep -q "(bank == 2) ? 1'b1 : cascade_write" $(BENCH_NEGATIVE)/cascade_select.sv
	$(call bench_fails,cascade_select,$(BENCH_OTHER_RTL) $(BENCH_NEGATIVE)/cascade_select.sv,+test=collide,check_simulate_zero,ring write after the cascade)
	@echo "negative bench cases: 2 passed, 0 failed"
