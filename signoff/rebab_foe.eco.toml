# rebab_foe sign-off, release 1.2: the metal-only change on release 1.1's routed layout

name = "rebab_foe-eco"

# The patched RTL and testbench are copies that make writes under build/eco
design = "eco/design.json"

# Equivalence compares the changed layout with the patched RTL synthesized again
[files]
synth = "$eco.synth.v"
def = "$eco.def"
gds = "$eco.gds"

[frozen]
start = "$layout.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change of function: spare cells already placed in the base are wired into the logic, so every cell, fill cell, pin and clock-tree cell stays where the base put it and only the wiring above the cells changes; logic is not kept because the function changes, and equiv proves the new logic against the patched RTL"

[[extra_bench]]
top = "rebab_foe_tb"
files = ["build/eco/tb/tb_laser_controller.sv", "build/eco/tb/tb_return_sink.sv", "build/eco/tb/rebab_foe_tb.sv"]
plusargs = ["+test=laser_drops"]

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
