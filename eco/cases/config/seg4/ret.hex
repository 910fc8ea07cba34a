e
00000000
00000000
00000000
00000001
fffa290c
0001a6ec
fffa2869
fffbd0fe
fffd764a
ffff1ea8
0000c3d9
00026bf7
000414bb
0005b8c6
