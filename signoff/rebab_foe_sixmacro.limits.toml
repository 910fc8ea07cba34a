# rebab_foe_sixmacro limits from the specification: release 3.1, the 1.0625 GHz part in the
# 194.40 x 91.80 um outline with both FFT stage-0 delays in one two-port memory

kind = "block"
kit = "asap7"
cells = 104000

# The block keeps the 1.0625 GHz part's share of the 3% static drop, so that the chip grid
# keeps its 0.69%
[limits]
ir_drop_pct = 2.31

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for drop analysis
[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram_256x64 = 3.0, fakeregfile_128x64 = 2.0 }

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Fabric clock, laser port only
[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Monitor stream, NCO words and return stream
[[timing.port]]
name = ["mon_*", "nco_*", "ret_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.423]

# Laser port
[[timing.port]]
name = ["las_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.423]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Sustained eight-carrier workload
[[goal]]
figure = "bench_round_cycles"
max = 4096

[[goal]]
figure = "bench_nco_latency_cycles"
max = 1024

# The chip's slot: 194.40 x 91.80 um
[[goal]]
figure = "die_area_um2"
max = 17846

# Release 1.3's recovery kept: standard cells at most 10% below release 1.2's 20.101 mW, and
# cell area at most 5% below its 7,080.33 um2
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 18.091

[[goal]]
figure = "cell_area_um2"
max = 6726.3

# One memory fewer: block power at least 8% under release 3.0's 65.278 mW
[[goal]]
figure = "power_mw"
max = 60.0
