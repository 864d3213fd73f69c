# ------------------------------------------------------------------------------
# checks.mk : simulator commands of the project's own checks
# ------------------------------------------------------------------------------
# Included by scripts/checks.mk, which writes the file lists with the two
# line helpers and runs each testbench with check_simulate.

CHECK_SIM      ?= poppy
CHECK_SIM_SEED ?= 1

# File list lines: a cell library whose modules are never tops, a define
check_library = -v $(1)
check_define  = +define+$(1)

# Four-state run from X: $(call check_simulate,FILELIST,TOP,PLUSARGS,LOG)
# The kit's cell models run without their specify blocks, at zero delay.
check_simulate = $(CHECK_SIM) sim -f $(1) --top $(2) --seed $(CHECK_SIM_SEED) -nospecify $(3) > $(4) 2>&1

# The same run with every register starting at 0
check_simulate_zero = $(CHECK_SIM) sim -f $(1) --top $(2) --seed $(CHECK_SIM_SEED) -nospecify --x-initial 0 $(3) > $(4) 2>&1
