# ==============================================================================
# aplite_pair.toml : sign-off configuration of the two-cluster test top
# ==============================================================================
# The test top has no bench, power workload or locked limits of its own: make
# signoff runs the checks of its layout, decks and timing (PAIR_SIGNOFF_CHECKS
# in scripts/pair.mk) after the cluster's whole run.
include = "signoff/aplite_pair.limits.toml"
design  = "designs/aplite_pair.json"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

[files]
synth = "build/pair/synth/aplite_pair.v"
def   = "build/pair/results/ihp-sg13g2/pair/base/6_final.def"
gds   = "build/pair/results/ihp-sg13g2/pair/base/6_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Inside the cluster, named so that the cluster's RTL elaborates
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name   = "aplite_cluster"
lef    = "build/cluster/views/aplite_cluster.lef"
gds    = "build/cluster/results/ihp-sg13g2/cluster/base/6_final.gds"
lib    = { slow = "build/cluster/views/aplite_cluster_slow.lib", typical = "build/cluster/views/aplite_cluster_typ.lib", fast = "build/cluster/views/aplite_cluster_fast.lib" }
report = "build/signoff/aplite_cluster/report.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/aplite_pair.sdc"]
vars = { CLUSTER_VIEWS = "build/cluster/views" }

[[mode]]
name = "shift"
sdc  = ["constraints/aplite_pair.sdc"]
vars = { CLUSTER_VIEWS = "build/cluster/views" }

[[mode]]
name = "capture"
sdc  = ["constraints/aplite_pair.sdc"]
vars = { CLUSTER_VIEWS = "build/cluster/views" }

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# The synchronizers lie inside the clusters, where the command does not look:
# the scheme reset is judged by the cluster's own run
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously at the pins and released through a reset synchronizer in each domain of each cluster"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode selects the raw reset pin at every reset root of both clusters, so the tester drives reset directly and holds it while shifting"
