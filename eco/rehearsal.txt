# Rehearsal: spare buffer of the u_fit cluster put into the D net of u_fit.part_high[0]
# Chosen in the base's timing on its extracted parasitics as a u_fit register whose D net has one load, slack 646 ps setup and 145 ps hold at SS, 772 ps setup and 66 ps hold at FF, 6.2 um from cluster 19

use spare_19_buf_1
net eco_part_high_0
disconnect u_fit.part_high[0]$_DFF_P_ D
connect u_fit.part_high[0]$_DFF_P_ D eco_part_high_0
connect spare_19_buf_1 A u_fit._02759_
connect spare_19_buf_1 Y eco_part_high_0
