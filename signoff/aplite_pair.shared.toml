# ==============================================================================
# aplite_pair.shared.toml : the test top's sign-off settings that both speed
# grades share
# ==============================================================================
# Included by aplite_pair.toml (150 MHz) and aplite_pair_166.toml (166 MHz),
# which add the grade's limits, design description, modes and the cluster's
# whole run of the same grade.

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
