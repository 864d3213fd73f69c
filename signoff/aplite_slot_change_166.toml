# ==============================================================================
# aplite_slot_change_166.toml : metal-only change of the slot partition, 166 MHz
# ==============================================================================
include = ["signoff/aplite_slot_166.limits.toml", "signoff/aplite_slot.shared.toml",
           "signoff/aplite_slot_change.layout.toml"]
design  = "designs/aplite_slot_166.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The grade selects the core period and the budgets derived from it in the
# constraints
[[mode]]
name = "func"
sdc  = ["constraints/aplite_slot.sdc"]
vars = { APLITE_GRADE = "166" }

[[mode]]
name = "shift"
sdc  = ["constraints/aplite_slot.sdc"]
vars = { APLITE_GRADE = "166" }

[[mode]]
name = "capture"
sdc  = ["constraints/aplite_slot.sdc"]
vars = { APLITE_GRADE = "166" }
