# rebab_foe sign-off configuration of the 1.25 GHz grade

include = ["signoff/rebab_foe_fast.limits.toml", "signoff/rebab_foe.common.toml", "signoff/rebab_foe.part_$variant.toml"]
design = "design_fast.json"

# The grade is release 1.2's patched RTL and testbench with FOE_FAST defined, laid out on its own
# in build/fast. -D layout=PREFIX points the checks at another routed layout of the grade.
# Variants: base, the routed layout, and eco, a metal-only change on it that keeps the function
# (-D variant=eco, make GRADE=fast eco). -D eco=PREFIX points the change variant at another change.
[vars]
variant = "base"
part = "rebab_foe_fast"
layout = "build/fast/layout/rebab_foe"
eco = "build/fast/layout/eco/rebab_foe"

[timing]
max_delay_ns = 0.800

# The constraints take the grade's values when GRADE is fast
[[mode]]
name = "func"
sdc = ["constraints/rebab_foe.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/rebab_foe.sdc"]
vars = { GRADE = "fast" }

# The laser drop counter past 1,024 drops (about 4.2 million cycles), for coverage and mutants
# only: at gate level the run would take about 25 minutes a start
[[extra_bench]]
top = "rebab_foe_tb"
files = ["build/eco/tb/tb_laser_controller.sv", "build/eco/tb/tb_return_sink.sv", "build/eco/tb/rebab_foe_tb.sv"]
plusargs = ["+test=laser_drops"]
