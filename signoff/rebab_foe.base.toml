# rebab_foe sign-off, the routed base layout

# The layout hands over the synthesized netlist that it was built from beside the routed DEF
[files]
synth = "$layout.synth.v"
def = "$layout.def"
gds = "$layout.gds"
