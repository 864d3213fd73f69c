# aplite_pair.limits.toml: the two-cluster test top's own limits (not
# locked). The test top is judged by sign-off's layout decks alone; its
# timing is the project's own pair checks.
kind = "block"
kit = "ihp-sg13g2"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]
