-f rtl/files_cluster.f
rtl/pair/aplite_pair.sv
