# rebab_foe sign-off configuration of release 3.1, release 3.0 with both FFT stage-0 delays in one
# two-port memory

include = ["signoff/rebab_foe_sixmacro.limits.toml", "signoff/rebab_foe.common.toml", "signoff/rebab_foe.part_$variant.toml"]
design = "design_sixmacro.json"

# Release 3.1 is release 1.2's patched RTL and testbench with FOE_SIXMACRO defined, which gives
# release 3.0's function with its own ID on six memories, laid out in release 3.0's outline in
# build/sixmacro. -D layout=PREFIX points the checks at another routed layout of it.
# Variants: base, the routed layout, and eco, a metal-only change on it that keeps the function
# (-D variant=eco, make GRADE=sixmacro eco). -D eco=PREFIX points the change variant at another change.
[vars]
variant = "base"
part = "rebab_foe_sixmacro"
layout = "build/sixmacro/layout/rebab_foe"
eco = "build/sixmacro/layout/eco/rebab_foe"

[timing]
max_delay_ns = 0.941

# The constraints take the 1.0625 GHz part's values when GRADE is sixmacro
[[mode]]
name = "func"
sdc = ["constraints/rebab_foe.sdc"]
vars = { GRADE = "sixmacro" }

[[mode]]
name = "shift"
sdc = ["constraints/rebab_foe.sdc"]
vars = { GRADE = "sixmacro" }

# The laser drop counter past 1,024 drops (about 4.2 million cycles), for coverage and mutants
# only: at gate level the run would take about 25 minutes a start
[[extra_bench]]
top = "rebab_foe_tb"
files = ["build/eco/tb/tb_laser_controller.sv", "build/eco/tb/tb_return_sink.sv", "build/eco/tb/rebab_foe_tb.sv"]
plusargs = ["+test=laser_drops"]
