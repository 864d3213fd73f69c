# ==============================================================================
# aplite_pair_166.toml : sign-off configuration of the two-cluster test top, 166 MHz grade
# ==============================================================================
# The test top has no bench, power workload or locked limits of its own: make
# signoff runs the checks of its layout, decks and timing (PAIR_SIGNOFF_CHECKS
# in scripts/pair.mk) after the cluster's whole run of the same grade.
include = ["signoff/aplite_pair_166.limits.toml", "signoff/aplite_pair.shared.toml"]
design  = "designs/aplite_pair_166.json"

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# One layout and one set of views serve both grades; the check of the levels
# reads the cluster's whole run in the same grade.
[[macro]]
name   = "aplite_cluster"
lef    = "build/cluster/views/aplite_cluster.lef"
gds    = "build/cluster/results/ihp-sg13g2/cluster/base/6_final.gds"
lib    = { slow = "build/cluster/views/aplite_cluster_slow.lib", typical = "build/cluster/views/aplite_cluster_typ.lib", fast = "build/cluster/views/aplite_cluster_fast.lib" }
report = "build/signoff/aplite_cluster_166/report.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/aplite_pair.sdc"]
vars = { CLUSTER_VIEWS = "build/cluster/views", APLITE_GRADE = "166" }

[[mode]]
name = "shift"
sdc  = ["constraints/aplite_pair.sdc"]
vars = { CLUSTER_VIEWS = "build/cluster/views", APLITE_GRADE = "166" }

[[mode]]
name = "capture"
sdc  = ["constraints/aplite_pair.sdc"]
vars = { CLUSTER_VIEWS = "build/cluster/views", APLITE_GRADE = "166" }
