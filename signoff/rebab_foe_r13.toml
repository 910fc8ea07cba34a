# rebab_foe sign-off configuration of release 1.3

include = ["signoff/rebab_foe.limits.toml", "signoff/rebab_foe.common.toml", "signoff/rebab_foe.part_$variant.toml"]
design = "design_r13.json"

# Release 1.3 is release 1.2's patched RTL and testbench with FOE_R13 defined, laid out anew in
# build/r13. -D layout=PREFIX points the checks at another routed layout of it.
# Variants: base, the routed layout, and eco, a metal-only change on it that keeps the function
# (-D variant=eco, make GRADE=r13 eco). -D eco=PREFIX points the change variant at another change.
[vars]
variant = "base"
part = "rebab_foe_r13"
layout = "build/r13/layout/rebab_foe"
eco = "build/r13/layout/eco/rebab_foe"

[timing]
max_delay_ns = 0.941

# The constraints take the 1.0625 GHz part's values when GRADE is r13
[[mode]]
name = "func"
sdc = ["constraints/rebab_foe.sdc"]
vars = { GRADE = "r13" }

[[mode]]
name = "shift"
sdc = ["constraints/rebab_foe.sdc"]
vars = { GRADE = "r13" }

# The laser drop counter past 1,024 drops (about 4.2 million cycles), for coverage and mutants
# only: at gate level the run would take about 25 minutes a start
[[extra_bench]]
top = "rebab_foe_tb"
files = ["build/eco/tb/tb_laser_controller.sv", "build/eco/tb/tb_return_sink.sv", "build/eco/tb/rebab_foe_tb.sv"]
plusargs = ["+test=laser_drops"]

# Recovery goals
# Release 1.2 signed off 67.845 mW on the workload at TT, 47.744 mW of it in the macros, so its
# standard cells drew 20.101 mW (run full11). Release 1.3 must draw at least 10% less, at most
# 18.091 mW, from the same power check.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 18.091

# Release 1.2's cells take 7,080.33 um2 (run full11), so 5% less is at most 6,726.3 um2.
[[goal]]
figure = "cell_area_um2"
max = 6726.3
