# ==============================================================================
# aplite_cluster_166.toml : sign-off configuration of the cluster, 166 MHz grade
# ==============================================================================
include = ["signoff/aplite_cluster_166.limits.toml", "signoff/aplite_cluster.shared.toml",
           "signoff/aplite_cluster.layout.toml"]
design  = "designs/aplite_cluster_166.json"

# ------------------------------------------------------------------------------
# Slot partition
# ------------------------------------------------------------------------------

# One layout and one set of views serve both grades; the check of the levels
# reads the slot's whole run in the same grade.
[[macro]]
name = "aplite_slot"
lef  = "build/slot/views/aplite_slot.lef"
gds  = "build/slot/results/ihp-sg13g2/slot/base/6_final.gds"
lib  = { slow = "build/slot/views/aplite_slot_slow.lib", typical = "build/slot/views/aplite_slot_typ.lib", fast = "build/slot/views/aplite_slot_fast.lib" }
report = "build/signoff/aplite_slot_166/report.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The grade selects the core period and the budgets derived from it in the
# constraints
[[mode]]
name = "func"
sdc  = ["constraints/aplite_cluster.sdc"]
vars = { APLITE_GRADE = "166" }

[[mode]]
name = "shift"
sdc  = ["constraints/aplite_cluster.sdc"]
vars = { APLITE_GRADE = "166" }

[[mode]]
name = "capture"
sdc  = ["constraints/aplite_cluster.sdc"]
vars = { APLITE_GRADE = "166" }
