# rebab_foe sign-off, release 1.1's routed layout

design = "design.json"

# The layout hands over the synthesized netlist that it was built from beside the routed DEF
[files]
synth = "$layout.synth.v"
def = "$layout.def"
gds = "$layout.gds"

# The laser drop counter past 1,024 drops (about 4.2 million cycles), for coverage and mutants
# only: at gate level the run would take about 25 minutes a start
[[extra_bench]]
top = "rebab_foe_tb"
files = ["tb/tb_laser_controller.sv", "tb/tb_return_sink.sv", "tb/rebab_foe_tb.sv"]
plusargs = ["+test=laser_drops"]
