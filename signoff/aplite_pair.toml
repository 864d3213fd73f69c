# ==============================================================================
# aplite_pair.toml : sign-off configuration of the two-cluster test top
# ==============================================================================
# Run with --only lvs (make pair-lvs): the test top is not signed off itself.
include = "signoff/aplite_pair.limits.toml"
design  = "designs/aplite_pair.json"

[files]
synth = "build/pair/synth/aplite_pair.v"
def   = "build/pair/results/ihp-sg13g2/pair/base/6_final.def"
gds   = "build/pair/results/ihp-sg13g2/pair/base/6_final.gds"

[[macro]]
name   = "aplite_cluster"
lef    = "build/cluster/views/aplite_cluster.lef"
gds    = "build/cluster/results/ihp-sg13g2/cluster/base/6_final.gds"
lib    = { slow = "build/cluster/views/aplite_cluster_slow.lib", typical = "build/cluster/views/aplite_cluster_typ.lib", fast = "build/cluster/views/aplite_cluster_fast.lib" }
report = "build/signoff/aplite_cluster/report.json"

[[mode]]
name = "func"
sdc  = ["constraints/aplite_pair.sdc"]
