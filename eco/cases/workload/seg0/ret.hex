e
00000000
00000000
00000000
00000009
fffa28f3
0001a6ee
fffa2763
fffbd08a
fffd7610
ffff1e22
0000c4f5
00026a79
00041345
0005b910
