# ------------------------------------------------------------------------------
# formal.mk : proofs behind the constraints' multicycle paths
# ------------------------------------------------------------------------------
# Included by the top Makefile. Each proof runs by k-induction from reset and
# passes only when the prover reports a whole proof.

FORMAL         := $(BUILD)/formal
FORMAL_SECONDS ?= 600
FORMAL_DEPTH   ?= 6
READ_HOLD_RTL  := $(PROJECT_ROOT)/rtl/lib/aplite_sync.sv $(PROJECT_ROOT)/formal/aplite_config_read.sv

.PHONY: prove-read-select check-negative-formal
check-negative: check-negative-formal

# $(call read_select_proof,NAME,CONFIG_RTL): proof folder FORMAL/NAME, log
# FORMAL/NAME/proof.log, exit status that of the prover
define read_select_proof
	rm -rf $(FORMAL)/$(1)
	mkdir -p $(FORMAL)/$(1)
	printf '%s\n' '[options]' 'mode prove' 'depth $(FORMAL_DEPTH)' '' '[engines]' 'smtbmc yices' '' \
	  '[script]' 'read_slang -D FORMAL --top aplite_config $(notdir $(2) $(READ_HOLD_RTL))' \
	  'prep -top aplite_config' 'async2sync' '' '[files]' $(2) $(READ_HOLD_RTL) > $(FORMAL)/$(1)/proof.sby
	cd $(FORMAL)/$(1) && timeout $(FORMAL_SECONDS) sby -f proof.sby > proof.log 2>&1
endef

# u_config.read_data's address and select registers hold for its three-cycle
# paths (constraints, read word of a ring access)
prove-read-select:
	$(call read_select_proof,read_select,$(PROJECT_ROOT)/rtl/cluster/aplite_config.sv); status=$$?; \
	  tail -3 $(FORMAL)/read_select/proof.log; \
	  test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(FORMAL)/read_select/proof.log \
	  && grep -q 'successful proof by k-induction' $(FORMAL)/read_select/proof.log

# Bad input: the read word loads right after ACCESS_EXECUTE, one cycle after
# the selects change. The prover must end with a failed assertion, not an
# error or a time-out.
check-negative-formal:
	mkdir -p $(FORMAL)/cases
	sed '/access_state <= ACCESS_READ;/{n;s/read_wait    <= 2'"'"'d0;/read_wait    <= 2'"'"'d2;/;}' \
	  $(PROJECT_ROOT)/rtl/cluster/aplite_config.sv \
	  > $(FORMAL)/cases/aplite_config.sv
	! cmp -s $(PROJECT_ROOT)/rtl/cluster/aplite_config.sv $(FORMAL)/cases/aplite_config.sv
	$(call read_select_proof,short_read,$(FORMAL)/cases/aplite_config.sv); test $$? -eq 2
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL)/short_read/proof.log
	grep -q 'failed assertion aplite_config.* at aplite_config_read.sv' $(FORMAL)/short_read/proof.log
	@echo "negative formal cases: 1 passed"
