# Rehearsal on release 3.1 (run full14's routed layout): a metal-only change that keeps the
# function, with spares of two clusters in two fields taken into service. Not released.
# Nets and pins are those of release 3.1's routed netlist. Distances are from the register to the
# cluster's centre; slack is the layout's at the register's D pin, from openroad on sign-off's
# extracted parasitics of full14 (func mode), before the change.

# 1. FFT field: a buffer of grid cluster 02 into the D net of an FFT stage-3 delay register
# u_fft._19614_ drives u_fft._03978_, whose one load is D of
# u_fft.u_stage3.u_bf1.g_flops.delay_re[1][14]. The register stands 2.2 um from the centre of
# cluster 02 (68.5, 18.3 um), in the FFT field (x 31.8 to 100.8 um), where placement is densest
# (62.3%). Slack at D: setup 759 ps at SS and 840 ps at FF, hold 82 ps at SS and 32 ps at FF.
use spare_02_buf_0
net eco_fft_delay_re_1_14
disconnect u_fft.u_stage3.u_bf1.g_flops.delay_re[1][14]$_DFF_P_ D
connect spare_02_buf_0 A u_fft._03978_
connect spare_02_buf_0 Y eco_fft_delay_re_1_14
connect u_fft.u_stage3.u_bf1.g_flops.delay_re[1][14]$_DFF_P_ D eco_fft_delay_re_1_14

# 2. Accumulator, peak and fit field: an inverter pair of the peak's cluster 21 into the D net of
# a divisor register of the peak's first divider
# u_peak._09080_ drives u_peak._04721_, whose one load is D of
# u_peak.g_divider[0].u_divider.divisor_held[2]. The register stands 2.0 um from the centre of
# cluster 21 (121.8, 51.7 um). Slack at D: setup 408 ps at SS and 671 ps at FF, hold 143 ps at SS
# and 58 ps at FF.
use spare_21_inv_0
use spare_21_inv_1
net eco_peak_divisor_2_n
net eco_peak_divisor_2
disconnect u_peak.g_divider[0].u_divider.divisor_held[2]$_DFFE_PP_ D
connect spare_21_inv_0 A u_peak._04721_
connect spare_21_inv_0 Y eco_peak_divisor_2_n
connect spare_21_inv_1 A eco_peak_divisor_2_n
connect spare_21_inv_1 Y eco_peak_divisor_2
connect u_peak.g_divider[0].u_divider.divisor_held[2]$_DFFE_PP_ D eco_peak_divisor_2
