e
00000000
00000000
00000001
00000006
fffa28a5
0001a6f7
fffa277b
fffbd099
fffd75c4
ffff1ded
0000c4a5
00026a7f
000413ac
0005b904
