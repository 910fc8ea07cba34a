10
89abcdef
00000000
00000000
00000000
00000000
00000001
fffa28b2
0001a6f6
fffa27df
fffbd0cd
fffd758d
ffff1df0
0000c4d3
00026a81
00041373
0005b8c5
