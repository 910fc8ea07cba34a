e
00000000
00000000
00000000
00000001
fffa27c6
0001a70a
fffa2732
fffbcf69
fffd75ed
ffff1c55
0000c4c3
000268eb
00041405
0005b996
