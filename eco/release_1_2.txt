# Release 1.2 on the release 1.1 base (run full9): the change of eco/rtl.patch in metal, on spares
# Nets and pins are those of the base's routed netlist. Distances are from the spare to the pins it
# joins; slack is the base's, from sign-off's timing on its extracted parasitics (func mode).

# 1. No laser request for a fit of one carrier:
#    las_req_valid <= (state == Publish) & ~single_fit
# u_fit._05623_ is (state == Publish) & ~reset, the D net of u_fit.las_req_valid (9 loads, the
# others stay on it), and u_fit._01097_ is QN of u_fit.single_fit, that is ~single_fit. One AND2
# between them feeds the flop's D. spare_10_and2_0 of grid cluster 10 stands 6.9 um from the flop
# and 12 um from the net's driver; the unit cluster 19 of the fit is 28 um from the flop. Base slack
# at the D pin: setup 548 ps at SS and 737 ps at FF, hold 197 ps at SS and 91 ps at FF.
use spare_10_and2_0
net eco_las_req_valid_d
disconnect u_fit.las_req_valid$_SDFF_PP0_ D
connect spare_10_and2_0 A u_fit._05623_
connect spare_10_and2_0 B u_fit._01097_
connect spare_10_and2_0 Y eco_las_req_valid_d
connect u_fit.las_req_valid$_SDFF_PP0_ D eco_las_req_valid_d

# 2. ID 0x464F4501 -> 0x464F4502: bits 0 and 1 of the reply word of an ID read
# The reply register u_registers.ret_tdata takes read_value when en = cfg_rd & ~read_drop and
# keeps its value otherwise, all in the D logic. net1546 is cfg_addr == 0 (a NOR of the eight
# address flops) and u_registers._0916_ is en; u_registers._0886_ and u_registers._0915_ are their
# complements. With load = en & (cfg_addr == 0):
#    D[0] = D_base[0] & ~load     (the ID's bit 0 was 1 and becomes 0)
#    D[1] = D_base[1] |  load     (the ID's bit 1 was 0 and becomes 1)
# All four gates are taken from cluster 21 of the registers unit, 12 to 14 um from the decode
# and enable nets and from ret_tdata[0], and 25 um from ret_tdata[1] (grid cluster 4 is 22 um from
# that flop but farther from the nets). Base slack at the D pins: ret_tdata[0] setup 225 ps at SS,
# 363 ps at FF, hold 105 ps at SS, 46 ps at FF; ret_tdata[1] setup 211 ps at SS, 353 ps at FF, hold
# 69 ps at SS, 29 ps at FF. The worst setup path at both comes from the ret_tready port.
use spare_21_nor2_0
use spare_21_nand2_0
use spare_21_and2_0
use spare_21_or2_0
net eco_id_load
net eco_id_load_n
net eco_ret_tdata_0_d
net eco_ret_tdata_1_d
connect spare_21_nor2_0 A u_registers._0886_
connect spare_21_nor2_0 B u_registers._0915_
connect spare_21_nor2_0 Y eco_id_load
connect spare_21_nand2_0 A net1546
connect spare_21_nand2_0 B u_registers._0916_
connect spare_21_nand2_0 Y eco_id_load_n
disconnect u_registers.ret_tdata[0]$_DFFE_PP_ D
connect spare_21_and2_0 A u_registers._0917_
connect spare_21_and2_0 B eco_id_load_n
connect spare_21_and2_0 Y eco_ret_tdata_0_d
connect u_registers.ret_tdata[0]$_DFFE_PP_ D eco_ret_tdata_0_d
disconnect u_registers.ret_tdata[1]$_DFFE_PP_ D
connect spare_21_or2_0 A u_registers._0945_
connect spare_21_or2_0 B eco_id_load
connect spare_21_or2_0 Y eco_ret_tdata_1_d
connect u_registers.ret_tdata[1]$_DFFE_PP_ D eco_ret_tdata_1_d
