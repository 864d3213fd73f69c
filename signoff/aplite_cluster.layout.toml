# ==============================================================================
# aplite_cluster.layout.toml : files of the cluster's released layout
# ==============================================================================

[files]
synth = "build/cluster/synth/aplite_cluster.v"
def   = "build/cluster/results/ihp-sg13g2/cluster/base/6_final.def"
gds   = "build/cluster/results/ihp-sg13g2/cluster/base/6_final.gds"

