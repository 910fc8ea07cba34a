# rebab_foe sign-off, the metal-only change on the routed base

# The change keeps the base's synthesized netlist, since it only rewires spares
[files]
synth = "$eco.synth.v"
def = "$eco.def"
gds = "$eco.gds"

[frozen]
start = "$layout.def"
keep = ["base_layers", "logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change: spare cells already placed in the base are rewired, so every cell, fill cell, pin and clock-tree cell stays where the base put it and only the wiring above the cells may change"

# Metal-only change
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
