# A metal-only change on the routed layout of a grade or later release (-D variant=eco), one that
# keeps the part's function, as make GRADE=PART eco writes it

name = "$part-eco"

# Equivalence compares the changed layout with the netlist that the part was built from
[files]
synth = "$eco.synth.v"
def = "$eco.def"
gds = "$eco.gds"

[frozen]
start = "$layout.def"
keep = ["base_layers", "logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change that keeps the function: spare cells already placed in the part are wired into the logic as buffers or inverter pairs, so every cell, fill cell, pin and clock-tree cell stays where the part's layout put it, only the wiring above the cells changes, and the logic differs by buffers alone"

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
