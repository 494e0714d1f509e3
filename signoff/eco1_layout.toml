# Metal revision 1 on the release 1.2 base layers

# The synthesized netlist is the patched RTL resynthesized with the base's own
# settings, which the equivalence check compares with the layout's netlist.
[files]
synth = "build/eco/synth/attr_decoder.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# bump sources, regenerated from the final layout
[[rebuilt]]
committed = "signoff/bumps.toml"
built = "build/eco/targets/bumps.toml"

# A change in metal alone: every cell, its place and its threshold stay as the
# base has them, and only the nets whose pins the change moves are rerouted.
# The clock tree is held too, so that a clock pin moved to another leaf fails.
# Its one new sink is the spare flop that takes error_enable_q.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_c063_flop"]
reason = "spare_c063_flop is the one sink that the change adds to the clock tree, on the leaf of irq_enable_q"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 28 nets of eco/connections.tsv: 12 new nets and 16 base nets that gain or
# lose a pin, the two clusters' tie nets among them
[[goal]]
figure = "nets_rerouted"
min = 28
max = 28
