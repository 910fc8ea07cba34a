6
00000000
00000000
00000000
00000001
fffa289a
0001a6f8
