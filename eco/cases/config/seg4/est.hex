1
05b8c60414bb026bf700c3d9ff1ea8fd764afbd0fefa2869
