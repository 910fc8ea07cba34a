1b
00000001
0001a666
0001a666
0001a666
0001a666
0001a666
0001a666
0001a666
0001a666
0001a666
0001a666
0001a666
0001a666
00000000
00000000
00020001
00000007
fffa28c4
0001a6fb
fffa27b2
fffbd076
fffd75da
ffff1e0d
0000c509
00026a88
0004136e
0005b8e5
