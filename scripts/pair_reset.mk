# ------------------------------------------------------------------------------
# pair_reset.mk : north core reset in a two-cluster column
# ------------------------------------------------------------------------------
# Included by the top Makefile after scripts/checks.mk, whose kit models, file
# list helper and cluster sources it uses.

PAIR_RESET          := $(BUILD)/pair-reset
PAIR_RESET_NEGATIVE := $(PAIR_RESET)/negative
PAIR_RESET_CASE     := $(PROJECT_ROOT)/tests/cases/pair_reset
PAIR_RESET_BENCH    := $(addprefix $(PROJECT_ROOT)/tb/,aplite_tb_pkg.sv aplite_protocol_checker.sv \
                       aplite_ring_monitor.sv aplite_pair_port.sv aplite_pair_reset_tb.sv)
PAIR_RESET_CASCADE  := $(filter %/aplite_cascade.sv,$(CLUSTER_RTL))
PAIR_RESET_OTHERS   := $(filter-out %/aplite_cascade.sv,$(CLUSTER_RTL))
PAIR_RESET_RING     := $(filter %/aplite_ring_node.sv,$(CLUSTER_RTL))
PAIR_RESET_NO_RING  := $(filter-out %/aplite_ring_node.sv,$(CLUSTER_RTL))

# The run is held to four of the CPUs that make may use, and to five minutes
# of wall time; it takes about a second.
ifndef PAIR_RESET_CPUS
PAIR_RESET_CPUS     := $(shell python3 -c 'import os; print(",".join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))[:4]))')
endif
PAIR_RESET_SECONDS  ?= 300

.PHONY: check-pair-reset check-negative-pair-reset

# $(call pair_reset_run,NAME,SOURCES,CASE): log in PAIR_RESET/NAME.log
define pair_reset_run
	mkdir -p $(dir $(PAIR_RESET)/$(1))
	rm -f $(PAIR_RESET)/$(1).log
	$(call write_filelist,$(PAIR_RESET)/$(1).f,$(2) $(PAIR_RESET_BENCH))
	timeout $(PAIR_RESET_SECONDS) taskset -c $(PAIR_RESET_CPUS) \
	  $(call check_simulate,$(PAIR_RESET)/$(1).f,aplite_pair_reset_tb,+case_dir=$(3),$(PAIR_RESET)/$(1).log)
endef

# A run passes only when it ends by itself and prints its verdict
check-pair-reset:
	$(call pair_reset_run,rtl,$(CLUSTER_RTL),$(PAIR_RESET_CASE)); \
	  status=$$?; grep -E '^(case|north reset|north restart|reset|south|cascade|results|ring|BENCH)' $(PAIR_RESET)/rtl.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(PAIR_RESET)/rtl.log

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each run must end with a failing verdict and the message of its fault:
#   cut       the cascade output held invalid while the core is in reset,
#             the failing case of review row R6
#   running   capture left running by the core reset
#   expect    one south result word changed, a sample captured while the north
#             core is in reset
#   missing   the expected ring output removed from the case
#   short     every read response stopped after its first word, which the
#             ring monitor must report as cut short of its announced length
# $(call pair_reset_fails,NAME,SOURCES,CASE,MESSAGE)
define pair_reset_fails
	$(call pair_reset_run,negative/$(1),$(2),$(3)) || true
	! grep -q '^BENCH PASS' $(PAIR_RESET_NEGATIVE)/$(1).log
	grep -q '^BENCH FAIL [0-9]* errors' $(PAIR_RESET_NEGATIVE)/$(1).log
	grep -m 2 '$(4)' $(PAIR_RESET_NEGATIVE)/$(1).log
endef

check-negative-pair-reset:
	rm -rf $(PAIR_RESET_NEGATIVE)
	mkdir -p $(PAIR_RESET_NEGATIVE)/case
	sed 's/assign out_valid = south_valid;/assign out_valid = south_valid \&\& rst_n;/' \
	  $(PAIR_RESET_CASCADE) > $(PAIR_RESET_NEGATIVE)/cut.sv
	grep -q 'south_valid && rst_n' $(PAIR_RESET_NEGATIVE)/cut.sv
	$(call pair_reset_fails,cut,$(PAIR_RESET_OTHERS) $(PAIR_RESET_NEGATIVE)/cut.sv,$(PAIR_RESET_CASE),north casc_out: cascade word)
	sed "s/running       <= 1'b0;/running       <= 1'b1;/" $(PAIR_RESET_CASCADE) > $(PAIR_RESET_NEGATIVE)/running.sv
	grep -q "running       <= 1'b1;" $(PAIR_RESET_NEGATIVE)/running.sv
	$(call pair_reset_fails,running,$(PAIR_RESET_OTHERS) $(PAIR_RESET_NEGATIVE)/running.sv,$(PAIR_RESET_CASE),south ring output byte)
	cp $(PAIR_RESET_CASE)/* $(PAIR_RESET_NEGATIVE)/case/
	awk 'NR == 279 { $$0 = substr($$0, 1, 15) (substr($$0, 16) == "0" ? "1" : "0") } { print }' \
	  $(PAIR_RESET_CASE)/expect.hex > $(PAIR_RESET_NEGATIVE)/case/expect.hex
	! cmp -s $(PAIR_RESET_CASE)/expect.hex $(PAIR_RESET_NEGATIVE)/case/expect.hex
	$(call pair_reset_fails,expect,$(CLUSTER_RTL),$(PAIR_RESET_NEGATIVE)/case,south result 278: expected)
	cp $(PAIR_RESET_CASE)/expect.hex $(PAIR_RESET_NEGATIVE)/case/expect.hex
	rm $(PAIR_RESET_NEGATIVE)/case/ring_out.hex
	$(call pair_reset_fails,missing,$(CLUSTER_RTL),$(PAIR_RESET_NEGATIVE)/case,cannot read .*ring_out.hex)
	sed "s/assign last_word   = send_index == read_count;/assign last_word   = 1'b1;/" \
	  $(PAIR_RESET_RING) > $(PAIR_RESET_NEGATIVE)/short.sv
	grep -q "assign last_word   = 1'b1;" $(PAIR_RESET_NEGATIVE)/short.sv
	$(call pair_reset_fails,short,$(PAIR_RESET_NO_RING) $(PAIR_RESET_NEGATIVE)/short.sv,$(PAIR_RESET_CASE),ring_out response cut after)
	@echo "negative pair reset cases: 5 passed, 0 failed"
