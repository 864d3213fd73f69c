# ==============================================================================
# aplite_slot_change.layout.toml : files of the slot's metal-only change
# ==============================================================================

[files]
synth = "build/slot/synth/aplite_slot.v"
def   = "build/slot/results/ihp-sg13g2/slot/trial_change/6_final.def"
gds   = "build/slot/results/ihp-sg13g2/slot/trial_change/6_final.gds"

# The change starts from the released layout and may alter metal and via
# layers only
[frozen]
start  = "build/slot/results/ihp-sg13g2/slot/base/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change on the released layout: spare cells joined by wiring, no cell added, removed, moved or resized"
