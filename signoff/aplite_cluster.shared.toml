# ==============================================================================
# aplite_cluster.shared.toml : the cluster's sign-off settings that both speed
# grades share
# ==============================================================================
# Included by aplite_cluster.toml (150 MHz) and aplite_cluster_166.toml
# (166 MHz), which add the grade's limits, design description, modes and the
# slot's whole run of the same grade.

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously at the pins and released through a reset synchronizer in each domain"

# The SRAMs' port-B inputs get no entry. A core reset that clears a register
# in front of them asynchronously is a reset-domain crossing, which this
# search leaves out: its reset crossings end at the reset synchronizers, and
# an entry that names the macros matches no crossing and fails. make
# check-reset-macros searches those paths instead.

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode selects the raw reset pin at every reset root, so the tester drives reset directly and holds it while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request*", "u_config.acknowledge*", "u_config.core_ready*"]
reason = "four-phase handshake between the ring node and the core registers, each control bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.held_*", "u_config.read_data*"]
reason = "held address, data and read word, stable from before the request or acknowledge until the far side has answered"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains after the floorplan"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["op_bundle[207]", "op_bundle[208]", "op_bundle[209]", "op_bundle[210]", "op_bundle[211]", "op_bundle[212]", "op_bundle[213]", "op_bundle[214]", "op_bundle[215]", "op_bundle[216]", "op_bundle[217]", "op_bundle[218]", "op_bundle[219]"]
reason = "bits 27 to 15 of the cluster operation, which no cluster operation uses"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "fir_start_ns"
to_ns    = "fir_end_ns"
