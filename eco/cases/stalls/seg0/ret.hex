e
00000000
00000000
00000000
00000004
fffa28a0
0001a6fd
fffa2778
fffbd085
fffd75bd
ffff1deb
0000c4db
00026a74
00041385
0005b90f
