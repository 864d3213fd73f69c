# ==============================================================================
# aplite_slot.layout.toml : files of the slot's released layout
# ==============================================================================

[files]
synth = "build/slot/synth/aplite_slot.v"
def   = "build/slot/results/ihp-sg13g2/slot/base/6_final.def"
gds   = "build/slot/results/ihp-sg13g2/slot/base/6_final.gds"

