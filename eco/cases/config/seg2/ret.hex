e
00000000
00000000
00000000
00000001
fffa2858
0001a701
fffa2879
fffbd09a
fffd75d7
ffff1cef
0000c4e2
00026a93
000412f1
0005b9bb
