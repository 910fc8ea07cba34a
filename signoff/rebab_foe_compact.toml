# rebab_foe sign-off configuration of release 3.0, the 1.0625 GHz part in the compact outline

include = ["signoff/rebab_foe_compact.limits.toml", "signoff/rebab_foe.common.toml", "signoff/rebab_foe.part_$variant.toml"]
design = "design_compact.json"

# Release 3.0 is release 1.2's patched RTL and testbench with FOE_COMPACT defined, which gives
# release 1.3's function with its own ID, laid out in the 194.40 x 91.80 um outline in
# build/compact. -D layout=PREFIX points the checks at another routed layout of it.
# Variants: base, the routed layout, and eco, a metal-only change on it that keeps the function
# (-D variant=eco, make GRADE=compact eco). -D eco=PREFIX points the change variant at another change.
[vars]
variant = "base"
part = "rebab_foe_compact"
layout = "build/compact/layout/rebab_foe"
eco = "build/compact/layout/eco/rebab_foe"

[timing]
max_delay_ns = 0.941

# The constraints take the 1.0625 GHz part's values when GRADE is compact
[[mode]]
name = "func"
sdc = ["constraints/rebab_foe.sdc"]
vars = { GRADE = "compact" }

[[mode]]
name = "shift"
sdc = ["constraints/rebab_foe.sdc"]
vars = { GRADE = "compact" }

# The laser drop counter past 1,024 drops (about 4.2 million cycles), for coverage and mutants
# only: at gate level the run would take about 25 minutes a start
[[extra_bench]]
top = "rebab_foe_tb"
files = ["build/eco/tb/tb_laser_controller.sv", "build/eco/tb/tb_return_sink.sv", "build/eco/tb/rebab_foe_tb.sv"]
plusargs = ["+test=laser_drops"]
