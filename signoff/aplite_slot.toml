# ==============================================================================
# aplite_slot.toml : sign-off configuration of the slot partition, 150 MHz grade
# ==============================================================================
include = ["signoff/aplite_slot.limits.toml", "signoff/aplite_slot.shared.toml",
           "signoff/aplite_slot.layout.toml"]
design  = "designs/aplite_slot.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The grade selects the core period and the budgets derived from it in the
# constraints
[[mode]]
name = "func"
sdc  = ["constraints/aplite_slot.sdc"]
vars = { APLITE_GRADE = "150" }

[[mode]]
name = "shift"
sdc  = ["constraints/aplite_slot.sdc"]
vars = { APLITE_GRADE = "150" }

[[mode]]
name = "capture"
sdc  = ["constraints/aplite_slot.sdc"]
vars = { APLITE_GRADE = "150" }
