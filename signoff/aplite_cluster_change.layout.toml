# ==============================================================================
# aplite_cluster_change.layout.toml : files of the cluster's metal-only change
# ==============================================================================

[files]
synth = "build/cluster/synth/aplite_cluster.v"
def   = "build/cluster/results/ihp-sg13g2/cluster/trial_change/6_final.def"
gds   = "build/cluster/results/ihp-sg13g2/cluster/trial_change/6_final.gds"

# The change starts from the released layout and may alter metal and via
# layers only
[frozen]
start  = "build/cluster/results/ihp-sg13g2/cluster/base/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change on the released layout: spare cells joined by wiring, no cell added, removed, moved or resized"
