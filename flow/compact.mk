# Release 3.0: the 1.0625 GHz part in the chip's 194.40 x 91.80 um slot (design plan, section
# The compact outline)

# Outline
# Die 194.40 x 91.80 um, 3,600 sites by 340 rows. The core keeps the base's margins, 1.08 um on
# three sides and 1.35 um at the north edge for the M8 VDD strap, so it is 192.24 x 89.37 um:
# 3,560 sites by 331 rows, an odd number, ending on a VDD rail as in the base.
export DIE_AREA = 0 0 194.40 91.80
export CORE_AREA = 1.08 1.08 193.32 90.45

# Spares
# Ten columns of the spare grid, 19.2 um apart, where the 5:2 outline has eight 28 um apart:
# with the memories taking more of the narrower core, eight columns leave 14 of the 24 points
# free, and ten leave 19, which with the five unit clusters gives the 480 spares of 1.1.
export SPARE_GRID = 10 3

# Grid
# The grade's grid below M9: six V5 cuts a stack, the stacks at the macro halos restored and an M8
# finger in every strap gap clear of the macros. Without it the narrower FFT columns would drop
# near 4% on VDD (design plan, section The compact outline).
export M8_FINGERS = 1
